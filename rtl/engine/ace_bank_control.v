// Frame load, gather phases and the registered pins of the four frame banks.
module ace_bank_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         load_valid,
    output reg          load_ready,
    input  wire [127:0] load_data,
    input  wire         load_last,
    output wire         gather_start,
    output reg          gather_active,
    input  wire         done_a,
    input  wire         done_b,
    input  wire [3:0]   claim_a,
    input  wire [35:0]  addr_a,
    input  wire [3:0]   claim_b,
    input  wire [35:0]  addr_b,
    output reg  [3:0]   bank_enable,
    output reg  [3:0]   bank_write,
    output reg  [35:0]  bank_addr,
    output reg  [63:0]  wdata_even,
    output reg  [63:0]  wdata_odd
);

    reg [9:0] beat;
    reg       finished_a;
    reg       finished_b;

    wire load_beat = load_valid & load_ready;
    wire [6:0] row = beat[9:3];
    wire gather_end = (finished_a | done_a) & (finished_b | done_b);

    assign gather_start = load_beat & load_last;

    // PHASES
    // The load may start as soon as the last read is granted, because the
    // read reaches the bank one cycle before the first write can.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_ready <= 1'b1;
            gather_active <= 1'b0;
            beat <= 10'd0;
            finished_a <= 1'b0;
            finished_b <= 1'b0;
        end else begin
            if (gather_start) begin
                load_ready <= 1'b0;
                gather_active <= 1'b1;
                beat <= 10'd0;
            end else if (load_beat) begin
                beat <= beat + 10'd1;
            end

            if (gather_active & gather_end) begin
                gather_active <= 1'b0;
                load_ready <= 1'b1;
                finished_a <= 1'b0;
                finished_b <= 1'b0;
            end else begin
                if (done_a)
                    finished_a <= 1'b1;
                if (done_b)
                    finished_b <= 1'b1;
            end
        end
    end

    // BANK PINS
    // Nothing sits between these registers and the macro pins.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_enable[b] <= 1'b0;
                    bank_write[b] <= 1'b0;
                    bank_addr[9*b +: 9] <= 9'd0;
                end else if (load_beat) begin
                    bank_enable[b] <= ((b >= 2) == row[0]);
                    bank_write[b] <= 1'b1;
                    bank_addr[9*b +: 9] <= {row[6:1], beat[2:0]};
                end else begin
                    bank_enable[b] <= claim_a[b] | claim_b[b];
                    bank_write[b] <= 1'b0;
                    bank_addr[9*b +: 9] <= claim_a[b] ? addr_a[9*b +: 9] : addr_b[9*b +: 9];
                end
            end
        end
    endgenerate

    // WRITE DATA
    // Word column w of row y sits in the bank of column bit w[0] ^ y[1], so
    // the two halves of a beat swap banks on rows with y[1] set.
    wire load_clk;

    ace_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_beat),
        .test_enable (scan_mode),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        wdata_even <= row[1] ? load_data[127:64] : load_data[63:0];
        wdata_odd <= row[1] ? load_data[63:0] : load_data[127:64];
    end

endmodule
