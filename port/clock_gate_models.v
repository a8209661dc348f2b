// Simulation models of the two kits' clock-gate cells, which have no function in Liberty.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always @(*)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always @(*)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
