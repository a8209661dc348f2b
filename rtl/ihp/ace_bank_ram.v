// Frame bank of 512 x 64 bits on the IHP single-port SRAM.
module ace_bank_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // A_DLY is tied high as the macro's datasheet asks, BIST pins are tied off
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
