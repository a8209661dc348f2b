// Merger that writes frame and dump records in input order and drives the accumulation.
`include "ace_params.vh"

module ace_merger (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    input  wire        token_valid,
    input  wire        token_dump,
    input  wire [2:0]  token_bin,
    input  wire        token_error,
    output wire        token_pop,

    output reg  [1:0]  merge_engine,
    output reg  [4:0]  merge_ring,
    output wire        bypass_request,
    output wire        bypass_hold,
    input  wire        collect_blocks,
    input  wire        bypass_valid,
    input  wire [63:0] bypass_data,
    input  wire        hit,
    output wire        read_start,
    output reg  [1:0]  read_word,
    output wire        read_free,
    input  wire [63:0] read_data,

    input  wire        running,
    input  wire        dropping,
    input  wire        space,
    input  wire        kept,
    input  wire        acked,
    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg         word_last,
    output reg         word_header,
    output reg         word_accumulate,
    output reg         word_count,
    output reg  [7:0]  word_address,

    input  wire        accumulator_busy,
    output wire        dump_read,
    output wire [7:0]  dump_address,
    input  wire [63:0] sum_captured,
    input  wire [63:0] square_captured,
    output wire        wipe_start,
    input  wire        wipe_busy
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;
    localparam WORDS       = (ORDER_LANES + 2) / 2;

    localparam [7:0] FRAME_LENGTH = 1 + 24 * WORDS;
    localparam [7:0] DUMP_LENGTH  = 8'd50;
    localparam integer LAST_WORD  = WORDS - 1;

    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] FRAME_HEAD = 4'd1;
    localparam [3:0] RING       = 4'd2;
    localparam [3:0] STORE      = 4'd3;
    localparam [3:0] BYPASS     = 4'd4;
    localparam [3:0] DUMP_HEAD  = 4'd5;
    localparam [3:0] DUMP_READ  = 4'd6;
    localparam [3:0] DUMP_WAIT  = 4'd7;
    localparam [3:0] DUMP_ZERO  = 4'd8;
    localparam [3:0] DUMP_CLEAR = 4'd9;

    reg [3:0]  state;
    reg [15:0] sequence_number;
    reg        resend;
    reg [1:0]  bypass_phase;
    reg [5:0]  dump_index;
    reg [2:0]  dump_pending;

    // CONDITIONS
    wire open              = running & ~dropping;
    wire credit            = ~running | dropping | space;
    wire accumulator_ready = ~accumulator_busy & ~(word_valid & (word_accumulate | word_count));
    wire ring_done         = read_word == LAST_WORD[1:0];
    wire frame_done        = ring_done & (merge_ring == 5'd23);

    wire issue_head  = ((state == FRAME_HEAD) | (state == DUMP_HEAD)) & open & space & accumulator_ready;
    wire issue_store = (state == STORE) & credit;
    wire land_bypass = (state == BYPASS) & (bypass_phase == 2'd2) & bypass_valid;
    wire land_dump   = dump_pending[2];
    wire want_bypass = (state == RING) & ~hit & ~collect_blocks;

    assign read_start     = (state == RING) & hit & accumulator_ready;
    assign read_free      = issue_store & ring_done;
    assign bypass_request = credit & ((want_bypass & accumulator_ready) | ((state == BYPASS) & (bypass_phase == 2'd0)));
    // The collector leaves the merged engine alone for the whole frame, which keeps
    // the store lookup out of its start path.
    assign bypass_hold    = (state == RING) | (state == STORE) | (state == BYPASS);

    assign dump_read    = (state == DUMP_READ) & ~(|dump_pending) & credit;
    assign dump_address = {token_bin, (dump_index < 6'd24) ? dump_index[4:0] :
                                      (dump_index < 6'd48) ? dump_index[4:0] - 5'd24 : 5'd31};
    assign wipe_start   = state == DUMP_ZERO;
    assign token_pop    = ((issue_store | land_bypass) & frame_done) | ((state == DUMP_CLEAR) & ~wipe_busy);

    // SEQUENCING
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            sequence_number <= 16'd0;
            resend          <= 1'b0;
            merge_engine    <= 2'd0;
            merge_ring      <= 5'd0;
            read_word       <= 2'd0;
            bypass_phase    <= 2'd0;
            dump_index      <= 6'd0;
            dump_pending    <= 3'd0;
        end else begin
            dump_pending <= {dump_pending[1:0], dump_read};
            if (token_pop)
                sequence_number <= sequence_number + 16'd1;

            case (state)
                IDLE: begin
                    if (token_valid)
                        state <= token_dump ? DUMP_HEAD : FRAME_HEAD;
                end

                FRAME_HEAD: begin
                    if (issue_head)
                        state <= RING;
                end

                RING: begin
                    read_word <= 2'd0;
                    if (read_start)
                        state <= STORE;
                    else if (bypass_request) begin
                        state        <= BYPASS;
                        bypass_phase <= 2'd1;
                    end
                end

                STORE: begin
                    if (issue_store) begin
                        read_word <= read_word + 2'd1;
                        if (ring_done) begin
                            merge_ring <= merge_ring + 5'd1;
                            state      <= RING;
                            if (frame_done) begin
                                merge_ring   <= 5'd0;
                                merge_engine <= merge_engine + 2'd1;
                                state        <= IDLE;
                            end
                        end
                    end
                end

                BYPASS: begin
                    // A pulse that found no word is simply repeated
                    if (bypass_phase == 2'd0) begin
                        if (bypass_request)
                            bypass_phase <= 2'd1;
                    end else if (bypass_phase == 2'd1) begin
                        bypass_phase <= 2'd2;
                    end else begin
                        bypass_phase <= 2'd0;
                        if (land_bypass) begin
                            read_word <= read_word + 2'd1;
                            if (ring_done) begin
                                merge_ring <= merge_ring + 5'd1;
                                state      <= RING;
                                if (frame_done) begin
                                    merge_ring   <= 5'd0;
                                    merge_engine <= merge_engine + 2'd1;
                                    state        <= IDLE;
                                end
                            end
                        end
                    end
                end

                DUMP_HEAD: begin
                    dump_index <= 6'd0;
                    if (issue_head)
                        state <= DUMP_READ;
                end

                DUMP_READ: begin
                    if (land_dump)
                        dump_index <= dump_index + 6'd1;
                    if (land_dump && dump_index == 6'd48)
                        state <= DUMP_WAIT;
                end

                DUMP_WAIT: begin
                    // A dump that was dropped, or not yet acknowledged when the readout
                    // side was reset, is sent again with the bin untouched.
                    if (!word_valid) begin
                        if (!kept || !running) begin
                            resend <= 1'b1;
                            state  <= DUMP_HEAD;
                        end else if (acked) begin
                            state <= DUMP_ZERO;
                        end
                    end
                end

                DUMP_ZERO: begin
                    state <= DUMP_CLEAR;
                end

                DUMP_CLEAR: begin
                    if (!wipe_busy) begin
                        resend <= 1'b0;
                        state  <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // MERGE WORD
    wire [63:0] header = {token_dump ? 4'd2 : 4'd1,
                          token_dump ? DUMP_LENGTH : FRAME_LENGTH,
                          sequence_number,
                          1'b0,
                          token_bin,
                          1'b0,
                          token_dump & resend,
                          ~token_dump & token_error,
                          29'd0};

    wire dump_from_sum = (dump_index < 6'd24) | (dump_index == 6'd48);
    wire word_load     = issue_head | issue_store | land_bypass | land_dump;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid      <= 1'b0;
            word_last       <= 1'b0;
            word_header     <= 1'b0;
            word_accumulate <= 1'b0;
            word_count      <= 1'b0;
            word_address    <= 8'd0;
        end else begin
            word_valid      <= word_load;
            word_last       <= ((issue_store | land_bypass) & frame_done) | (land_dump & (dump_index == 6'd48));
            word_header     <= issue_head;
            word_accumulate <= (issue_store | land_bypass) & (read_word == 2'd0);
            word_count      <= issue_head & ~token_dump;
            word_address    <= {token_bin, issue_head ? 5'd31 : merge_ring};
        end
    end

    wire word_clk;

    ace_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_mode),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        if (issue_head)
            word_data <= header;
        else if (issue_store)
            word_data <= read_data;
        else if (land_bypass)
            word_data <= bypass_data;
        else if (dump_from_sum)
            word_data <= sum_captured;
        else
            word_data <= square_captured;
    end

endmodule
