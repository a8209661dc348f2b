// Sample point generator of one gather port, one point per cycle in angle order.
module ace_coord_gen #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        offer,
    input  wire [71:0] next_rt,
    input  wire [79:0] next_triple,
    input  wire [49:0] next_step,
    output wire        take,
    input  wire [15:0] center_x,
    input  wire [15:0] center_y,
    input  wire        accept,
    output reg         head_valid,
    output wire        head_first,
    output wire [5:0]  head_angle,
    output wire [6:0]  head_xi,
    output wire [7:0]  head_fx,
    output wire [6:0]  head_yi,
    output wire [7:0]  head_fy,
    output wire        head_inside
);

    // The point sums X * 1024 and Y * 1024 are carried exactly from angle to
    // angle with first and second differences of the cosine table, so no
    // full multiply is needed per point. Port B walks the same differences
    // with the opposite sign, because COS[k + 64] = -COS[k].
    reg [5:0] angle;

    wire wrap = head_valid & (angle == 6'd63);
    wire step = accept & ~wrap;

    // The next point is the start of a ring whenever the head is empty or at
    // its last angle. The data selects use this registered condition only,
    // so the late accept from the arbiter drives just the clock enables.
    wire ring_start = wrap | ~head_valid;

    assign take = offer & ((accept & wrap) | ~head_valid);

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            angle <= 6'd0;
        end else begin
            if (take)
                head_valid <= 1'b1;
            else if (accept & wrap)
                head_valid <= 1'b0;

            if (take | (accept & wrap))
                angle <= 6'd0;
            else if (step)
                angle <= angle + 6'd1;
        end
    end

    // RING VALUES
    wire ring_clk;

    ace_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_mode),
        .gated_clk   (ring_clk)
    );

    reg [71:0] rt;
    reg [79:0] triple;

    always @(posedge ring_clk) begin
        rt <= next_rt;
        triple <= next_triple;
    end

    // CURVE CODES
    wire [6:0] cos_index = {1'b0, angle} + 7'd3;
    wire [6:0] sin_index = {cos_index[6:5] + 2'd3, cos_index[4:0]};
    wire       cos_negative;
    wire [1:0] cos_magnitude;
    wire       sin_negative;
    wire [1:0] sin_magnitude;

    ace_cos_curve u_cos_curve (
        .index     (cos_index),
        .negative  (cos_negative),
        .magnitude (cos_magnitude)
    );

    ace_cos_curve u_sin_curve (
        .index     (sin_index),
        .negative  (sin_negative),
        .magnitude (sin_magnitude)
    );

    wire point_clk;

    ace_clock_gate u_point_gate (
        .clk         (clk),
        .enable      (take | step),
        .test_enable (scan_mode),
        .gated_clk   (point_clk)
    );

    // CURVE TERMS
    // The terms for the next step are registered one step ahead. A negative
    // term is inverted and completed by a carry into the step sum.
    function [24:0] curve_term;
        input [17:0] value;
        input [19:0] value_triple;
        input        negative;
        input [1:0]  magnitude;
        reg   [24:0] chosen;
        begin
            case (magnitude)
                2'd0:    chosen = 25'd0;
                2'd1:    chosen = {{7{value[17]}}, value};
                2'd2:    chosen = {{6{value[17]}}, value, 1'b0};
                default: chosen = {{5{value_triple[19]}}, value_triple};
            endcase
            curve_term = chosen ^ {25{negative}};
        end
    endfunction

    reg [24:0] term_xc;
    reg [24:0] term_xs;
    reg [24:0] term_yc;
    reg [24:0] term_ys;
    reg        cos_carry;
    reg        sin_carry;

    // The first step of a ring uses the curve values at angle 2, -3 for the
    // cosine and 0 for the sine.
    always @(posedge point_clk) begin
        if (ring_start) begin
            term_xc <= ~{{5{next_triple[19]}}, next_triple[19:0]};
            term_xs <= 25'd0;
            term_yc <= ~{{5{next_triple[59]}}, next_triple[59:40]};
            term_ys <= 25'd0;
            cos_carry <= 1'b1;
            sin_carry <= 1'b0;
        end else begin
            term_xc <= curve_term(rt[17:0],  triple[19:0],  cos_negative, cos_magnitude);
            term_xs <= curve_term(rt[35:18], triple[39:20], sin_negative, sin_magnitude);
            term_yc <= curve_term(rt[53:36], triple[59:40], cos_negative, cos_magnitude);
            term_ys <= curve_term(rt[71:54], triple[79:60], sin_negative, sin_magnitude);
            cos_carry <= cos_negative;
            sin_carry <= sin_negative;
        end
    end

    wire [24:0] carry_in = {23'd0, cos_carry & sin_carry, cos_carry ^ sin_carry};

    // POINT SUMS
    reg [29:0] x_sum;
    reg [29:0] y_sum;
    reg [24:0] x_step;
    reg [24:0] y_step;

    wire [19:0] x_start = (PORT == 0) ? ({4'd0, center_x} + {{2{next_rt[17]}}, next_rt[17:0]})
                                      : ({4'd0, center_x} - {{2{next_rt[17]}}, next_rt[17:0]});
    wire [19:0] y_start = (PORT == 0) ? ({4'd0, center_y} + {{2{next_rt[53]}}, next_rt[53:36]})
                                      : ({4'd0, center_y} - {{2{next_rt[53]}}, next_rt[53:36]});
    wire [29:0] x_move = {{5{x_step[24]}}, x_step};
    wire [29:0] y_move = {{5{y_step[24]}}, y_step};

    always @(posedge point_clk) begin
        if (ring_start) begin
            x_sum <= {x_start, 10'd0};
            y_sum <= {y_start, 10'd0};
            x_step <= next_step[24:0];
            y_step <= next_step[49:25];
        end else begin
            x_sum <= (PORT == 0) ? (x_sum + x_move) : (x_sum - x_move);
            y_sum <= (PORT == 0) ? (y_sum + y_move) : (y_sum - y_move);
            x_step <= x_step + term_xc + term_xs + carry_in;
            y_step <= y_step + term_yc + term_ys + carry_in;
        end
    end

    // HEAD POINT
    assign head_first = (angle == 6'd0);
    assign head_angle = angle;
    assign head_xi = x_sum[24:18];
    assign head_fx = x_sum[17:10];
    assign head_yi = y_sum[24:18];
    assign head_fy = y_sum[17:10];
    assign head_inside = (x_sum[29:25] == 5'd0) & (x_sum[24:18] != 7'd127)
                       & (y_sum[29:25] == 5'd0) & (y_sum[24:18] != 7'd127);

endmodule
