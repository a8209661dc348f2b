// Combine register of the two port halves of a ring, and the shared adder and squarer.
`include "ace_params.vh"

module ace_ring_combine (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_mode,
    input  wire [17:0]                   sum_s_a,
    input  wire [29*`ACE_ORDER_LANES-1:0] sum_re_a,
    input  wire [29*`ACE_ORDER_LANES-1:0] sum_im_a,
    input  wire                          pending_a,
    input  wire [4:0]                    pending_ring_a,
    input  wire [17:0]                   sum_s_b,
    input  wire [29*`ACE_ORDER_LANES-1:0] sum_re_b,
    input  wire [29*`ACE_ORDER_LANES-1:0] sum_im_b,
    input  wire                          pending_b,
    input  wire [4:0]                    pending_ring_b,
    output wire                          hand_off_a,
    output wire                          hand_off_b,
    output reg  [4:0]                    owner_ring,
    input  wire                          record_free,
    output wire                          record_start,
    output wire [18:0]                   record_sum,
    output wire [4:0]                    record_ring,
    output reg                           power_valid,
    output wire [30:0]                   power_value
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;
    localparam VALUES = 2 * ORDER_LANES;

    reg       has_a;
    reg       has_b;
    reg       busy;
    reg [4:0] step;

    // HAND-OFF
    // Each port has its own half, so both may hand off in the same cycle.
    assign hand_off_a = pending_a & (pending_ring_a == owner_ring) & ~has_a;
    assign hand_off_b = pending_b & (pending_ring_b == owner_ring) & ~has_b;

    assign record_start = has_a & has_b & ~busy & record_free;

    wire running = busy | record_start;
    wire last_step = running & ({27'd0, step} == 2 * VALUES - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            has_a <= 1'b0;
            has_b <= 1'b0;
            owner_ring <= 5'd0;
            busy <= 1'b0;
            step <= 5'd0;
        end else begin
            if (last_step) begin
                has_a <= 1'b0;
                has_b <= 1'b0;
                owner_ring <= (owner_ring == 5'd23) ? 5'd0 : owner_ring + 5'd1;
            end else begin
                if (hand_off_a)
                    has_a <= 1'b1;
                if (hand_off_b)
                    has_b <= 1'b1;
            end

            if (last_step)
                busy <= 1'b0;
            else if (record_start)
                busy <= 1'b1;

            if (last_step)
                step <= 5'd0;
            else if (running)
                step <= step + 5'd1;
        end
    end

    // HALVES
    wire half_a_clk;
    wire half_b_clk;

    ace_clock_gate u_half_a_gate (
        .clk         (clk),
        .enable      (hand_off_a),
        .test_enable (scan_mode),
        .gated_clk   (half_a_clk)
    );

    ace_clock_gate u_half_b_gate (
        .clk         (clk),
        .enable      (hand_off_b),
        .test_enable (scan_mode),
        .gated_clk   (half_b_clk)
    );

    reg [17:0]               half_s_a;
    reg [29*ORDER_LANES-1:0] half_re_a;
    reg [29*ORDER_LANES-1:0] half_im_a;
    reg [17:0]               half_s_b;
    reg [29*ORDER_LANES-1:0] half_re_b;
    reg [29*ORDER_LANES-1:0] half_im_b;

    always @(posedge half_a_clk) begin
        half_s_a <= sum_s_a;
        half_re_a <= sum_re_a;
        half_im_a <= sum_im_a;
    end

    always @(posedge half_b_clk) begin
        half_s_b <= sum_s_b;
        half_re_b <= sum_re_b;
        half_im_b <= sum_im_b;
    end

    assign record_sum = {1'b0, half_s_a} + {1'b0, half_s_b};
    assign record_ring = owner_ring;

    // RING SUMS
    // Values run Re(0), Im(0), Re(1), ... two cycles each through one adder,
    // and only the top 16 bits of each sum are squared.
    wire [2:0]  lane = step[4:2];
    wire [28:0] pick_a = step[1] ? half_im_a[29*lane +: 29] : half_re_a[29*lane +: 29];
    wire [28:0] pick_b = step[1] ? half_im_b[29*lane +: 29] : half_re_b[29*lane +: 29];

    reg        valid_0;
    reg        odd_0;
    reg        high_0;
    reg        valid_1;
    reg        odd_1;
    reg        high_1;
    reg        valid_2;
    reg        odd_2;
    reg        high_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            odd_0 <= 1'b0;
            high_0 <= 1'b0;
            valid_1 <= 1'b0;
            odd_1 <= 1'b0;
            high_1 <= 1'b0;
            valid_2 <= 1'b0;
            odd_2 <= 1'b0;
            high_2 <= 1'b0;
            power_valid <= 1'b0;
        end else begin
            valid_0 <= running;
            odd_0 <= step[1];
            high_0 <= step[0];
            valid_1 <= valid_0;
            odd_1 <= odd_0;
            high_1 <= high_0;
            valid_2 <= valid_1;
            odd_2 <= odd_1;
            high_2 <= high_1;
            power_valid <= valid_2 & high_2 & odd_2;
        end
    end

    // SQUARER
    // The square is split at the low byte, v * v = v * v[7:0] + 256 v * v[15:8],
    // with the high byte taken as signed, one half per cycle. A ring sum stays
    // within 128 * 4095 * 1024, so |v| is at most 32760 and its square fits
    // 30 bits.
    wire square_clk;

    ace_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (running | valid_0 | valid_1 | valid_2),
        .test_enable (scan_mode),
        .gated_clk   (square_clk)
    );

    reg        [28:0] value_a;
    reg        [28:0] value_b;
    reg signed [15:0] operand;
    reg signed [8:0]  operand_byte;
    reg        [23:0] low_partial;
    reg        [23:0] high_partial;
    reg        [29:0] re_square;
    reg        [30:0] power;

    wire signed [23:0] byte_product = operand * operand_byte;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [31:0] square = {{8{low_partial[23]}}, low_partial} + {high_partial, 8'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] ring_value = {value_a[28], value_a} + {value_b[28], value_b};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge square_clk) begin
        value_a <= pick_a;
        value_b <= pick_b;
        operand <= ring_value[29:14];
        operand_byte <= high_0 ? {ring_value[29], ring_value[29:22]} : {1'b0, ring_value[21:14]};
        if (~high_1)
            low_partial <= byte_product;
        if (high_1)
            high_partial <= byte_product;
        if (high_2 & ~odd_2)
            re_square <= square[29:0];
        power <= {1'b0, re_square} + {1'b0, square[29:0]};
    end

    assign power_value = power;

endmodule
