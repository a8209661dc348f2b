// Sample pipeline of one gather port, from its granted point to its ring partial sums.
`include "ace_params.vh"

module ace_gather_port #(
    parameter PORT = 0
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_mode,
    input  wire                          gather_active,
    input  wire                          grant_valid,
    input  wire [3:0]                    grant_claim,
    input  wire [5:0]                    grant_angle,
    input  wire [7:0]                    grant_fx,
    input  wire [7:0]                    grant_fy,
    input  wire [5:0]                    grant_select,
    input  wire                          grant_inside,
    input  wire                          grant_first,
    input  wire                          grant_last,
    input  wire [255:0]                  bank_rdata,
    input  wire [7*`ACE_ORDER_LANES-1:0]  orders,
    input  wire                          hand_off,
    output reg  [17:0]                   sum_s,
    output wire [29*`ACE_ORDER_LANES-1:0] sum_re,
    output wire [29*`ACE_ORDER_LANES-1:0] sum_im,
    output reg                           pending,
    output reg  [4:0]                    pending_ring
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;

    // STAGE CONTROL
    reg [9:1] valid;
    reg [9:1] first;
    reg [9:1] last;
    reg [3:0] read_1;
    reg [3:0] read_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 9'd0;
            first <= 9'd0;
            last <= 9'd0;
            read_1 <= 4'b0000;
            read_2 <= 4'b0000;
        end else begin
            valid <= {valid[8:1], grant_valid};
            first <= {first[8:1], grant_valid & grant_first};
            last <= {last[8:1], grant_valid & grant_last};
            read_1 <= grant_claim;
            read_2 <= read_1;
        end
    end

    wire pipe_clk;

    ace_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (gather_active | (|valid)),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    // WORD COPIES
    // Each bank word is captured straight from the macro output in the cycle
    // after this port read it, and kept for later points that reuse it.
    wire [63:0] word [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_word
            wire word_clk;
            reg [63:0] copy;

            ace_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (read_2[b]),
                .test_enable (scan_mode),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk)
                copy <= bank_rdata[64*b +: 64];

            assign word[b] = copy;
        end
    endgenerate

    // POINT DELAY
    reg [5:0] angle_1, angle_2, angle_3, angle_4, angle_5;
    reg [7:0] fx_1, fx_2, fx_3;
    reg [7:0] fy_1, fy_2, fy_3, fy_4;
    reg [5:0] select_1, select_2, select_3;
    reg       inside_1, inside_2, inside_3, inside_4, inside_5, inside_6;

    always @(posedge pipe_clk) begin
        angle_1 <= grant_angle;
        angle_2 <= angle_1;
        angle_3 <= angle_2;
        angle_4 <= angle_3;
        angle_5 <= angle_4;
        fx_1 <= grant_fx;
        fx_2 <= fx_1;
        fx_3 <= fx_2;
        fy_1 <= grant_fy;
        fy_2 <= fy_1;
        fy_3 <= fy_2;
        fy_4 <= fy_3;
        select_1 <= grant_select;
        select_2 <= select_1;
        select_3 <= select_2;
        inside_1 <= grant_inside;
        inside_2 <= inside_1;
        inside_3 <= inside_2;
        inside_4 <= inside_3;
        inside_5 <= inside_4;
        inside_6 <= inside_5;
    end

    // PIXEL SELECT
    wire [2:0] byte_index = select_3[2:0];
    wire       column_bit = select_3[3];
    wire [1:0] y_low      = select_3[5:4];
    wire       top_col    = column_bit ^ y_low[1];
    wire       bottom_col = column_bit ^ y_low[1] ^ y_low[0];
    wire [63:0] top_word     = word[{y_low[0], top_col}];
    wire [7:0]  top_next     = word[{y_low[0], ~top_col}][7:0];
    wire [63:0] bottom_word  = word[{~y_low[0], bottom_col}];
    wire [7:0]  bottom_next  = word[{~y_low[0], ~bottom_col}][7:0];
    wire [71:0] top_row      = {top_next, top_word};
    wire [71:0] bottom_row   = {bottom_next, bottom_word};
    wire [15:0] top_pair     = top_row[{1'b0, byte_index, 3'b000} +: 16];
    wire [15:0] bottom_pair  = bottom_row[{1'b0, byte_index, 3'b000} +: 16];

    // Differences are taken here so that the blends below start from them.
    // The vertical difference h1 - h0 equals
    // 256 (p01 - p00) + ((p11 - p01) - (p10 - p00)) fx.
    wire [7:0] p00 = top_pair[7:0];
    wire [7:0] p10 = top_pair[15:8];
    wire [7:0] p01 = bottom_pair[7:0];
    wire [7:0] p11 = bottom_pair[15:8];

    reg [7:0] pixel_00;
    reg [8:0] delta_x;
    reg [8:0] delta_y;
    reg [9:0] delta_xy;
    reg [7:0] fx_4;

    always @(posedge pipe_clk) begin
        pixel_00 <= p00;
        delta_x <= {1'b0, p10} - {1'b0, p00};
        delta_y <= {1'b0, p01} - {1'b0, p00};
        delta_xy <= ({2'b00, p11} - {2'b00, p01}) - ({2'b00, p10} - {2'b00, p00});
        fx_4 <= fx_3;
    end

    // HORIZONTAL BLEND
    wire signed [8:0]  fx_signed      = $signed({1'b0, fx_4});
    wire signed [15:0] top_term       = $signed(delta_x) * fx_signed;
    wire signed [16:0] cross_term     = $signed(delta_xy) * fx_signed;
    wire [15:0]        h0_value       = {pixel_00, 8'd0} + top_term;
    wire [16:0]        vertical_value = {delta_y, 8'd0} + cross_term;

    reg [15:0] h0;
    reg [16:0] vertical_delta;
    reg [7:0]  fy_5;

    always @(posedge pipe_clk) begin
        h0 <= h0_value;
        vertical_delta <= vertical_value;
        fy_5 <= fy_4;
    end

    // VERTICAL BLEND
    // The product with fy is split at its middle bit into two registered
    // halves, and the next stage adds both halves to h0.
    wire signed [4:0]  fy_low    = $signed({1'b0, fy_5[3:0]});
    wire signed [4:0]  fy_high   = $signed({1'b0, fy_5[7:4]});
    wire signed [20:0] low_term  = $signed(vertical_delta) * fy_low;
    wire signed [19:0] high_term = $signed(vertical_delta) * fy_high;

    reg [15:0] h0_6;
    reg [20:0] vertical_low;
    reg [19:0] vertical_high;

    always @(posedge pipe_clk) begin
        h0_6 <= h0;
        vertical_low <= low_term;
        vertical_high <= high_term;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] blend = {h0_6, 8'd0} + {{3{vertical_low[20]}}, vertical_low} + {vertical_high, 4'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    // Points outside the frame, and empty slots, leave a zero sample, so
    // the sums below may run on every cycle of the gated clock.
    reg [11:0] sample_7;
    reg [11:0] sample_8;
    reg [11:0] sample_9;

    always @(posedge pipe_clk) begin
        sample_7 <= (valid[6] & inside_6) ? blend[23:12] : 12'd0;
        sample_8 <= sample_7;
        sample_9 <= sample_8;
    end

    // ORDER LANES
    // The lanes take three stages from the sample to their sums, and the
    // sample sum is delayed to finish with them.
    wire fresh = valid[9] & first[9];
    wire fresh_next = valid[8] & first[8];

    genvar lane;
    generate
        for (lane = 0; lane < ORDER_LANES; lane = lane + 1) begin : g_lane
            ace_dft_lane #(
                .PORT (PORT)
            ) u_lane (
                .pipe_clk   (pipe_clk),
                .order      (orders[7*lane +: 7]),
                .angle      (angle_5),
                .sample     (sample_7),
                .fresh_next (fresh_next),
                .sum_re     (sum_re[29*lane +: 29]),
                .sum_im     (sum_im[29*lane +: 29])
            );
        end
    endgenerate

    // SAMPLE SUM
    always @(posedge pipe_clk)
        sum_s <= (fresh ? 18'd0 : sum_s) + {6'd0, sample_9};

    // HAND-OFF
    // A new ring may start in the cycle of the hand-off, never before it,
    // because the next ring is held back until the combine register is free.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_ring <= 5'd0;
        end else begin
            if (valid[9] & last[9])
                pending <= 1'b1;
            else if (hand_off)
                pending <= 1'b0;

            if (hand_off)
                pending_ring <= (pending_ring == 5'd23) ? 5'd0 : pending_ring + 5'd1;
        end
    end

endmodule
