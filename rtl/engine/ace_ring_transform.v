// Ring values of the next ring (radius times transform elements), on one shared multiplier.
module ace_ring_transform (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         geometry_ready,
    input  wire [15:0]  radius_head,
    input  wire [15:0]  t_head,
    output wire         t_rotate,
    output wire         radius_pop,
    output wire         offer_a,
    output wire         offer_b,
    input  wire         take_a,
    input  wire         take_b,
    output wire [71:0]  next_rt,
    output wire [79:0]  next_triple,
    output wire [49:0]  next_step
);

    reg       armed;
    reg       issuing;
    reg [4:0] ring;
    reg [2:0] part;
    reg       product_valid;
    reg       product_last;
    reg       triple_valid;
    reg       triple_last;
    reg [1:0] step_phase;
    reg       next_valid;
    reg       took_a;
    reg       took_b;

    wire taken_a = took_a | take_a;
    wire taken_b = took_b | take_b;
    wire release_next = next_valid & taken_a & taken_b;
    wire last_ring = (ring == 5'd23);
    wire start_frame = armed & geometry_ready;
    wire start_ring = release_next & ~last_ring;

    // Each element takes two cycles, the low radius byte and then the high one.
    wire high_byte = part[0];
    wire last_part = (part == 3'd7);

    assign t_rotate = issuing & high_byte;
    assign radius_pop = issuing & last_part;
    assign offer_a = next_valid & ~took_a;
    assign offer_b = next_valid & ~took_b;

    // SEQUENCE
    // Four products, then the first steps of x and of y, then the values
    // wait until both generators have taken them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b1;
            issuing <= 1'b0;
            ring <= 5'd0;
            part <= 3'd0;
            product_valid <= 1'b0;
            product_last <= 1'b0;
            triple_valid <= 1'b0;
            triple_last <= 1'b0;
            step_phase <= 2'd0;
            next_valid <= 1'b0;
            took_a <= 1'b0;
            took_b <= 1'b0;
        end else begin
            if (start_frame) begin
                armed <= 1'b0;
                issuing <= 1'b1;
            end else if (start_ring) begin
                issuing <= 1'b1;
            end else if (issuing & last_part) begin
                issuing <= 1'b0;
            end

            if (issuing)
                part <= part + 3'd1;

            product_valid <= issuing & high_byte;
            product_last <= issuing & last_part;
            triple_valid <= product_valid;
            triple_last <= product_last;

            if (triple_valid & triple_last)
                step_phase <= 2'd1;
            else if (step_phase == 2'd1)
                step_phase <= 2'd2;
            else
                step_phase <= 2'd0;

            if (release_next) begin
                next_valid <= 1'b0;
                took_a <= 1'b0;
                took_b <= 1'b0;
                ring <= last_ring ? 5'd0 : ring + 5'd1;
                armed <= last_ring;
            end else begin
                if (step_phase == 2'd2)
                    next_valid <= 1'b1;
                if (take_a)
                    took_a <= 1'b1;
                if (take_b)
                    took_b <= 1'b1;
            end
        end
    end

    // PARTIAL PRODUCTS
    wire signed [15:0] element_value = t_head;
    wire signed [8:0]  radius_byte = {1'b0, high_byte ? radius_head[15:8] : radius_head[7:0]};
    wire signed [23:0] byte_product = radius_byte * element_value;

    reg [23:0] low_partial;
    reg [23:0] high_partial;

    wire low_clk;
    wire high_clk;

    ace_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (issuing & ~high_byte),
        .test_enable (scan_mode),
        .gated_clk   (low_clk)
    );

    ace_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (issuing & high_byte),
        .test_enable (scan_mode),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk)
        low_partial <= byte_product;

    always @(posedge high_clk)
        high_partial <= byte_product;

    // RESULT CHAIN
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] product = {high_partial, 8'd0} + {{8{low_partial[23]}}, low_partial};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [17:0] rt_value = product[31:14];

    reg [17:0] rt [0:3];
    reg [19:0] triple [0:3];

    wire result_clk;
    wire triple_clk;

    ace_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_mode),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        rt[0] <= rt[1];
        rt[1] <= rt[2];
        rt[2] <= rt[3];
        rt[3] <= rt_value;
    end

    // The triple of each value is formed in the cycle after it arrives.
    wire [19:0] rt_triple = {{2{rt[3][17]}}, rt[3]} + {rt[3][17], rt[3], 1'b0};

    ace_clock_gate u_triple_gate (
        .clk         (clk),
        .enable      (triple_valid),
        .test_enable (scan_mode),
        .gated_clk   (triple_clk)
    );

    always @(posedge triple_clk) begin
        triple[0] <= triple[1];
        triple[1] <= triple[2];
        triple[2] <= triple[3];
        triple[3] <= rt_triple;
    end

    // FIRST STEPS
    // From angle 0 to angle 1 the cosine falls by 1 and the sine rises by 50.
    wire        y_phase = (step_phase == 2'd2);
    wire [17:0] cos_element = y_phase ? rt[2] : rt[0];
    wire [17:0] sin_element = y_phase ? rt[3] : rt[1];
    wire [24:0] sin_wide = {{7{sin_element[17]}}, sin_element};
    wire [24:0] first_step = (sin_wide << 5) + (sin_wide << 4) + (sin_wide << 1) - {{7{cos_element[17]}}, cos_element};

    reg [24:0] step_x;
    reg [24:0] step_y;

    wire step_x_clk;
    wire step_y_clk;

    ace_clock_gate u_step_x_gate (
        .clk         (clk),
        .enable      (step_phase == 2'd1),
        .test_enable (scan_mode),
        .gated_clk   (step_x_clk)
    );

    ace_clock_gate u_step_y_gate (
        .clk         (clk),
        .enable      (y_phase),
        .test_enable (scan_mode),
        .gated_clk   (step_y_clk)
    );

    always @(posedge step_x_clk)
        step_x <= first_step;

    always @(posedge step_y_clk)
        step_y <= first_step;

    assign next_rt = {rt[3], rt[2], rt[1], rt[0]};
    assign next_triple = {triple[3], triple[2], triple[1], triple[0]};
    assign next_step = {step_y, step_x};

endmodule
