// Latch-based clock gate with scan override
`default_nettype none

module nuc_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clock
);

    sky130_fd_sc_hd__sdlclkp_4 latch_gate (
        .CLK  (clock),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clock)
    );

endmodule

`default_nettype wire
