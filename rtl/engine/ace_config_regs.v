// Frame configuration of the engine, shifted in from the sideband during each load.
`include "ace_params.vh"

module ace_config_regs (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_mode,
    input  wire                       cfg_valid,
    input  wire [15:0]                cfg_data,
    input  wire                       gather_start,
    input  wire                       t_rotate,
    input  wire                       radius_pop,
    output wire [15:0]                center_x,
    output wire [15:0]                center_y,
    output wire [15:0]                t_head,
    output wire [15:0]                radius_head,
    output wire                       geometry_ready,
    output wire [7*`ACE_ORDER_LANES-1:0] orders
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;
    localparam GEOMETRY_WORDS = 30;
    localparam TOTAL_WORDS = GEOMETRY_WORDS + ORDER_LANES;

    reg [5:0] word_count;

    wire geometry_write = cfg_valid & (word_count < GEOMETRY_WORDS);
    wire order_write = cfg_valid & (word_count >= GEOMETRY_WORDS) & (word_count < TOTAL_WORDS);

    assign geometry_ready = (word_count >= GEOMETRY_WORDS);

    // WORD COUNTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_count <= 6'd0;
        else if (gather_start)
            word_count <= 6'd0;
        else if (cfg_valid & (word_count < TOTAL_WORDS))
            word_count <= word_count + 6'd1;
    end

    // CLOCK GATES
    wire center_clk;
    wire transform_clk;
    wire radius_clk;
    wire order_hold_clk;
    wire order_active_clk;

    ace_clock_gate u_center_gate (
        .clk         (clk),
        .enable      (geometry_write),
        .test_enable (scan_mode),
        .gated_clk   (center_clk)
    );

    ace_clock_gate u_transform_gate (
        .clk         (clk),
        .enable      (geometry_write | t_rotate),
        .test_enable (scan_mode),
        .gated_clk   (transform_clk)
    );

    ace_clock_gate u_radius_gate (
        .clk         (clk),
        .enable      (geometry_write | radius_pop),
        .test_enable (scan_mode),
        .gated_clk   (radius_clk)
    );

    ace_clock_gate u_order_hold_gate (
        .clk         (clk),
        .enable      (order_write),
        .test_enable (scan_mode),
        .gated_clk   (order_hold_clk)
    );

    ace_clock_gate u_order_active_gate (
        .clk         (clk),
        .enable      (gather_start),
        .test_enable (scan_mode),
        .gated_clk   (order_active_clk)
    );

    // GEOMETRY CHAIN
    // Words enter at the tail and move one place towards the head per write,
    // so after the 30 geometry words every register holds its own word.
    reg [15:0] center [0:1];
    reg [15:0] transform [0:3];
    reg [15:0] radius [0:23];

    always @(posedge center_clk) begin
        center[0] <= center[1];
        center[1] <= transform[0];
    end

    // The four elements rotate once per ring product, so the head always
    // presents the element the multiplier needs next.
    always @(posedge transform_clk) begin
        transform[0] <= transform[1];
        transform[1] <= transform[2];
        transform[2] <= transform[3];
        transform[3] <= geometry_write ? radius[0] : transform[0];
    end

    integer i;

    always @(posedge radius_clk) begin
        for (i = 0; i < 23; i = i + 1)
            radius[i] <= radius[i + 1];
        radius[23] <= cfg_data;
    end

    assign center_x = center[0];
    assign center_y = center[1];
    assign t_head = transform[0];
    assign radius_head = radius[0];

    // ORDERS
    reg [6:0] order_hold [0:ORDER_LANES-1];
    reg [6:0] order_active [0:ORDER_LANES-1];

    integer j;
    integer n;

    always @(posedge order_hold_clk) begin
        for (j = 0; j < ORDER_LANES - 1; j = j + 1)
            order_hold[j] <= order_hold[j + 1];
        order_hold[ORDER_LANES-1] <= cfg_data[6:0];
    end

    always @(posedge order_active_clk) begin
        for (n = 0; n < ORDER_LANES; n = n + 1)
            order_active[n] <= order_hold[n];
    end

    genvar lane;
    generate
        for (lane = 0; lane < ORDER_LANES; lane = lane + 1) begin : g_order
            assign orders[7*lane +: 7] = order_active[lane];
        end
    endgenerate

endmodule
