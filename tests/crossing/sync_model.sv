`timescale 1ns / 1ps
`default_nettype none

module nuc_sync #(
    parameter int WIDTH = 1
) (
    input  wire              clock,
    input  wire              reset_n,
    input  wire [WIDTH-1:0]  data_in,
    output wire [WIDTH-1:0]  data_out
);

    // Bit 3 carries the alive flag and bit 2 the peer-down flag in both
    // crossing instances
    localparam int ALIVE_BIT     = 3;
    localparam int PEER_DOWN_BIT = 2;

    real wire_delay;
    real peer_down_extra;
    real alive_extra;

    initial begin
        if (!$value$plusargs("wire_delay=%f", wire_delay)) begin
            wire_delay = 1.5;
        end
        if (!$value$plusargs("peer_down_extra=%f", peer_down_extra)) begin
            peer_down_extra = 0.3;
        end
        if (!$value$plusargs("alive_extra=%f", alive_extra)) begin
            alive_extra = 0.0;
        end
    end

    // INPUT WIRES

    // Transport delay, so that every edge arrives late and none is swallowed
    // as a continuous assignment with delay would do to a short pulse.
    logic [WIDTH-1:0] arrived;

    for (genvar b = 0; b < WIDTH; b++) begin : lane
        always @(data_in[b]) begin
            arrived[b] <= #(wire_delay + (b == PEER_DOWN_BIT ? peer_down_extra : 0.0)
                                       + (b == ALIVE_BIT ? alive_extra : 0.0)) data_in[b];
        end
    end

    // FLOPS

    logic [WIDTH-1:0] first_stage_q;
    logic [WIDTH-1:0] second_stage_q;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage_q  <= '0;
            second_stage_q <= '0;
        end else begin
            first_stage_q  <= arrived;
            second_stage_q <= first_stage_q;
        end
    end

    assign data_out = second_stage_q;

endmodule

`default_nettype wire
