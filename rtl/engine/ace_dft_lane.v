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

    reg        cos_sign;
    reg [10:0] cos_factor;
    reg        sin_sign;
    reg [10:0] sin_factor;

    always @(posedge pipe_clk) begin
        cos_sign <= cos_negative;
        cos_factor <= cos_magnitude;
        sin_sign <= sin_negative;
        sin_factor <= sin_magnitude;
    end

    // PRODUCTS
    // Magnitudes are multiplied unsigned and the sign is applied in the sum.
    reg        fresh;
    reg        re_sign;
    reg [21:0] re_term;
    reg        im_sign;
    reg [21:0] im_term;

    always @(posedge pipe_clk) begin
        fresh <= fresh_next;
        re_sign <= cos_sign;
        re_term <= sample * cos_factor;
        im_sign <= sin_sign;
        im_term <= sample * sin_factor;
    end

    // PARTIAL SUMS
    // A port adds 64 samples of at most 4095 * 1024, which fits 29 bits.
    // Above the 22 product bits the addend is all sign, so the top seven
    // bits only step by -1, 0 or +1 and are selected by the low carry.
    function [28:0] accumulate;
        input [28:0] base;
        input [21:0] term;
        input        negative;
        reg   [22:0] low;
        reg   [6:0]  high;
        begin
            low = {1'b0, base[21:0]} + {1'b0, term ^ {22{negative}}} + {22'd0, negative};
            case ({negative, low[22]})
                2'b01:   high = base[28:22] + 7'd1;
                2'b10:   high = base[28:22] - 7'd1;
                default: high = base[28:22];
            endcase
            accumulate = {high, low[21:0]};
        end
    endfunction

    always @(posedge pipe_clk) begin
        sum_re <= accumulate(fresh ? 29'd0 : sum_re, re_term, re_sign);
        sum_im <= accumulate(fresh ? 29'd0 : sum_im, im_term, im_sign);
    end

endmodule
