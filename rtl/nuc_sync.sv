// Two-flop synchronizer for single-bit levels
`default_nettype none

module nuc_sync #(
    parameter int WIDTH = 1
) (
    input  wire              clock,
    input  wire              reset_n,
    input  wire [WIDTH-1:0]  data_in,
    output wire [WIDTH-1:0]  data_out
);

    // Each bit is synchronized on its own. A bus passed here must change one
    // bit at a time or be qualified by a separate handshake.
    logic [WIDTH-1:0] first_stage_q;
    logic [WIDTH-1:0] second_stage_q;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage_q  <= '0;
            second_stage_q <= '0;
        end else begin
            first_stage_q  <= data_in;
            second_stage_q <= first_stage_q;
        end
    end

    assign data_out = second_stage_q;

endmodule

`default_nettype wire
