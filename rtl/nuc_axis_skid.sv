// Two-entry skid buffer with registered ready and output
`default_nettype none

module nuc_axis_skid #(
    parameter int WIDTH = 16
) (
    input  wire              clock,
    input  wire              reset_n,
    input  wire [WIDTH-1:0]  in_data,
    input  wire              in_valid,
    output wire              in_ready,
    output wire [WIDTH-1:0]  out_data,
    output wire              out_valid,
    input  wire              out_ready
);

    logic             ready_q;
    logic             out_valid_q;
    logic [WIDTH-1:0] out_data_q;
    logic             spare_valid_q;
    logic [WIDTH-1:0] spare_data_q;

    wire accept     = in_valid & ready_q;
    wire out_free   = ~out_valid_q | out_ready;
    wire spare_next = out_free ? 1'b0 : (spare_valid_q | accept);

    // CONTROL

    // ready_q mirrors an empty spare entry, except that it is low in reset
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ready_q       <= 1'b0;
            out_valid_q   <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            ready_q       <= ~spare_next;
            spare_valid_q <= spare_next;
            if (out_free) begin
                out_valid_q <= spare_valid_q | accept;
            end
        end
    end

    // DATA

    always_ff @(posedge clock) begin
        if (out_free) begin
            out_data_q <= spare_valid_q ? spare_data_q : in_data;
        end
        if (~out_free & ~spare_valid_q) begin
            spare_data_q <= in_data;
        end
    end

    assign in_ready  = ready_q;
    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;

endmodule

`default_nettype wire
