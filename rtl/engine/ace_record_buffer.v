// Two-record output buffer of ring results and the result port registers.
`include "ace_params.vh"

module ace_record_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        record_start,
    input  wire [18:0] record_sum,
    input  wire [4:0]  record_ring,
    input  wire        power_valid,
    input  wire [30:0] power_value,
    output wire        record_free,
    output reg         res_valid,
    input  wire        res_ready,
    output reg  [63:0] res_data,
    output reg         res_last
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;
    localparam WORDS = (ORDER_LANES + 2) / 2;
    localparam LAST_INDEX = WORDS - 1;

    reg       fill;
    reg       filling;
    reg [2:0] power_count;
    reg [1:0] used;
    reg [1:0] ready;
    reg       read;
    reg [1:0] word_index;

    wire record_done = power_valid & (power_count == ORDER_LANES - 1);
    wire last_word = ({30'd0, word_index} == LAST_INDEX);
    wire take_word = ready[read] & (~res_valid | res_ready);

    assign record_free = ~filling & ~used[fill];

    // SLOT CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 1'b0;
            filling <= 1'b0;
            power_count <= 3'd0;
            used <= 2'b00;
            ready <= 2'b00;
            read <= 1'b0;
            word_index <= 2'd0;
            res_valid <= 1'b0;
            res_last <= 1'b0;
        end else begin
            if (record_start) begin
                filling <= 1'b1;
                power_count <= 3'd0;
            end else if (record_done) begin
                filling <= 1'b0;
                fill <= ~fill;
            end else if (power_valid) begin
                power_count <= power_count + 3'd1;
            end

            if (record_start)
                used[fill] <= 1'b1;
            if (take_word & last_word)
                used[read] <= 1'b0;

            if (record_done)
                ready[fill] <= 1'b1;
            if (take_word & last_word)
                ready[read] <= 1'b0;

            if (take_word & last_word) begin
                read <= ~read;
                word_index <= 2'd0;
            end else if (take_word) begin
                word_index <= word_index + 2'd1;
            end

            if (take_word) begin
                res_valid <= 1'b1;
                res_last <= last_word;
            end else if (res_ready) begin
                res_valid <= 1'b0;
            end
        end
    end

    // SLOTS
    reg [18:0]               slot_sum_0;
    reg [18:0]               slot_sum_1;
    reg [4:0]                slot_ring_0;
    reg [4:0]                slot_ring_1;
    reg [31*ORDER_LANES-1:0] slot_power_0;
    reg [31*ORDER_LANES-1:0] slot_power_1;

    wire head_clk_0;
    wire head_clk_1;
    wire power_clk_0;
    wire power_clk_1;

    ace_clock_gate u_head_gate_0 (
        .clk         (clk),
        .enable      (record_start & ~fill),
        .test_enable (scan_mode),
        .gated_clk   (head_clk_0)
    );

    ace_clock_gate u_head_gate_1 (
        .clk         (clk),
        .enable      (record_start & fill),
        .test_enable (scan_mode),
        .gated_clk   (head_clk_1)
    );

    ace_clock_gate u_power_gate_0 (
        .clk         (clk),
        .enable      (power_valid & ~fill),
        .test_enable (scan_mode),
        .gated_clk   (power_clk_0)
    );

    ace_clock_gate u_power_gate_1 (
        .clk         (clk),
        .enable      (power_valid & fill),
        .test_enable (scan_mode),
        .gated_clk   (power_clk_1)
    );

    always @(posedge head_clk_0) begin
        slot_sum_0 <= record_sum;
        slot_ring_0 <= record_ring;
    end

    always @(posedge head_clk_1) begin
        slot_sum_1 <= record_sum;
        slot_ring_1 <= record_ring;
    end

    // Powers arrive in lane order and shift down towards lane 0.
    always @(posedge power_clk_0)
        slot_power_0 <= {power_value, slot_power_0[31*ORDER_LANES-1:31]};

    always @(posedge power_clk_1)
        slot_power_1 <= {power_value, slot_power_1[31*ORDER_LANES-1:31]};

    // WORD SELECT
    wire [18:0]               read_sum   = read ? slot_sum_1 : slot_sum_0;
    wire [4:0]                read_ring  = read ? slot_ring_1 : slot_ring_0;
    wire [31*ORDER_LANES-1:0] read_power = read ? slot_power_1 : slot_power_0;
    wire [32*2*WORDS-1:0]     lane_power;

    genvar j;
    generate
        for (j = 0; j < 2 * WORDS; j = j + 1) begin : g_lane_power
            if (j < ORDER_LANES) begin : g_used
                assign lane_power[32*j +: 32] = {1'b0, read_power[31*j +: 31]};
            end else begin : g_unused
                assign lane_power[32*j +: 32] = 32'd0;
            end
        end
    endgenerate

    reg [63:0] word;

    integer i;

    always @(*) begin
        word = {lane_power[31:0], 3'b000, read_ring, 5'b00000, read_sum};
        for (i = 1; i < WORDS; i = i + 1) begin
            if ({30'd0, word_index} == i)
                word = lane_power[64*i-32 +: 64];
        end
    end

    wire data_clk;

    ace_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (take_word),
        .test_enable (scan_mode),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            res_data <= 64'd0;
        else
            res_data <= word;
    end

endmodule
