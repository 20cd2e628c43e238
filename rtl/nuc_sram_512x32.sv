// Registered wrapper of one 512 x 32 dual-port SRAM macro
`default_nettype none

module nuc_sram_512x32 (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        write_request,
    input  wire [3:0]  write_mask,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_request,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data
);

    // PIN FLOPS

    // The chip selects are the only flops that are not scanned. Their D input
    // holds them deselected while scan_en is high, so the macro stays idle
    // during shift.
    logic        write_select_n_q;
    logic        read_select_n_q;
    logic        read_pending_q;
    logic [3:0]  write_mask_q;
    logic [8:0]  write_address_q;
    logic [31:0] write_data_q;
    logic [8:0]  read_address_q;
    logic [31:0] read_data_q;
    wire  [31:0] macro_read_data;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_select_n_q <= 1'b1;
            read_select_n_q  <= 1'b1;
            read_pending_q   <= 1'b0;
        end else begin
            write_select_n_q <= ~write_request | scan_en;
            read_select_n_q  <= ~read_request | scan_en;
            read_pending_q   <= ~read_select_n_q;
        end
    end

    always_ff @(posedge clock) begin
        write_mask_q    <= write_mask;
        write_address_q <= write_address;
        write_data_q    <= write_data;
        read_address_q  <= read_address;
    end

    // READ CAPTURE

    always_ff @(posedge clock) begin
        if (read_pending_q) begin
            read_data_q <= macro_read_data;
        end
    end

    assign read_data = read_data_q;

    // MACRO

    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clock),
        .csb0   (write_select_n_q),
        .web0   (1'b0),
        .wmask0 (write_mask_q),
        .addr0  (write_address_q),
        .din0   (write_data_q),
        .dout0  (),
        .clk1   (clock),
        .csb1   (read_select_n_q),
        .addr1  (read_address_q),
        .dout1  (macro_read_data)
    );

endmodule

`default_nettype wire
