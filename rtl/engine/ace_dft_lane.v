// One symmetry order of a gather port: phase, table, products and ring partial sums.
module ace_dft_lane #(
    parameter PORT = 0
) (
    input  wire        pipe_clk,
    input  wire [6:0]  order,
    input  wire [5:0]  angle,
    input  wire [11:0] sample,
    input  wire        fresh_next,
    output reg  [28:0] sum_re,
    output reg  [28:0] sum_im
);

    localparam [0:0] PORT_BIT = PORT;

    // PHASE
    wire [6:0] ring_angle = {PORT_BIT, angle};
    wire [6:0] phase_value = order * ring_angle;

    reg [6:0] phase;

    always @(posedge pipe_clk)
        phase <= phase_value;

    // TABLE
    wire [6:0]  sine_phase = {phase[6:5] + 2'd3, phase[4:0]};
    wire        cos_negative;
    wire [10:0] cos_magnitude;
    wire        sin_negative;
    wire [10:0] sin_magnitude;

    ace_cos_table u_cos (
        .index     (phase),
        .negative  (cos_negative),
        .magnitude (cos_magnitude)
    );

    ace_cos_table u_sin (
        .index     (sine_phase),
        .negative  (sin_negative),
        .magnitude (sin_magnitude)
    );

    reg signed [11:0] cos_factor;
    reg signed [11:0] sin_factor;

    always @(posedge pipe_clk) begin
        cos_factor <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
        sin_factor <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
    end

    // PARTIAL PRODUCTS
    // Each factor is split at bit 6 into an unsigned low part and a signed
    // high part, so that both multiplies and the sum that joins them fit a
    // cycle each.
    wire signed [12:0] sample_value = $signed({1'b0, sample});

    reg        [17:0] re_low;
    reg        [16:0] re_high;
    reg        [17:0] im_low;
    reg        [16:0] im_high;

    always @(posedge pipe_clk) begin
        re_low <= sample * cos_factor[5:0];
        re_high <= sample_value * $signed(cos_factor[11:6]);
        im_low <= sample * sin_factor[5:0];
        im_high <= sample_value * $signed(sin_factor[11:6]);
    end

    // PRODUCTS
    reg        fresh;
    reg [22:0] re_term;
    reg [22:0] im_term;

    always @(posedge pipe_clk) begin
        fresh <= fresh_next;
        re_term <= {re_high, 6'd0} + {5'd0, re_low};
        im_term <= {im_high, 6'd0} + {5'd0, im_low};
    end

    // PARTIAL SUMS
    // A port adds 64 samples of at most 4095 * 1024, which fits 29 bits.
    // Above the 23 product bits the addend is all sign, so the top six
    // bits only step by -1, 0 or +1 and are selected by the low carry.
    // The first sample of a ring is selected after the adder, which keeps
    // the wide fan-out of fresh off the carry path.
    function [28:0] accumulate;
        input [28:0] base;
        input [22:0] term;
        reg   [23:0] low;
        reg   [5:0]  high;
        begin
            low = {1'b0, base[22:0]} + {1'b0, term};
            case ({term[22], low[23]})
                2'b01:   high = base[28:23] + 6'd1;
                2'b10:   high = base[28:23] - 6'd1;
                default: high = base[28:23];
            endcase
            accumulate = {high, low[22:0]};
        end
    endfunction

    always @(posedge pipe_clk) begin
        sum_re <= fresh ? {{6{re_term[22]}}, re_term} : accumulate(sum_re, re_term);
        sum_im <= fresh ? {{6{im_term[22]}}, im_term} : accumulate(sum_im, im_term);
    end

endmodule
