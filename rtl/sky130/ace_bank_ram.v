// Frame bank of 512 x 64 bits on a pair of sky130 1RW+1R SRAMs.
module ace_bank_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // Writes use the read-write port and reads the read port, so the
    // gather keeps the read port it had on this kit. The interface stays
    // single-port: one access per cycle, data valid one cycle after a read.
    wire write_select_n = ~(enable & write);
    wire read_select_n  = ~(enable & ~write);

    wire [31:0] unused_low;
    wire [31:0] unused_high;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wdata[31:0]),
        .dout0  (unused_low),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (addr),
        .dout1  (rdata[31:0])
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wdata[63:32]),
        .dout0  (unused_high),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (addr),
        .dout1  (rdata[63:32])
    );

endmodule
