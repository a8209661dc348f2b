// Skid buffer on the input stream, so that frame_ready comes from a flop.
module ace_input_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         open,
    input  wire         frame_valid,
    output reg          frame_ready,
    input  wire [127:0] frame_data,
    input  wire         frame_last,
    input  wire         frame_config,
    output reg          head_valid,
    output reg  [127:0] head_data,
    output reg          head_last,
    output reg          head_config,
    input  wire         head_take
);

    reg         skid_valid;
    reg [127:0] skid_data;
    reg         skid_last;
    reg         skid_config;

    wire push            = frame_valid & frame_ready;
    wire head_load       = skid_valid ? head_take : push & (~head_valid | head_take);
    wire skid_load       = push & head_valid & ~head_take;
    wire skid_valid_next = skid_load | (skid_valid & ~head_take);

    // HANDSHAKE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            skid_valid  <= 1'b0;
            frame_ready <= 1'b0;
        end else begin
            head_valid  <= skid_valid | push | (head_valid & ~head_take);
            skid_valid  <= skid_valid_next;
            frame_ready <= open & ~skid_valid_next;
        end
    end

    // DATA
    wire head_clk;
    wire skid_clk;

    ace_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_mode),
        .gated_clk   (head_clk)
    );

    ace_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_mode),
        .gated_clk   (skid_clk)
    );

    always @(posedge head_clk) begin
        if (skid_valid) begin
            head_data   <= skid_data;
            head_last   <= skid_last;
            head_config <= skid_config;
        end else begin
            head_data   <= frame_data;
            head_last   <= frame_last;
            head_config <= frame_config;
        end
    end

    always @(posedge skid_clk) begin
        skid_data   <= frame_data;
        skid_last   <= frame_last;
        skid_config <= frame_config;
    end

endmodule
