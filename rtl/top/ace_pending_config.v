// Pending configuration registers and the word mux that feeds an engine load.
`include "ace_params.vh"

module ace_pending_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [15:0] data,
    input  wire [5:0]  word_index,
    output reg  [15:0] word,
    output reg  [2:0]  bin
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;
    localparam GEOMETRY    = 30;
    localparam WORDS       = GEOMETRY + ORDER_LANES;

    wire [16*WORDS-1:0] words;

    // GEOMETRY WORDS
    genvar index;
    generate
        for (index = 0; index < GEOMETRY; index = index + 1) begin : geometry
            localparam [7:0]  ADDRESS = (index < 6) ? index : 8'h10 + index - 6;
            localparam [15:0] RESET   = (index == 3 || index == 4) ? 16'h0000 :
                                        (index < 6)                ? 16'h4000 :
                                                                     16'h0200 * (index - 5);
            wire       gated_clk;
            reg [15:0] value;

            ace_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (address == ADDRESS)),
                .test_enable (scan_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= RESET;
                else
                    value <= data;
            end

            assign words[16*index +: 16] = value;
        end

        // ORDER LANES
        for (index = 0; index < ORDER_LANES; index = index + 1) begin : order
            localparam [7:0] ADDRESS = 8'h30 + index;
            localparam [6:0] RESET   = 2 * (index + 1);

            wire      gated_clk;
            reg [6:0] value;

            ace_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (address == ADDRESS)),
                .test_enable (scan_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= RESET;
                else
                    value <= data[6:0];
            end

            assign words[16*(GEOMETRY+index) +: 16] = {9'd0, value};
        end
    endgenerate

    // BIN
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bin <= 3'd0;
        else if (write && address == 8'h38)
            bin <= data[2:0];
    end

    // LOAD WORD
    integer select;
    always @(*) begin
        word = 16'd0;
        for (select = 0; select < WORDS; select = select + 1)
            if (word_index == select[5:0])
                word = words[16*select +: 16];
    end

endmodule
