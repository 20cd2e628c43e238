// APB3 register bank of the correction block
`default_nettype none

module nuc_apb_regs #(
    parameter int SAD_COLUMNS = 9
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire  [11:0] apb_paddr,
    input  wire  [31:0] apb_pwdata,
    output wire  [31:0] apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,
    output wire  [31:0] control,
    output wire  [31:0] geometry,
    output wire  [31:0] tau,
    output wire  [31:0] lms,
    output wire  [31:0] gates,
    output wire  [31:0] binning,
    input  wire         status_update,
    input  wire  [5:0]  status_error_events,
    input  wire         status_vote_done,
    input  wire  [7:0]  status_shift_x,
    input  wire  [7:0]  status_shift_y,
    input  wire  [8:0]  status_votes,
    input  wire  [15:0] status_frame_count,
    input  wire         status_frame_active,
    input  wire         status_staged
);

    // REGISTER MAP (word index = byte offset / 4)

    localparam logic [9:0] ID_INDEX          = 10'd0;
    localparam logic [9:0] CONTROL_INDEX     = 10'd1;
    localparam logic [9:0] STATUS_INDEX      = 10'd2;
    localparam logic [9:0] ERROR_INDEX       = 10'd3;
    localparam logic [9:0] IRQ_STATUS_INDEX  = 10'd4;
    localparam logic [9:0] IRQ_ENABLE_INDEX  = 10'd5;
    localparam logic [9:0] SHIFT_INDEX       = 10'd6;
    localparam logic [9:0] FRAME_COUNT_INDEX = 10'd7;
    localparam logic [9:0] GEOMETRY_INDEX    = 10'd8;
    localparam logic [9:0] TAU_INDEX         = 10'd9;
    localparam logic [9:0] LMS_INDEX         = 10'd10;
    localparam logic [9:0] GATES_INDEX       = 10'd11;
    localparam logic [9:0] BINNING_INDEX     = 10'd12;

    localparam logic [31:0] ID_VALUE       = {16'h4E55, 8'h03, 8'(SAD_COLUMNS)};
    localparam logic [31:0] GEOMETRY_RESET = 32'h8400_0500;
    localparam logic [31:0] TAU_RESET      = 32'h0000_0000;
    localparam logic [31:0] LMS_RESET      = 32'h0000_1441;
    localparam logic [31:0] GATES_RESET    = 32'h0040_0100;
    localparam logic [31:0] BINNING_RESET  = 32'h0000_000C;

    wire [9:0] index = apb_paddr[11:2];

    logic        ready_q;
    logic [31:0] read_data_q;
    logic        error_response_q;
    logic        irq_q;
    logic        hold_q;
    logic [5:0]  error_q;
    logic [1:0]  irq_status_q;
    logic [1:0]  irq_enable_q;
    logic [31:0] geometry_q;
    logic [31:0] tau_q;
    logic [31:0] lms_q;
    logic [31:0] gates_q;
    logic [31:0] binning_q;

    // APB ACCESS

    // ready_q is low only in reset, so every access completes in its first
    // access cycle. Read data and the error response are loaded in each
    // cycle of a transfer before the one that completes it, which covers an
    // access that waits out the reset.
    wire complete = apb_psel & apb_penable & ready_q;
    wire write    = complete & apb_pwrite;
    wire mapped   = (index <= BINNING_INDEX);

    logic [31:0] read_value;
    always_comb begin
        case (index)
            ID_INDEX:          read_value = ID_VALUE;
            CONTROL_INDEX:     read_value = {31'b0, hold_q};
            STATUS_INDEX:      read_value = {30'b0, status_staged, status_frame_active};
            ERROR_INDEX:       read_value = {26'b0, error_q};
            IRQ_STATUS_INDEX:  read_value = {30'b0, irq_status_q};
            IRQ_ENABLE_INDEX:  read_value = {30'b0, irq_enable_q};
            SHIFT_INDEX:       read_value = {7'b0, status_votes, status_shift_y, status_shift_x};
            FRAME_COUNT_INDEX: read_value = {16'b0, status_frame_count};
            GEOMETRY_INDEX:    read_value = geometry_q;
            TAU_INDEX:         read_value = tau_q;
            LMS_INDEX:         read_value = lms_q;
            GATES_INDEX:       read_value = gates_q;
            BINNING_INDEX:     read_value = binning_q;
            default:           read_value = 32'b0;
        endcase
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ready_q          <= 1'b0;
            read_data_q      <= 32'b0;
            error_response_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
            if (apb_psel & ~complete) begin
                read_data_q      <= read_value;
                error_response_q <= ~mapped;
            end
        end
    end

    // CONTROL, ERROR AND INTERRUPTS

    wire [5:0] error_clear      = (write && index == ERROR_INDEX) ? apb_pwdata[5:0] : 6'b0;
    wire [1:0] irq_status_clear = (write && index == IRQ_STATUS_INDEX) ? apb_pwdata[1:0] : 2'b0;
    wire [5:0] error_events     = status_update ? status_error_events : 6'b0;
    wire [5:0] error_kept       = error_q & ~error_clear;
    wire       error_new        = |(error_events & ~error_kept);
    wire       vote_event       = status_update & status_vote_done;

    wire [1:0] irq_status_next = (irq_status_q & ~irq_status_clear) | {error_new, vote_event};
    wire [1:0] irq_enable_next = (write && index == IRQ_ENABLE_INDEX) ? apb_pwdata[1:0] : irq_enable_q;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hold_q       <= 1'b0;
            error_q      <= 6'b0;
            irq_status_q <= 2'b0;
            irq_enable_q <= 2'b0;
            irq_q        <= 1'b0;
        end else begin
            if (write && index == CONTROL_INDEX) begin
                hold_q <= apb_pwdata[0];
            end
            error_q      <= error_kept | error_events;
            irq_status_q <= irq_status_next;
            irq_enable_q <= irq_enable_next;
            irq_q        <= |(irq_status_next & irq_enable_next);
        end
    end

    // PARAMETER REGISTERS

    // Each parameter register is clocked through its own gate, enabled by a
    // write to it, so its flops need no enable multiplexers. The gates are
    // also open while the reset is held: a reset that is low from power-up
    // has no falling edge, and only a clock then loads the reset values.
    wire geometry_clock;
    wire tau_clock;
    wire lms_clock;
    wire gates_clock;
    wire binning_clock;

    wire geometry_load = !reset_n || (write && index == GEOMETRY_INDEX);
    wire tau_load      = !reset_n || (write && index == TAU_INDEX);
    wire lms_load      = !reset_n || (write && index == LMS_INDEX);
    wire gates_load    = !reset_n || (write && index == GATES_INDEX);
    wire binning_load  = !reset_n || (write && index == BINNING_INDEX);

    nuc_clock_gate geometry_gate (.clock(clock), .enable(geometry_load), .scan_en(scan_en), .gated_clock(geometry_clock));
    nuc_clock_gate tau_gate      (.clock(clock), .enable(tau_load),      .scan_en(scan_en), .gated_clock(tau_clock));
    nuc_clock_gate lms_gate      (.clock(clock), .enable(lms_load),      .scan_en(scan_en), .gated_clock(lms_clock));
    nuc_clock_gate gates_gate    (.clock(clock), .enable(gates_load),    .scan_en(scan_en), .gated_clock(gates_clock));
    nuc_clock_gate binning_gate  (.clock(clock), .enable(binning_load),  .scan_en(scan_en), .gated_clock(binning_clock));

    always_ff @(posedge geometry_clock or negedge reset_n) begin
        if (!reset_n) begin
            geometry_q <= GEOMETRY_RESET;
        end else begin
            geometry_q <= apb_pwdata;
        end
    end

    always_ff @(posedge tau_clock or negedge reset_n) begin
        if (!reset_n) begin
            tau_q <= TAU_RESET;
        end else begin
            tau_q <= apb_pwdata;
        end
    end

    always_ff @(posedge lms_clock or negedge reset_n) begin
        if (!reset_n) begin
            lms_q <= LMS_RESET;
        end else begin
            lms_q <= apb_pwdata;
        end
    end

    always_ff @(posedge gates_clock or negedge reset_n) begin
        if (!reset_n) begin
            gates_q <= GATES_RESET;
        end else begin
            gates_q <= apb_pwdata;
        end
    end

    always_ff @(posedge binning_clock or negedge reset_n) begin
        if (!reset_n) begin
            binning_q <= BINNING_RESET;
        end else begin
            binning_q <= apb_pwdata;
        end
    end

    // OUTPUTS

    assign apb_prdata  = read_data_q;
    assign apb_pready  = ready_q;
    assign apb_pslverr = error_response_q;
    assign irq         = irq_q;
    assign control     = {31'b0, hold_q};
    assign geometry    = geometry_q;
    assign tau         = tau_q;
    assign lms         = lms_q;
    assign gates       = gates_q;
    assign binning     = binning_q;

endmodule

`default_nettype wire
