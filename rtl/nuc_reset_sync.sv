// Reset synchronizer: asynchronous assertion, two-flop release
`default_nettype none

module nuc_reset_sync (
    input  wire clock,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    logic first_stage_q;
    logic second_stage_q;

    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_stage_q  <= 1'b0;
            second_stage_q <= 1'b0;
        end else begin
            first_stage_q  <= 1'b1;
            second_stage_q <= first_stage_q;
        end
    end

    // Bypassed in test mode so that the reset port drives the flops directly
    assign reset_out_n = test_mode ? reset_in_n : second_stage_q;

endmodule

`default_nettype wire
