// Read-modify-write of the sum memories, their clearing, and the dump reads.
module ace_accumulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire        accumulate,
    input  wire        count,
    input  wire [7:0]  address,
    input  wire [18:0] ring_sum,
    output wire        busy,

    input  wire        dump_read,
    input  wire [7:0]  dump_address,
    input  wire        wipe_start,
    input  wire [2:0]  wipe_bin,
    output wire        clearing,
    output wire        wipe_busy,

    output reg         sum_enable,
    output reg         square_enable,
    output reg         memory_write,
    output reg  [7:0]  memory_address,
    output wire [63:0] sum_wdata,
    output wire [63:0] square_wdata,
    input  wire [63:0] sum_rdata,
    input  wire [63:0] square_rdata,
    output reg  [63:0] sum_captured,
    output reg  [63:0] square_captured
);

    reg        phase_read;
    reg        phase_capture;
    reg        phase_low;
    reg        phase_write;
    reg        dump_issued;
    reg        dump_returned;
    reg        memory_zero;
    reg        wipe_active;
    reg        wipe_all;
    reg [7:0]  wipe_address;

    reg [7:0]  operand_address;
    reg        operand_count;
    reg [18:0] operand_sum;
    reg [17:0] square_high;
    reg [18:0] square_cross;
    reg [19:0] square_low;
    reg [37:0] operand_square;
    reg [32:0] low_sum;
    reg [32:0] low_square;

    wire start     = accumulate | count;
    wire wipe_turn = wipe_active & ~start & ~dump_read & ~phase_low;
    wire wipe_end  = wipe_all ? (wipe_address == 8'd255) : (wipe_address[4:0] == 5'd31);

    assign busy      = phase_read | phase_capture | phase_low | phase_write;
    assign clearing  = wipe_active & wipe_all;
    assign wipe_busy = wipe_active;

    // MEMORY PORT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_read     <= 1'b0;
            phase_capture  <= 1'b0;
            phase_low      <= 1'b0;
            phase_write    <= 1'b0;
            sum_enable     <= 1'b0;
            square_enable  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= 8'd0;
            memory_zero    <= 1'b0;
            dump_issued    <= 1'b0;
            dump_returned  <= 1'b0;
        end else begin
            phase_read    <= start;
            phase_capture <= phase_read;
            phase_low     <= phase_capture;
            phase_write   <= phase_low;
            dump_issued   <= dump_read;
            dump_returned <= dump_issued;

            if (start || dump_read) begin
                sum_enable     <= 1'b1;
                square_enable  <= 1'b1;
                memory_write   <= 1'b0;
                memory_address <= start ? address : dump_address;
            end else if (phase_low) begin
                sum_enable     <= 1'b1;
                square_enable  <= ~operand_count;
                memory_write   <= 1'b1;
                memory_address <= operand_address;
            end else if (wipe_active) begin
                sum_enable     <= 1'b1;
                square_enable  <= 1'b1;
                memory_write   <= 1'b1;
                memory_address <= wipe_address;
            end else begin
                sum_enable     <= 1'b0;
                square_enable  <= 1'b0;
                memory_write   <= 1'b0;
            end
            memory_zero <= wipe_turn;
        end
    end

    // CLEARING
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wipe_active  <= 1'b1;
            wipe_all     <= 1'b1;
            wipe_address <= 8'd0;
        end else if (wipe_start) begin
            wipe_active  <= 1'b1;
            wipe_all     <= 1'b0;
            wipe_address <= {wipe_bin, 5'd0};
        end else if (wipe_turn) begin
            wipe_address <= wipe_address + 8'd1;
            if (wipe_end)
                wipe_active <= 1'b0;
        end
    end

    // OPERANDS
    wire operand_clk;
    wire partial_clk;
    wire square_clk;
    wire capture_clk;
    wire low_clk;

    ace_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_mode),
        .gated_clk   (operand_clk)
    );

    ace_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (phase_read),
        .test_enable (scan_mode),
        .gated_clk   (partial_clk)
    );

    ace_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (phase_capture),
        .test_enable (scan_mode),
        .gated_clk   (square_clk)
    );

    ace_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (phase_capture | dump_returned),
        .test_enable (scan_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge operand_clk) begin
        operand_address <= address;
        operand_count   <= count;
        operand_sum     <= count ? 19'd1 : ring_sum;
    end

    // The square is formed over two cycles. The partial products are registered
    // during the read and summed while the read data is captured.
    always @(posedge partial_clk) begin
        square_high  <= operand_sum[18:10] * operand_sum[18:10];
        square_cross <= operand_sum[18:10] * operand_sum[9:0];
        square_low   <= operand_sum[9:0] * operand_sum[9:0];
    end

    always @(posedge square_clk) begin
        operand_square <= {square_high, 20'd0} + {8'd0, square_cross, 11'd0} + {18'd0, square_low};
    end

    ace_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (phase_low),
        .test_enable (scan_mode),
        .gated_clk   (low_clk)
    );

    // READ CAPTURE
    // The macro outputs go straight into these flops and are loaded only in the
    // cycle after a read, because the read data is not held after other edges.
    // Every use of the read data, the dump words included, starts from here.
    always @(posedge capture_clk) begin
        sum_captured    <= sum_rdata;
        square_captured <= square_rdata;
    end

    // WRITE DATA
    // The additions are split into halves over two cycles. The low half and its
    // carry are registered, and the high half is added on the way to the memories.
    always @(posedge low_clk) begin
        low_sum    <= {1'b0, sum_captured[31:0]} + {14'd0, operand_sum};
        low_square <= {1'b0, square_captured[31:0]} + {1'b0, operand_square[31:0]};
    end

    wire [31:0] high_sum    = sum_captured[63:32] + {31'd0, low_sum[32]};
    wire [31:0] high_square = square_captured[63:32] + {26'd0, operand_square[37:32]} + {31'd0, low_square[32]};

    assign sum_wdata    = memory_zero ? 64'd0 : {high_sum, low_sum[31:0]};
    assign square_wdata = memory_zero ? 64'd0 : {high_square, low_square[31:0]};

endmodule
