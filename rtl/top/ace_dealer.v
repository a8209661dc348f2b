// Packet parser that deals frames to the engines and sends each its configuration.
`include "ace_params.vh"

module ace_dealer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire         head_valid,
    input  wire [127:0] head_data,
    input  wire         head_last,
    input  wire         head_config,
    output wire         head_take,

    output wire         write_enable,
    output wire [7:0]   write_address,
    output wire [15:0]  write_data,
    input  wire [2:0]   bin,
    output reg  [5:0]   word_index,
    input  wire [15:0]  word,

    output wire         token_push,
    output wire         token_dump,
    output wire [2:0]   token_bin,
    output wire         token_error,
    input  wire         token_full,

    output reg  [3:0]   load_valid,
    input  wire [3:0]   load_ready,
    output reg  [127:0] load_data,
    output reg          load_last,
    output reg  [3:0]   cfg_valid,
    output reg  [15:0]  cfg_data
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;
    localparam [5:0] LAST_WORD = 30 + ORDER_LANES - 1;

    reg       in_config;
    reg [9:0] beat_count;
    reg       early_last;
    reg [1:0] frame_engine;
    reg       load_first;
    reg       cfg_active;
    reg [3:0] cfg_target;
    reg [3:0] ready_seen;

    // PARSING
    wire in_frame    = |beat_count;
    wire first_beat  = ~in_frame & ~in_config;
    wire config_beat = in_config | (first_beat & head_config);
    wire frame_end   = beat_count == 10'd1023;

    wire load_taken  = |load_valid;
    wire load_open   = ready_seen[frame_engine];

    // The queue is checked for every configuration beat, not only for dumps, to keep the take path short.
    wire take_frame  = head_valid & ~config_beat & load_open & (~frame_end | ~token_full);
    wire take_config = head_valid & config_beat & ~token_full;
    assign head_take = take_frame | take_config;

    assign write_enable  = take_config & head_data[31];
    assign write_address = head_data[23:16];
    assign write_data    = head_data[15:0];

    wire dump_write = write_enable & (head_data[23:16] == 8'h3F);

    // TOKENS
    assign token_push  = (take_frame & frame_end) | dump_write;
    assign token_dump  = config_beat;
    assign token_bin   = config_beat ? head_data[2:0] : bin;
    assign token_error = early_last | ~head_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_config    <= 1'b0;
            beat_count   <= 10'd0;
            early_last   <= 1'b0;
            frame_engine <= 2'd0;
        end else begin
            if (take_config)
                in_config <= ~head_last;
            if (take_frame) begin
                beat_count <= beat_count + 10'd1;
                early_last <= ~frame_end & (early_last | head_last);
                if (frame_end)
                    frame_engine <= frame_engine + 2'd1;
            end
        end
    end

    // ENGINE READY
    // load_ready is registered at the boundary because of the long wire. A beat is
    // sent only to an engine already seen ready, and an engine stays ready until
    // the last beat of its frame, so every beat on the bus is taken in one cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_seen <= 4'd0;
        else
            ready_seen <= load_ready;
    end

    // LOAD BUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid <= 4'd0;
            load_last  <= 1'b0;
            load_first <= 1'b0;
        end else if (take_frame) begin
            load_valid <= 4'b0001 << frame_engine;
            load_last  <= frame_end;
            load_first <= ~in_frame;
        end else if (load_taken) begin
            load_valid <= 4'd0;
        end
    end

    wire load_clk;

    ace_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (take_frame),
        .test_enable (scan_mode),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        load_data <= head_data;
    end

    // CONFIGURATION WORDS
    wire cfg_start = load_taken & load_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_active <= 1'b0;
            cfg_target <= 4'd0;
            word_index <= 6'd0;
            cfg_valid  <= 4'd0;
            cfg_data   <= 16'd0;
        end else begin
            if (cfg_start) begin
                cfg_active <= 1'b1;
                cfg_target <= load_valid;
                word_index <= 6'd0;
            end else if (cfg_active) begin
                if (word_index == LAST_WORD)
                    cfg_active <= 1'b0;
                else
                    word_index <= word_index + 6'd1;
            end
            cfg_valid <= cfg_active ? cfg_target : 4'd0;
            cfg_data  <= word;
        end
    end

endmodule
