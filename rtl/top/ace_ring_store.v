// Reorder store and capture of the ring records that the engines present.
`include "ace_params.vh"

module ace_ring_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire [3:0]   res_valid,
    input  wire [255:0] res_data,
    input  wire [3:0]   res_last,
    output reg  [3:0]   res_ready,

    input  wire [1:0]   merge_engine,
    input  wire [4:0]   merge_ring,
    input  wire         bypass_request,
    input  wire         bypass_hold,
    output wire         collect_blocks,
    output wire         bypass_valid,
    output wire [63:0]  take_data,

    output wire         hit,
    input  wire         read_start,
    input  wire [1:0]   read_word,
    input  wire         read_free,
    output reg  [63:0]  read_data
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;
    localparam WORDS       = (ORDER_LANES + 2) / 2;
    localparam POWER_BITS  = 32 * ORDER_LANES;
    localparam ENTRIES     = 24;

    reg [3:0]         engine_valid;
    reg [3:0]         engine_last;
    reg [3:0]         ready_sent;
    reg               pulse_bypass;
    reg               take_bypass;
    reg               collect_active;
    reg               collect_wait;
    reg [1:0]         collect_engine;
    reg [1:0]         collect_word;
    reg [ENTRIES-1:0] collect_slot;
    reg [ENTRIES-1:0] entry_used;
    reg [ENTRIES-1:0] entry_valid;
    reg [ENTRIES-1:0] read_select;

    // ENGINE OUTPUTS
    // The engine outputs cross up to 1.5 mm of wire, so they are registered here
    // before any logic. A data word is loaded at the end of its ready pulse only.
    // The collector therefore sees valid one cycle late, which is safe because it
    // never starts on an engine in the cycle right after a transfer from it.
    wire [255:0] engine_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_valid <= 4'd0;
            engine_last  <= 4'd0;
            ready_sent   <= 4'd0;
        end else begin
            engine_valid <= res_valid;
            engine_last  <= res_last;
            ready_sent   <= res_ready;
        end
    end

    genvar source;
    generate
        for (source = 0; source < 4; source = source + 1) begin : boundary
            wire       word_clk;
            reg [63:0] word;

            ace_clock_gate u_gate (
                .clk         (clk),
                .enable      (res_ready[source]),
                .test_enable (scan_mode),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= res_data[64*source +: 64];
            end

            assign engine_data[64*source +: 64] = word;
        end
    endgenerate

    // READY PULSES
    // Each ready is a one-cycle pulse and the next is issued only after the result
    // is known, so the engines' valid never reaches a ready flop combinationally.
    wire take_valid    = |(ready_sent & engine_valid);
    wire take_last     = |(ready_sent & engine_last);
    wire take_store    = take_valid & ~take_bypass;
    wire collect_done  = take_store & take_last;
    wire collect_pulse = collect_active & ~collect_wait & ~collect_done & ~bypass_request;

    assign bypass_valid   = take_valid & take_bypass;
    assign collect_blocks = collect_active & (collect_engine == merge_engine);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_ready    <= 4'd0;
            pulse_bypass <= 1'b0;
            take_bypass  <= 1'b0;
            collect_wait <= 1'b0;
        end else begin
            if (bypass_request)
                res_ready <= 4'b0001 << merge_engine;
            else if (collect_pulse)
                res_ready <= 4'b0001 << collect_engine;
            else
                res_ready <= 4'd0;
            pulse_bypass <= bypass_request;
            take_bypass  <= pulse_bypass;
            collect_wait <= collect_pulse;
        end
    end

    // TAKEN WORD
    assign take_data = ({64{ready_sent[0]}} & engine_data[63:0])
                     | ({64{ready_sent[1]}} & engine_data[127:64])
                     | ({64{ready_sent[2]}} & engine_data[191:128])
                     | ({64{ready_sent[3]}} & engine_data[255:192]);

    // COLLECTOR
    wire [3:0]         hold_mask  = bypass_hold ? 4'b0001 << merge_engine : 4'd0;
    wire [3:0]         eligible   = engine_valid & ~hold_mask;
    wire [ENTRIES-1:0] free       = ~entry_used;
    wire [ENTRIES-1:0] first_free = free & ~(free - 1'b1);
    wire               start      = ~collect_active & (|eligible) & (|free);

    // Round robin from the engine served last
    reg [1:0] chosen;
    reg [1:0] candidate;
    integer   step;

    always @(*) begin
        chosen = collect_engine;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = collect_engine + step[1:0];
            if (eligible[candidate])
                chosen = candidate;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_active <= 1'b0;
            collect_engine <= 2'd0;
            collect_word   <= 2'd0;
            collect_slot   <= {ENTRIES{1'b0}};
        end else if (start) begin
            collect_active <= 1'b1;
            collect_engine <= chosen;
            collect_word   <= 2'd0;
            collect_slot   <= first_free;
        end else if (take_store) begin
            collect_active <= ~take_last;
            collect_word   <= collect_word + 2'd1;
        end
    end

    // ENTRY STATE
    wire [ENTRIES-1:0] hit_vector;
    wire [ENTRIES-1:0] freed = read_free ? read_select : {ENTRIES{1'b0}};

    assign hit = |hit_vector;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_used  <= {ENTRIES{1'b0}};
            entry_valid <= {ENTRIES{1'b0}};
            read_select <= {ENTRIES{1'b0}};
        end else begin
            entry_used  <= (entry_used | (start ? first_free : {ENTRIES{1'b0}})) & ~freed;
            entry_valid <= (entry_valid | (collect_done ? collect_slot : {ENTRIES{1'b0}})) & ~freed;
            if (read_start)
                read_select <= hit_vector;
        end
    end

    // ENTRIES
    wire [19*ENTRIES-1:0]         sum_bus;
    wire [POWER_BITS*ENTRIES-1:0] power_bus;

    genvar slot;
    genvar pair;
    generate
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : entry
            wire       write_here = take_store & collect_slot[slot];
            wire       first_clk;
            reg [18:0] sum;
            reg [4:0]  ring;
            reg [1:0]  engine;
            reg [31:0] power_first;

            ace_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_here & (collect_word == 2'd0)),
                .test_enable (scan_mode),
                .gated_clk   (first_clk)
            );

            always @(posedge first_clk) begin
                sum         <= take_data[18:0];
                ring        <= take_data[28:24];
                engine      <= collect_engine;
                power_first <= take_data[63:32];
            end

            assign hit_vector[slot]                 = entry_valid[slot] & (engine == merge_engine) & (ring == merge_ring);
            assign sum_bus[19*slot +: 19]           = sum;
            assign power_bus[POWER_BITS*slot +: 32] = power_first;

            for (pair = 1; pair < WORDS; pair = pair + 1) begin : word
                wire       pair_clk;
                reg [31:0] power_odd;

                ace_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write_here & (collect_word == pair)),
                    .test_enable (scan_mode),
                    .gated_clk   (pair_clk)
                );

                always @(posedge pair_clk) begin
                    power_odd <= take_data[31:0];
                end

                assign power_bus[POWER_BITS*slot + 64*pair - 32 +: 32] = power_odd;

                if (2 * pair < ORDER_LANES) begin : even
                    reg [31:0] power_even;

                    always @(posedge pair_clk) begin
                        power_even <= take_data[63:32];
                    end

                    assign power_bus[POWER_BITS*slot + 64*pair +: 32] = power_even;
                end
            end
        end
    endgenerate

    // READ PORT
    reg [18:0]           read_sum;
    reg [POWER_BITS-1:0] read_power;
    integer              index;

    always @(*) begin
        read_sum   = 19'd0;
        read_power = {POWER_BITS{1'b0}};
        for (index = 0; index < ENTRIES; index = index + 1) begin
            read_sum   = read_sum | ({19{read_select[index]}} & sum_bus[19*index +: 19]);
            read_power = read_power | ({POWER_BITS{read_select[index]}} & power_bus[POWER_BITS*index +: POWER_BITS]);
        end
    end

    wire [64*WORDS-1:0] power_words = {{(64*WORDS-POWER_BITS){1'b0}}, read_power};

    always @(*) begin
        read_data = {read_power[31:0], 3'b000, merge_ring, 5'b00000, read_sum};
        for (index = 1; index < WORDS; index = index + 1)
            if (read_word == index[1:0])
                read_data = power_words[64*index-32 +: 64];
    end

endmodule
