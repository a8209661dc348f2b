// Top level of the correlation engine around its four engine partitions.
`include "ace_params.vh"

module ace_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_valid,
    output wire         frame_ready,
    input  wire [127:0] frame_data,
    input  wire         frame_last,
    input  wire         frame_config,
    input  wire         rd_clk,
    input  wire         rd_rst_n,
    output wire         result_valid,
    input  wire         result_ready,
    output wire [63:0]  result_data,
    output wire         result_last,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out
);

    // RESETS
    wire core_rst_n;
    wire read_rst_n;

    ace_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    ace_reset_sync u_read_reset (
        .clk       (rd_clk),
        .rst_n_in  (rd_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (read_rst_n)
    );

    // Clock gates are held open during reset, so that every gated register
    // also clears when its reset is already low at power-up and never falls.
    wire core_gate_open = scan_mode | ~core_rst_n;
    wire read_gate_open = scan_mode | ~read_rst_n;

    // INPUT
    wire         clearing;
    wire         head_valid;
    wire [127:0] head_data;
    wire         head_last;
    wire         head_config;
    wire         head_take;

    ace_input_stage u_input (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_mode    (core_gate_open),
        .open         (~clearing),
        .frame_valid  (frame_valid),
        .frame_ready  (frame_ready),
        .frame_data   (frame_data),
        .frame_last   (frame_last),
        .frame_config (frame_config),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_last    (head_last),
        .head_config  (head_config),
        .head_take    (head_take)
    );

    // CONFIGURATION AND DEALER
    wire         write_enable;
    wire [7:0]   write_address;
    wire [15:0]  write_data;
    wire [2:0]   bin;
    wire [5:0]   word_index;
    wire [15:0]  config_word;
    wire         token_push;
    wire         token_push_dump;
    wire [2:0]   token_push_bin;
    wire         token_push_error;
    wire         token_full;
    wire [3:0]   load_valid;
    wire [3:0]   load_ready;
    wire [127:0] load_data;
    wire         load_last;
    wire [3:0]   cfg_valid;
    wire [15:0]  cfg_data;

    ace_pending_config u_config (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_mode  (core_gate_open),
        .write      (write_enable),
        .address    (write_address),
        .data       (write_data),
        .word_index (word_index),
        .word       (config_word),
        .bin        (bin)
    );

    ace_dealer u_dealer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_mode     (core_gate_open),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_last     (head_last),
        .head_config   (head_config),
        .head_take     (head_take),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .bin           (bin),
        .word_index    (word_index),
        .word          (config_word),
        .token_push    (token_push),
        .token_dump    (token_push_dump),
        .token_bin     (token_push_bin),
        .token_error   (token_push_error),
        .token_full    (token_full),
        .load_valid    (load_valid),
        .load_ready    (load_ready),
        .load_data     (load_data),
        .load_last     (load_last),
        .cfg_valid     (cfg_valid),
        .cfg_data      (cfg_data)
    );

    // TOKENS
    wire       token_valid;
    wire       token_dump;
    wire [2:0] token_bin;
    wire       token_error;
    wire       token_pop;

    ace_token_queue u_tokens (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .push       (token_push),
        .push_dump  (token_push_dump),
        .push_bin   (token_push_bin),
        .push_error (token_push_error),
        .full       (token_full),
        .head_valid (token_valid),
        .head_dump  (token_dump),
        .head_bin   (token_bin),
        .head_error (token_error),
        .pop        (token_pop)
    );

    // ENGINES
    wire [3:0]   res_valid;
    wire [3:0]   res_ready;
    wire [255:0] res_data;
    wire [3:0]   res_last;

    ace_engine u_engine_0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .load_valid (load_valid[0]),
        .load_ready (load_ready[0]),
        .load_data  (load_data),
        .load_last  (load_last),
        .cfg_valid  (cfg_valid[0]),
        .cfg_data   (cfg_data),
        .res_valid  (res_valid[0]),
        .res_ready  (res_ready[0]),
        .res_data   (res_data[63:0]),
        .res_last   (res_last[0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0])
    );

    ace_engine u_engine_1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .load_valid (load_valid[1]),
        .load_ready (load_ready[1]),
        .load_data  (load_data),
        .load_last  (load_last),
        .cfg_valid  (cfg_valid[1]),
        .cfg_data   (cfg_data),
        .res_valid  (res_valid[1]),
        .res_ready  (res_ready[1]),
        .res_data   (res_data[127:64]),
        .res_last   (res_last[1]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2])
    );

    ace_engine u_engine_2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .load_valid (load_valid[2]),
        .load_ready (load_ready[2]),
        .load_data  (load_data),
        .load_last  (load_last),
        .cfg_valid  (cfg_valid[2]),
        .cfg_data   (cfg_data),
        .res_valid  (res_valid[2]),
        .res_ready  (res_ready[2]),
        .res_data   (res_data[191:128]),
        .res_last   (res_last[2]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4])
    );

    ace_engine u_engine_3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .load_valid (load_valid[3]),
        .load_ready (load_ready[3]),
        .load_data  (load_data),
        .load_last  (load_last),
        .cfg_valid  (cfg_valid[3]),
        .cfg_data   (cfg_data),
        .res_valid  (res_valid[3]),
        .res_ready  (res_ready[3]),
        .res_data   (res_data[255:192]),
        .res_last   (res_last[3]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6])
    );

    // The flow inserts chains 8 and 9 through the top's own flops
    assign scan_out[9:8] = 2'b00;

    /* verilator lint_off UNUSEDSIGNAL */
    wire scan_unused = |scan_in[9:8];
    /* verilator lint_on UNUSEDSIGNAL */

    // REORDER STORE AND MERGER
    wire [1:0]  merge_engine;
    wire [4:0]  merge_ring;
    wire        bypass_request;
    wire        bypass_hold;
    wire        collect_blocks;
    wire        bypass_valid;
    wire [63:0] bypass_data;
    wire        store_hit;
    wire        read_start;
    wire [1:0]  read_word;
    wire        read_free;
    wire [63:0] read_data;

    ace_ring_store u_store (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_mode      (core_gate_open),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_last       (res_last),
        .res_ready      (res_ready),
        .merge_engine   (merge_engine),
        .merge_ring     (merge_ring),
        .bypass_request (bypass_request),
        .bypass_hold    (bypass_hold),
        .collect_blocks (collect_blocks),
        .bypass_valid   (bypass_valid),
        .take_data      (bypass_data),
        .hit            (store_hit),
        .read_start     (read_start),
        .read_word      (read_word),
        .read_free      (read_free),
        .read_data      (read_data)
    );

    wire        running;
    wire        dropping;
    wire        space;
    wire        kept;
    wire        acked;
    wire        word_valid;
    wire [63:0] word_data;
    wire        word_last;
    wire        word_header;
    wire        word_accumulate;
    wire        word_count;
    wire [7:0]  word_address;
    wire        accumulator_busy;
    wire        dump_read;
    wire [7:0]  dump_address;
    wire        wipe_start;
    wire        wipe_busy;
    wire [63:0] sum_captured;
    wire [63:0] square_captured;

    ace_merger u_merger (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_mode        (core_gate_open),
        .token_valid      (token_valid),
        .token_dump       (token_dump),
        .token_bin        (token_bin),
        .token_error      (token_error),
        .token_pop        (token_pop),
        .merge_engine     (merge_engine),
        .merge_ring       (merge_ring),
        .bypass_request   (bypass_request),
        .bypass_hold      (bypass_hold),
        .collect_blocks   (collect_blocks),
        .bypass_valid     (bypass_valid),
        .bypass_data      (bypass_data),
        .hit              (store_hit),
        .read_start       (read_start),
        .read_word        (read_word),
        .read_free        (read_free),
        .read_data        (read_data),
        .running          (running),
        .dropping         (dropping),
        .space            (space),
        .kept             (kept),
        .acked            (acked),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_last        (word_last),
        .word_header      (word_header),
        .word_accumulate  (word_accumulate),
        .word_count       (word_count),
        .word_address     (word_address),
        .accumulator_busy (accumulator_busy),
        .dump_read        (dump_read),
        .dump_address     (dump_address),
        .sum_captured     (sum_captured),
        .square_captured  (square_captured),
        .wipe_start       (wipe_start),
        .wipe_busy        (wipe_busy)
    );

    // SUM MEMORIES
    wire [63:0] sum_rdata;
    wire [63:0] square_rdata;
    wire        sum_enable;
    wire        square_enable;
    wire        memory_write;
    wire [7:0]  memory_address;
    wire [63:0] sum_wdata;
    wire [63:0] square_wdata;

    ace_accumulator u_accumulator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (core_gate_open),
        .accumulate      (word_valid & word_accumulate),
        .count           (word_valid & word_count),
        .address         (word_address),
        .ring_sum        (word_data[18:0]),
        .busy            (accumulator_busy),
        .dump_read       (dump_read),
        .dump_address    (dump_address),
        .wipe_start      (wipe_start),
        .wipe_bin        (token_bin),
        .clearing        (clearing),
        .wipe_busy       (wipe_busy),
        .sum_enable      (sum_enable),
        .square_enable   (square_enable),
        .memory_write    (memory_write),
        .memory_address  (memory_address),
        .sum_wdata       (sum_wdata),
        .square_wdata    (square_wdata),
        .sum_rdata       (sum_rdata),
        .square_rdata    (square_rdata),
        .sum_captured    (sum_captured),
        .square_captured (square_captured)
    );

    ace_sum_ram u_sum (
        .clk    (clk),
        .enable (sum_enable),
        .write  (memory_write),
        .addr   (memory_address),
        .wdata  (sum_wdata),
        .rdata  (sum_rdata)
    );

    ace_sum_ram u_sumsq (
        .clk    (clk),
        .enable (square_enable),
        .write  (memory_write),
        .addr   (memory_address),
        .wdata  (square_wdata),
        .rdata  (square_rdata)
    );

    // RESULT FIFO
    wire [519:0] fifo_entries;
    wire [3:0]   write_gray;
    wire [3:0]   write_gray_read;
    wire [3:0]   read_gray;
    wire [3:0]   read_gray_core;
    wire [1:0]   taken_gray;
    wire [1:0]   taken_gray_core;
    wire         flush_request;
    wire         flush_request_read;
    wire         flush_ack;
    wire         flush_ack_core;
    wire         read_reset_flag;
    wire         read_reset_core;

    // The FIFO entries are gated by scan_mode alone and keep their words through a
    // core reset. The readout side reads them until the flush request has crossed
    // over, and they have no reset that an open gate would help.
    ace_result_write u_result_write (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_mode     (scan_mode),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_header   (word_header),
        .running       (running),
        .dropping      (dropping),
        .space         (space),
        .kept          (kept),
        .acked         (acked),
        .entries       (fifo_entries),
        .write_gray    (write_gray),
        .read_gray     (read_gray_core),
        .taken_gray    (taken_gray_core),
        .flush_request (flush_request),
        .flush_ack     (flush_ack_core),
        .read_reset    (read_reset_core)
    );

    ace_result_read u_result_read (
        .rd_clk        (rd_clk),
        .rst_n         (read_rst_n),
        .scan_mode     (read_gate_open),
        .entries       (fifo_entries),
        .write_gray    (write_gray_read),
        .read_gray     (read_gray),
        .taken_gray    (taken_gray),
        .flush_request (flush_request_read),
        .flush_ack     (flush_ack),
        .reset_flag    (read_reset_flag),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_data   (result_data),
        .result_last   (result_last)
    );

    // CLOCK CROSSINGS
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : pointer_sync
            ace_sync u_to_read (
                .clk   (rd_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_read[bit_index])
            );

            ace_sync u_to_core (
                .clk   (clk),
                .rst_n (core_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_core[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : taken_sync
            ace_sync u_to_core (
                .clk   (clk),
                .rst_n (core_rst_n),
                .d     (taken_gray[bit_index]),
                .q     (taken_gray_core[bit_index])
            );
        end
    endgenerate

    ace_sync u_request_sync (
        .clk   (rd_clk),
        .rst_n (read_rst_n),
        .d     (flush_request),
        .q     (flush_request_read)
    );

    ace_sync u_ack_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (flush_ack),
        .q     (flush_ack_core)
    );

    ace_sync u_read_reset_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (read_reset_flag),
        .q     (read_reset_core)
    );

endmodule
