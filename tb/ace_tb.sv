// Self-checking top-level testbench of ace_top against the reference model's case files.
`timescale 1ns/1ps

module ace_tb;

    // SIZES AND LIMITS
    localparam int  STIMULUS_DEPTH     = 16384;
    localparam int  EXPECT_DEPTH       = 32768;
    localparam int  IMAGE_DEPTH        = 16 * 1024;
    localparam int  SEGMENT_MAX        = 512;
    localparam int  RECORD_MAX         = 2048;
    localparam int  RESET_MAX          = 2048;
    localparam int  FRAME_BEATS        = 1024;
    localparam int  RINGS              = 24;
    localparam int  CLEAR_CYCLES       = 256;
    localparam int  READY_EDGE         = 260;
    localparam real SETUP_WINDOW       = 1.0;
    localparam int  BACKLOG_CYCLES     = 2000;
    localparam real STARTUP_CLK        = 300.0;
    localparam real STARTUP_RD         = 12.0;
    localparam real RD_PERIOD          = 16.0;
    localparam real RESET_DELAY        = 2.0;
    localparam real POLL_DELAY         = 1.2;
    localparam int  WATCHDOG_CYCLES    = 30000;
    localparam int  QUIET_RD_CYCLES    = 1500;
    localparam real GATHER_SAMPLES     = 3072.0;
    localparam int  FRAME_CYCLES_LIMIT = 1024;
    localparam real MIN_GATHER_RATE    = 1.1;
    localparam int  BURST_HOLD_CYCLES  = 3072;
    localparam int  BURST_MIN          = 8;      // seven words in the result FIFO and the output register

    // Inputs change this long after their clock edge, so that the gated clocks inside the
    // design never race them.
    localparam real INPUT_DELAY        = 1.0;

    // A record taken completely this close before a readout reset may still be counted as
    // lost, because the core learns of the read only through the pointer synchronizers.
    localparam real LOSS_WINDOW        = 16.0 * RD_PERIOD;

    localparam int  READY_ALWAYS = 0;
    localparam int  READY_RANDOM = 1;
    localparam int  READY_STALLS = 2;
    localparam int  READY_TRICKLE = 3;

    localparam int  RNG_DRIVER = 0;
    localparam int  RNG_READY  = 1;
    localparam int  RNG_RESET  = 2;
    localparam int  RNG_CLOCK  = 3;

    // DESIGN PORTS
    logic         clk;
    logic         rst_n;
    logic         frame_valid;
    wire          frame_ready;
    logic [127:0] frame_data;
    logic         frame_last;
    logic         frame_config;
    logic         rd_clk;
    logic         rd_rst_n;
    wire          result_valid;
    logic         result_ready;
    wire  [63:0]  result_data;
    wire          result_last;
    logic         scan_en;
    logic         scan_mode;
    logic [9:0]   scan_in;
    wire  [9:0]   scan_out;

    ace_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .frame_valid  (frame_valid),
        .frame_ready  (frame_ready),
        .frame_data   (frame_data),
        .frame_last   (frame_last),
        .frame_config (frame_config),
        .rd_clk       (rd_clk),
        .rd_rst_n     (rd_rst_n),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .result_last  (result_last),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // RUN SETTINGS
    string           test_name = "";
    string           case_dir = "tests/cases";
    int              seed = 0;
    int              ready_pct = 60;
    int              gap_percent = 0;
    real             clk_period = 8.695;
    real             time_limit_ns = 0.0;
    bit              setup_done = 0;
    bit              trace = 0;
    longint unsigned random_state [4];

    // RANDOM NUMBERS
    function automatic int unsigned draw(input int stream);
        longint unsigned x;
        x = random_state[stream];
        x = x ^ (x << 13);
        x = x ^ (x >> 7);
        x = x ^ (x << 17);
        random_state[stream] = x;
        return 32'(x >> 29);
    endfunction

    function automatic int draw_range(input int stream, input int low, input int high);
        return low + int'(draw(stream) % 32'(high - low + 1));
    endfunction

    function automatic bit chance(input int stream, input int percent);
        return int'(draw(stream) % 100) < percent;
    endfunction

    // CASE DATA
    logic [127:0] images   [IMAGE_DEPTH];
    logic [63:0]  stimulus [STIMULUS_DEPTH];
    logic [71:0]  expected [EXPECT_DEPTH];
    int image_count = 0;
    int command_count = 0;
    int expected_count = 0;
    int segment_count = 0;
    int record_count = 0;
    int segment_first_command [SEGMENT_MAX];
    int segment_first_record  [SEGMENT_MAX];
    int segment_records       [SEGMENT_MAX];
    int segment_frames        [SEGMENT_MAX];
    int record_line           [RECORD_MAX];      // line of the header in the expected words
    int record_length         [RECORD_MAX];
    int record_kind           [RECORD_MAX];

    // RESET BOOKKEEPING
    // Every core reset starts a run of one segment, and the run takes the reset's index as its name.
    int  core_resets = 0;
    real core_assert_ns     [RESET_MAX];
    real core_release_ns    [RESET_MAX];
    int  run_segment        [RESET_MAX];
    int  readout_resets = 0;
    real readout_assert_ns  [RESET_MAX];
    real readout_release_ns [RESET_MAX];
    real reset_change_ns = -1.0;

    // CLOCK STATE
    int  clk_count = 0;
    real clk_edge_ns = 0.0;
    real rd_edge_ns = 0.0;
    real rd_next_edge_ns = 0.0;
    bit  beat_taken = 0;

    // DRIVER STATE
    int  driver_go = 0;
    int  start_segment = 0;
    int  start_run = 0;
    int  driver_segment = -1;
    int  driver_run = -1;
    bit  driver_idle = 1;
    int  driver_frames = 0;              // frames started in the run
    int  driver_frame = -1;              // frame being sent
    int  driver_beat = -1;               // its beat being presented
    int  frames_ended = 0;               // frames whose last beat was taken
    int  beats_taken = 0;
    int  last_accept_cycle = 0;
    real last_accept_ns = 0.0;

    // MEASUREMENTS
    int  start_cycle   [int];            // run * 4096 + frame ordinal
    bit  follows_frame [int];
    real frame_end_ns  [int];            // run * 65536 + sequence
    real record_end_ns [int];

    // CHECKER STATE
    int          current_run = 0;
    int          current_segment = 0;
    int          next_index = 0;          // next record expected in the run
    int          accounted = 0;           // records before it were received whole or counted lost
    bit          in_record = 0;
    int          current_record = -1;     // global index of the current or last record
    int          current_index = -1;      // its index in the run
    int          position = 0;            // words of it taken
    int          words_taken = 0;
    int          header_serial = 0;
    int          complete_serial = 0;
    real         run_first_header_ns = 0.0;
    int          last_complete = -1;
    real         last_complete_ns = 0.0;
    int          resets_since_header = 0;
    real         first_reset_ns = 0.0;
    int          torn_index = -1;
    int          header_core_resets = 0;
    bit          old_record = 0;
    bit          zero_fill = 0;
    bit          run_seen_header = 0;
    int          readout_resets_seen = 0;
    bit          rd_acted = 0;
    bit          presented_valid = 0;
    logic [63:0] presented_data = '0;
    logic        presented_last = 0;
    real         presented_ns = 0.0;
    int          presented_core_resets = 0;
    int          repeats_seen = 0;
    int          run_lost = 0;            // lost field of the run's last header
    int          lost_checks = 0;
    int          lost_counted = 0;
    int          zero_filled_records = 0;
    int          torn_records = 0;
    int          run_records = 0;         // records of the run received whole
    real         run_delivered_ns = -1.0; // first of them, or -1 if the core has not seen one
    bit          delivery_confirmed = 0;  // a header has shown that the core saw it
    int          abort_set_checks = 0;
    int          abort_clear_checks = 0;
    int          abort_free_checks = 0;

    // READY CONTROL STATE
    int  ready_mode = READY_ALWAYS;
    int  ready_stall_left = 0;
    int  stall_cycles = 0;
    bit  hold_armed = 0;
    bit  backlog_hold = 0;
    bit  burst_hold = 0;
    bit  header_hold = 0;
    bit  hold_active = 0;
    int  hold_run = 0;
    int  hold_position = 0;
    int  trickle_wait = 0;               // rd_clk cycles to the next single ready cycle

    // CORE START-UP STATE
    bit  core_acted = 0;
    int  since_release = 0;
    bit  startup_pending = 0;
    real startup_deadline = 0.0;
    int  input_stalled_cycles = 0;
    int  startup_alone = 0;              // core resets with the readout side running
    int  startup_timed = 0;
    int  startup_untimed = 0;

    // FAILURE
    task automatic fail(input string reason);
        $display("[%0.3f ns] run %0d segment %0d record %0d word %0d", $realtime, current_run, current_segment,
                 current_index, position);
        $display("BENCH FAIL %s", reason);
        $fatal(1, "%s", reason);
    endtask

    // CASE FILES
    task automatic count_lines(input string path, input int min_length, output int lines);
        int    fd;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0) fail({"cannot open ", path});
        lines = 0;
        while ($fgets(line, fd) > 0)
            if (line.len() >= min_length) lines++;
        $fclose(fd);
    endtask

    task automatic load_cases();
        string stimulus_path;
        string expected_path;
        string image_path;
        int    lines;
        int    index;
        int    seg;
        int    local_index;
        int    length;
        int    kinds [$];
        logic [63:0] command;
        logic [63:0] header;

        image_path = {case_dir, "/frames.hex"};
        stimulus_path = {case_dir, "/", test_name, ".stim.hex"};
        expected_path = {case_dir, "/", test_name, ".expect.hex"};

        count_lines(image_path, 32, lines);
        if (lines == 0 || lines % FRAME_BEATS != 0 || lines > IMAGE_DEPTH)
            fail($sformatf("frames.hex holds %0d lines, not whole images", lines));
        image_count = lines / FRAME_BEATS;
        $readmemh(image_path, images, 0, lines - 1);

        count_lines(stimulus_path, 16, command_count);
        if (command_count == 0 || command_count >= STIMULUS_DEPTH) fail("stimulus file empty or too long");
        for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
        $readmemh(stimulus_path, stimulus, 0, command_count - 1);

        count_lines(expected_path, 18, expected_count);
        if (expected_count >= EXPECT_DEPTH) fail("expected file too long");
        for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = {1'b1, 71'd0};
        if (expected_count > 0) $readmemh(expected_path, expected, 0, expected_count - 1);

        // Records and segments of the expected words
        index = 0;
        seg = 0;
        segment_first_record[0] = 0;
        record_count = 0;
        while (!expected[index][71]) begin
            if (expected[index][65]) begin
                segment_records[seg] = record_count - segment_first_record[seg];
                seg++;
                if (seg >= SEGMENT_MAX) fail("too many segments");
                segment_first_record[seg] = record_count;
                index++;
                continue;
            end
            header = expected[index][63:0];
            length = int'(header[59:52]);
            local_index = record_count - segment_first_record[seg];
            if (record_count >= RECORD_MAX) fail("too many records");
            if (header[63:60] != 4'd1 && header[63:60] != 4'd2)
                fail($sformatf("expected line %0d is not a header", index + 1));
            if (length < 2 || index + length > expected_count)
                fail($sformatf("expected record at line %0d has a bad length", index + 1));
            if (header[51:36] != 16'(local_index) || header[30] || header[15:0] != 16'd0)
                fail($sformatf("expected header at line %0d breaks the case format", index + 1));
            for (int k = 0; k < length; k++)
                if (expected[index + k][71:65] != 7'd0 || expected[index + k][64] != (k == length - 1))
                    fail($sformatf("expected line %0d has a bad last flag", index + k + 1));
            record_line[record_count] = index;
            record_length[record_count] = length;
            record_kind[record_count] = int'(header[63:60]);
            record_count++;
            index += length;
        end
        if (record_count > segment_first_record[seg]) begin
            segment_records[seg] = record_count - segment_first_record[seg];
            seg++;
        end
        segment_count = seg;

        // Segments of the stimulus, checked against the records they give
        index = 0;
        seg = 0;
        segment_first_command[0] = 0;
        segment_frames[0] = 0;
        kinds.delete();
        forever begin
            if (index >= command_count) fail("stimulus has no end command");
            command = stimulus[index];
            case (command[63:60])
                4'd1: begin
                    if (int'(command[15:0]) >= image_count)
                        fail($sformatf("stimulus line %0d names a missing image", index + 1));
                    segment_frames[seg]++;
                    kinds.push_back(1);
                end
                4'd2: if (command[31] && command[23:16] == 8'h3F) kinds.push_back(2);
                4'd3: ;
                4'd5, 4'd0: begin
                    if (command[63:60] == 4'd5 || index > segment_first_command[seg]) begin
                        if (seg >= segment_count)
                            fail("stimulus has more segments than the expected words");
                        if (kinds.size() != segment_records[seg])
                            fail($sformatf("segment %0d: %0d records in the stimulus, %0d expected",
                                           seg, kinds.size(), segment_records[seg]));
                        foreach (kinds[k])
                            if (kinds[k] != record_kind[segment_first_record[seg] + k])
                                fail($sformatf("segment %0d: record %0d has the wrong kind", seg, k));
                        seg++;
                        kinds.delete();
                        if (seg < SEGMENT_MAX) begin
                            segment_first_command[seg] = index + 1;
                            segment_frames[seg] = 0;
                        end
                    end
                end
                default: fail($sformatf("stimulus line %0d has an unknown command", index + 1));
            endcase
            if (command[63:60] == 4'd0) break;
            index++;
        end
        if (seg != segment_count)
            fail($sformatf("%0d stimulus segments, %0d expected segments", seg, segment_count));
        if (segment_count == 0) fail("case has no segment");
    endtask

    // CLOCKS
    initial begin : core_clock
        real next_ns;
        clk = 0;
        wait (setup_done);
        next_ns = 1.0 + draw_range(RNG_CLOCK, 0, 4000) / 1000.0;
        forever begin
            #(next_ns - $realtime);
            clk = ~clk;
            next_ns = next_ns + clk_period / 2.0;
        end
    end

    // The synchronizers see many phase relations because rd_clk starts at a seeded phase and
    // wanders slowly within 0.25 % of its period. A random skew on single synchronizer bits
    // cannot be applied from the ports, so the phase sweep stands in for it.
    initial begin : readout_clock
        real next_ns;
        real period;
        real drift;
        int  cycles;
        rd_clk = 0;
        wait (setup_done);
        next_ns = 1.0 + draw_range(RNG_CLOCK, 0, 15999) / 1000.0;
        period = RD_PERIOD * (1.0 + (draw_range(RNG_CLOCK, 0, 2000) - 1000) * 2.0e-6);
        drift = RD_PERIOD * (draw_range(RNG_CLOCK, 1, 20) * 1.0e-6);
        cycles = 0;
        rd_next_edge_ns = next_ns;
        forever begin
            #(next_ns - $realtime);
            rd_clk = 1;
            rd_edge_ns = $realtime;
            next_ns = next_ns + period / 2.0;
            #(next_ns - $realtime);
            rd_clk = 0;
            next_ns = next_ns + period / 2.0;
            rd_next_edge_ns = next_ns;
            cycles++;
            if (cycles % 64 == 0) begin
                period = period + drift;
                if (period > RD_PERIOD * 1.0025 || period < RD_PERIOD * 0.9975) drift = -drift;
            end
        end
    end

    // CORE DOMAIN MONITOR
    always @(posedge clk) begin
        clk_count = clk_count + 1;
        clk_edge_ns = $realtime;
        beat_taken <= frame_valid && frame_ready;

        // The first clk edge of the first reset is not judged. From a random start the synchronized
        // reset can be low from time zero without a falling edge, and a zero-delay flop behind it
        // then clears only at that edge.
        if (!rst_n) begin
            if (core_acted && frame_ready !== 1'b0) fail("frame_ready high during a core reset");
            core_acted = 1;
            since_release = 0;
        end else if (core_acted) begin
            if (since_release < 1000000) since_release = since_release + 1;
            if ($isunknown(frame_ready)) fail("frame_ready unknown after reset");
            if (since_release <= CLEAR_CYCLES && frame_ready)
                fail($sformatf("frame_ready high %0d cycles after a core reset, within the clearing",
                               since_release));
            if (since_release > CLEAR_CYCLES + 64 && frame_valid && !frame_ready) input_stalled_cycles++;
            if (startup_pending) begin
                if (frame_ready || !frame_valid) startup_pending = 0;
                else if ($realtime > startup_deadline)
                    fail("frame_ready still low after the start-up time of a reset");
            end
        end
    end

    // CORE START-UP EDGE
    function automatic bit readout_reset_between(input real from_ns, input real to_ns);
        for (int i = 0; i < readout_resets; i++)
            if (readout_assert_ns[i] <= to_ns && (readout_release_ns[i] < 0.0 || readout_release_ns[i] >= from_ns))
                return 1;
        return 0;
    endfunction

    // The rise is timed only at a core reset during which the readout side kept running and
    // frame_valid stayed high, and it is judged as the first clk edge at which a beat can be
    // taken. A release that coincides with a clk edge is a race in a zero-delay simulation, so
    // it is left untimed.
    initial begin : startup_timer
        int  index;
        int  edges;
        int  ready_edge;
        real since_edge;
        real to_edge;
        bit  ready_seen;
        bit  held;
        bit  cut;

        wait (setup_done);
        forever begin
            @(posedge rst_n);
            index = core_resets - 1;
            if (index < 0 || core_release_ns[index] != $realtime) continue;
            since_edge = $realtime - clk_edge_ns;
            to_edge = clk_edge_ns + clk_period - $realtime;
            edges = 0;
            ready_edge = 0;
            ready_seen = frame_ready === 1'b1;
            held = 1;
            cut = 0;
            while (ready_edge == 0 && edges <= READY_EDGE) begin
                @(posedge clk or negedge rst_n);
                if (!rst_n) begin
                    cut = 1;
                    break;
                end
                edges++;
                if (frame_valid !== 1'b1) held = 0;
                if (ready_seen) ready_edge = edges;
                #(0.3);
                ready_seen = frame_ready === 1'b1;
            end

            if (cut || readout_reset_between(core_assert_ns[index], $realtime)) continue;
            startup_alone++;
            if (!held || since_edge < 0.05 || to_edge < 0.05) begin
                startup_untimed++;
                continue;
            end
            startup_timed++;
            if (trace)
                $display("[%0.3f] frame_ready high at clk edge %0d after the release at %0.3f ns", $realtime,
                         ready_edge, core_release_ns[index]);
            if (ready_edge == 0)
                fail($sformatf("frame_ready still low at clk edge %0d after a core reset", edges));
            if (!(ready_edge == READY_EDGE || (ready_edge == READY_EDGE + 1 && to_edge < SETUP_WINDOW)))
                fail($sformatf("frame_ready high at clk edge %0d after a core reset released %0.3f ns before an edge, not at %0d",
                               ready_edge, to_edge, READY_EDGE));
        end
    end

    // WATCHDOG
    initial begin : watchdog
        int seen;
        int idle;
        wait (setup_done);
        seen = 0;
        idle = 0;
        forever begin
            @(posedge clk);
            if (beats_taken + words_taken + core_resets + readout_resets + ready_stall_left != seen) begin
                seen = beats_taken + words_taken + core_resets + readout_resets + ready_stall_left;
                idle = 0;
            end else begin
                idle++;
                if (idle > WATCHDOG_CYCLES)
                    fail($sformatf("no progress for %0d clk cycles", WATCHDOG_CYCLES));
            end
        end
    end

    initial begin : time_limit
        wait (time_limit_ns > 0.0);
        #(time_limit_ns);
        fail($sformatf("run exceeded its time limit of %0.0f ns", time_limit_ns));
    end

    // RESETS
    task automatic avoid_rd_edge();
        if ($realtime - rd_edge_ns < 0.3 || rd_next_edge_ns - $realtime < 0.3) #(0.7);
    endtask

    task automatic core_reset_now(input int next_segment);
        int index;
        index = core_resets;
        if (index >= RESET_MAX) fail("too many core resets");
        rst_n = 0;
        reset_change_ns = $realtime;
        if (trace) $display("[%0.3f] core reset, next segment %0d", $realtime, next_segment);
        core_assert_ns[index] = $realtime;
        core_release_ns[index] = -1.0;
        run_segment[index] = next_segment;
        core_resets = index + 1;
        startup_pending = 0;
        start_segment = next_segment;
        start_run = index;
        driver_go = driver_go + 1;
    endtask

    task automatic core_release_now();
        real later;
        rst_n = 1;
        reset_change_ns = $realtime;
        core_release_ns[core_resets - 1] = $realtime;
        later = $realtime;
        if (!rd_rst_n) later = later + 1.0e6;
        else if (readout_resets > 0 && readout_release_ns[readout_resets - 1] > later) later = readout_release_ns[readout_resets - 1];
        startup_deadline = later + STARTUP_CLK * clk_period + STARTUP_RD * RD_PERIOD;
        startup_pending = 1;
    endtask

    task automatic readout_reset_now();
        if (readout_resets >= RESET_MAX) fail("too many readout resets");
        rd_rst_n = 0;
        reset_change_ns = $realtime;
        if (trace) $display("[%0.3f] readout reset, record %0d word %0d in record %0b", $realtime, current_index, position, in_record);
        readout_assert_ns[readout_resets] = $realtime;
        readout_release_ns[readout_resets] = -1.0;
        readout_resets = readout_resets + 1;
    endtask

    task automatic readout_release_now();
        rd_rst_n = 1;
        reset_change_ns = $realtime;
        readout_release_ns[readout_resets - 1] = $realtime;
        if (startup_pending)
            startup_deadline = $realtime + STARTUP_CLK * clk_period + STARTUP_RD * RD_PERIOD;
    endtask

    // Core reset from the next clk edge, held for a number of clk cycles
    task automatic core_reset(input int cycles, input int next_segment);
        @(posedge clk);
        #(RESET_DELAY);
        core_reset_now(next_segment);
        repeat (cycles) @(posedge clk);
        #(RESET_DELAY);
        core_release_now();
    endtask

    // Readout reset from now, held for a number of rd_clk cycles
    task automatic readout_reset(input int cycles);
        avoid_rd_edge();
        readout_reset_now();
        repeat (cycles) @(posedge rd_clk);
        #(RESET_DELAY);
        readout_release_now();
    endtask

    // Both resets from now, each released by its own agent after its own cycles
    int  core_hold_cycles = 0;
    bit  core_hold = 0;
    int  readout_hold_cycles = 0;
    bit  readout_hold = 0;

    initial begin : core_release_agent
        forever begin
            wait (core_hold);
            repeat (core_hold_cycles) @(posedge clk);
            #(RESET_DELAY);
            core_release_now();
            core_hold = 0;
        end
    end

    initial begin : readout_release_agent
        forever begin
            wait (readout_hold);
            repeat (readout_hold_cycles) @(posedge rd_clk);
            #(RESET_DELAY);
            readout_release_now();
            readout_hold = 0;
        end
    end

    task automatic both_resets(input int core_cycles, input int readout_cycles, input int next_segment);
        avoid_rd_edge();
        core_reset_now(next_segment);
        readout_reset_now();
        core_hold_cycles = core_cycles;
        readout_hold_cycles = readout_cycles;
        core_hold = 1;
        readout_hold = 1;
        wait (!core_hold && !readout_hold);
    endtask

    // INPUT DRIVER
    initial begin : driver
        int          seen_go;
        bit          have_beat;
        bit          beat_is_frame;
        bit          frame_open;
        bit          flag_low;
        bit          flag_early;
        bit          this_follows;
        bit          ready_before;
        int          pause_left;
        int          gap_left;
        int          image;
        int          frame_sequence;
        int          last_code;
        int          command_index;
        int          sequence_counter;
        int          key;
        logic [63:0] command;
        logic [127:0] beat_data;
        bit          beat_last;

        frame_valid = 0;
        frame_data = '0;
        frame_last = 0;
        frame_config = 0;
        wait (setup_done);
        seen_go = 0;
        have_beat = 0;
        beat_is_frame = 0;
        frame_open = 0;
        pause_left = 0;
        gap_left = 0;
        last_code = 0;
        command_index = 0;
        image = 0;
        frame_sequence = 0;
        sequence_counter = 0;
        this_follows = 0;
        flag_low = 0;
        flag_early = 0;
        beat_data = '0;
        beat_last = 0;

        forever begin
            @(posedge clk);
            #(INPUT_DELAY);

            // Handshake of this edge
            if (frame_valid && beat_taken) begin
                beats_taken++;
                last_accept_cycle = clk_count;
                last_accept_ns = clk_edge_ns;
                have_beat = 0;
                if (beat_is_frame) begin
                    if (driver_beat == 0) begin
                        key = driver_run * 4096 + driver_frame;
                        start_cycle[key] = clk_count;
                        follows_frame[key] = this_follows;
                    end
                    if (driver_beat == FRAME_BEATS - 1) begin
                        frame_open = 0;
                        frame_end_ns[driver_run * 65536 + frame_sequence] = clk_edge_ns;
                        frames_ended++;
                    end
                end
            end

            // Segment start, which also drops a packet cut by a core reset
            if (driver_go != seen_go) begin
                seen_go = driver_go;
                driver_segment = start_segment;
                driver_run = start_run;
                command_index = segment_first_command[driver_segment];
                driver_idle = 0;
                driver_frames = 0;
                frames_ended = 0;
                driver_frame = -1;
                driver_beat = -1;
                have_beat = 0;
                frame_open = 0;
                pause_left = 0;
                gap_left = 0;
                last_code = 0;
                frame_sequence = 0;
                sequence_counter = 0;
            end

            // Next beat
            while (!have_beat && pause_left == 0 && !driver_idle) begin
                if (frame_open) begin
                    driver_beat++;
                    have_beat = 1;
                end else begin
                    command = stimulus[command_index];
                    command_index++;
                    case (command[63:60])
                        4'd1: begin
                            image = int'(command[15:0]);
                            flag_low = command[16];
                            flag_early = command[17];
                            this_follows = (last_code == 1);
                            frame_sequence = sequence_counter;
                            sequence_counter++;
                            driver_frame = driver_frames;
                            driver_frames++;
                            driver_beat = 0;
                            beat_is_frame = 1;
                            frame_open = 1;
                            have_beat = 1;
                        end
                        4'd2: begin
                            beat_is_frame = 0;
                            beat_data = {draw(RNG_DRIVER), draw(RNG_DRIVER), draw(RNG_DRIVER), command[31:0]};
                            beat_last = command[32];
                            if (command[31] && command[23:16] == 8'h3F) sequence_counter++;
                            have_beat = 1;
                        end
                        4'd3: pause_left = command[31:0];
                        default: driver_idle = 1;
                    endcase
                    last_code = int'(command[63:60]);
                end
                if (have_beat && gap_percent > 0 && chance(RNG_DRIVER, gap_percent))
                    gap_left = draw_range(RNG_DRIVER, 1, 8);
            end

            // Drive
            ready_before = frame_ready;
            if (pause_left > 0 || gap_left > 0 || !have_beat) begin
                if (pause_left > 0) pause_left--;
                else if (gap_left > 0) gap_left--;
                frame_valid = 0;
                frame_data = {draw(RNG_DRIVER), draw(RNG_DRIVER), draw(RNG_DRIVER), draw(RNG_DRIVER)};
                frame_last = draw(RNG_DRIVER) % 2 == 1;
                frame_config = draw(RNG_DRIVER) % 2 == 1;
            end else if (beat_is_frame) begin
                frame_valid = 1;
                frame_data = images[image * FRAME_BEATS + driver_beat];
                frame_last = (driver_beat == FRAME_BEATS - 1 && !flag_low) || (driver_beat == 511 && flag_early);
                frame_config = 0;
            end else begin
                frame_valid = 1;
                frame_data = beat_data;
                frame_last = beat_last;
                frame_config = 1;
            end

            // Outputs come from flip-flops, so input changes must not reach them.
            #(0.5);
            if (core_acted && reset_change_ns < clk_edge_ns && frame_ready !== ready_before)
                fail("frame_ready changed between clock edges");
        end
    end

    // RESULT CHECKER
    function automatic bit run_done(input int run);
        int seg;
        seg = run_segment[run];
        if (!(driver_idle && driver_run == run)) return 0;
        if (segment_records[seg] == 0) return 1;
        return current_run == run && accounted >= segment_records[seg] && !in_record;
    endfunction

    task automatic readout_reset_seen(input int index);
        if (in_record) begin
            torn_index = current_index;
            in_record = 0;
            torn_records++;
        end
        presented_valid = 0;
        if (index == 0) return;
        if (resets_since_header == 0) first_reset_ns = readout_assert_ns[index];
        resets_since_header++;
    endtask

    task automatic take_header();
        logic [63:0] header;
        logic [63:0] want;
        logic [63:0] mask;
        int  latest;
        int  run;
        int  seg;
        int  number;
        int  global_index;
        int  resets;
        int  lost;
        int  lost_step;
        int  lost_min;
        int  lost_extra;
        int  run_resets;
        int  missed;
        int  abort_want;
        bit  just_taken;
        bit  old;
        bit  switched;
        bit  repeat_flag;

        header = presented_data;
        latest = presented_core_resets - 1;
        if (latest < 0) fail("result word before the first reset");

        // A header seen before the clearing after a core reset has ended can only come
        // from the run that the reset cut, because no input is taken during the clearing.
        if (core_release_ns[latest] >= 0.0 &&
            presented_ns >= core_release_ns[latest] + CLEAR_CYCLES * clk_period) begin
            run = latest;
            old = 0;
        end else begin
            run = latest - 1;
            old = 1;
            if (run < 0) fail("result record before any input was taken");
        end
        seg = run_segment[run];

        switched = 0;
        if (run != current_run) begin
            current_run = run;
            current_segment = seg;
            next_index = 0;
            accounted = 0;
            last_complete = -1;
            torn_index = -1;
            run_seen_header = 0;
            run_lost = 0;
            run_records = 0;
            run_delivered_ns = -1.0;
            delivery_confirmed = 0;
            switched = 1;
        end

        number = int'(header[51:36]);
        if (number >= segment_records[seg])
            fail($sformatf("unexpected record %h (sequence %0d, segment %0d has %0d records)",
                           header, number, seg, segment_records[seg]));
        global_index = segment_first_record[seg] + number;
        want = expected[record_line[global_index]][63:0];
        mask = '1;
        mask[31] = 1'b0;
        mask[15:0] = '0;
        resets = resets_since_header;
        repeat_flag = header[30];
        lost = int'(header[15:0]);

        if (resets == 0) begin
            if (number != next_index)
                fail($sformatf("record %h out of order, expected sequence %0d", header, next_index));
        end else begin
            // Header after a readout reset
            mask[30] = 1'b0;
            if (record_kind[global_index] == 1 && repeat_flag) fail("repeat flag on a frame record");
            // Records from accounted on were neither received whole nor counted as lost yet.
            if (number < accounted) begin
                if (!(number == last_complete && number == accounted - 1 && record_kind[global_index] == 2 && repeat_flag))
                    fail($sformatf("record %h out of order after a readout reset", header));
                if (resets == 1 && torn_index != number && first_reset_ns - last_complete_ns > LOSS_WINDOW)
                    fail("dump sent again although it was taken well before the readout reset");
            end else begin
                for (int l = accounted; l < number; l++)
                    if (record_kind[segment_first_record[seg] + l] == 2)
                        fail($sformatf("dump record %0d lost and not sent again", l));
                if (record_kind[global_index] == 2 && number == torn_index && !repeat_flag)
                    fail("dump record cut by a readout reset came again without the repeat flag");
            end
        end

        if ((header & mask) !== (want & mask))
            fail($sformatf("header %h, expected %h (mask %h)", header, want, mask));

        // Abort flag
        // A readout reset sets the flag again until a record of the run has been taken whole.
        // Either value is accepted when that record ended within LOSS_WINDOW before the reset,
        // because its count may not have reached the core, and the header then tells which.
        if (!run_seen_header)
            abort_want = 1;
        else if (resets == 0)
            abort_want = 0;
        else if (run_delivered_ns < 0.0)
            abort_want = 1;
        else if (!delivery_confirmed && first_reset_ns - run_delivered_ns <= LOSS_WINDOW)
            abort_want = -1;
        else
            abort_want = 0;

        case (abort_want)
            1: begin
                abort_set_checks++;
                if (!header[31] && !run_seen_header)
                    fail($sformatf("first header %h taken in run %0d has no abort flag", header, run));
                else if (!header[31])
                    fail($sformatf("header %h has no abort flag, although no record of run %0d was taken whole before the readout reset",
                                   header, run));
            end
            0: begin
                abort_clear_checks++;
                if (header[31])
                    fail($sformatf("abort flag in header %h, expected clear %s", header,
                                   resets == 0 ? "without a readout reset since the last header" :
                                   "once a record of the run was taken whole"));
                if (resets > 0) delivery_confirmed = 1;
            end
            default: begin
                abort_free_checks++;
                if (header[31]) run_delivered_ns = -1.0;
                else delivery_confirmed = 1;
            end
        endcase

        // Lost count against the run's last header
        // The first header of a run is judged against a count of 0, with every readout reset
        // released after the run's core reset was asserted.
        if (switched) begin
            run_resets = 0;
            for (int i = 0; i < readout_resets_seen; i++)
                if (readout_release_ns[i] < 0.0 || readout_release_ns[i] > core_assert_ns[run]) run_resets++;
        end else begin
            run_resets = resets;
        end

        // Every missed record counts once, and a repeat at least once. A dump can be counted
        // again at each later reset, and a frame completed just before the first reset can be
        // counted although it was received.
        missed = (number > accounted) ? number - accounted : 0;
        just_taken = run_resets > 0 && last_complete >= 0 && last_complete == accounted - 1 &&
                     record_kind[segment_first_record[seg] + last_complete] == 1 &&
                     first_reset_ns - last_complete_ns <= LOSS_WINDOW;
        lost_min = missed + (repeat_flag ? 1 : 0);
        lost_extra = (repeat_flag ? run_resets - 1 : 0) + (just_taken ? 1 : 0);
        lost_step = (lost - run_lost + 65536) % 65536;
        lost_checks++;
        if (lost_step < lost_min || lost_step > lost_min + lost_extra)
            fail($sformatf("lost count %0d in header %h after %0d, so %0d records lost, expected %0d to %0d",
                           lost, header, run_lost, lost_step, lost_min, lost_min + lost_extra));
        lost_counted += lost_step;
        run_lost = lost;

        if (presented_last !== 1'b0) fail("result_last high on a header");

        if (trace)
            $display("[%0.3f] header %h run %0d local %0d after %0d readout resets, abort %s", $realtime, header, run,
                     number, resets, abort_want > 0 ? "set" : abort_want == 0 ? "clear" : "free");
        if (repeat_flag) repeats_seen++;
        in_record = 1;
        current_index = number;
        current_record = global_index;
        position = 1;
        if (number + 1 > next_index) next_index = number + 1;
        if (number > accounted) accounted = number;
        resets_since_header = 0;
        torn_index = -1;
        header_core_resets = presented_core_resets;
        old_record = old;
        zero_fill = 0;
        if (!run_seen_header) run_first_header_ns = presented_ns;
        run_seen_header = 1;
        header_serial++;
    endtask

    task automatic take_body();
        logic [71:0] want;
        bit zero_ok;
        want = expected[record_line[current_record] + position];
        zero_ok = old_record || presented_core_resets > header_core_resets;
        if (presented_last !== want[64])
            fail($sformatf("result_last %0b on word %0d of a %0d-word record", presented_last, position,
                           record_length[current_record]));

        // After a core reset the rest of the record may be filled with zeros, never mixed.
        if (presented_data !== want[63:0]) begin
            if (!zero_ok)
                fail($sformatf("word %0d is %h, expected %h", position, presented_data, want[63:0]));
            if (presented_data !== 64'd0)
                fail($sformatf("word %0d after a core reset is %h, neither %h nor zero", position,
                               presented_data, want[63:0]));
            if (!zero_fill) begin
                zero_filled_records++;
                if (trace) $display("[%0.3f] zero fill from word %0d", $realtime, position);
            end
            zero_fill = 1;
        end else if (zero_fill && presented_data !== 64'd0) begin
            fail($sformatf("word %0d is %h after zero fill had begun", position, presented_data));
        end

        position++;
        if (presented_last) begin
            in_record = 0;
            last_complete = current_index;
            last_complete_ns = $realtime;
            if (current_index + 1 > accounted) accounted = current_index + 1;
            complete_serial++;
            if (!zero_ok) run_records++;
            if (!zero_ok && run_delivered_ns < 0.0) run_delivered_ns = $realtime;
            if (trace) $display("[%0.3f] record %0d complete", $realtime, current_index);
            if (!zero_ok) record_end_ns[current_run * 65536 + current_index] = $realtime;
        end
    endtask

    always @(posedge rd_clk) begin : result_check
        while (readout_resets_seen < readout_resets) begin
            readout_reset_seen(readout_resets_seen);
            readout_resets_seen++;
        end

        // The first rd_clk edge of the first readout reset is not judged, as on the core side.
        if (!rd_rst_n) begin
            if (rd_acted && result_valid !== 1'b0) fail("result_valid high during a readout reset");
            rd_acted = 1;
            presented_valid = 0;
        end else if (rd_acted) begin
            if ($isunknown(result_valid)) fail("result_valid unknown after reset");
            if (presented_valid && (result_valid !== 1'b1 || result_data !== presented_data || result_last !== presented_last))
                fail("result word changed or withdrawn before it was taken");
            if (result_valid) begin
                if ($isunknown(result_data) || $isunknown(result_last)) fail("result word unknown");
                if (!presented_valid) begin
                    presented_valid = 1;
                    presented_data = result_data;
                    presented_last = result_last;
                    presented_ns = $realtime;
                    presented_core_resets = core_resets;
                end
                if (result_ready) begin
                    words_taken++;
                    if (!in_record) take_header();
                    else take_body();
                    presented_valid = 0;
                end
            end
        end
    end

    always @(negedge rd_clk)
        if (rd_acted && !rd_rst_n && result_valid !== 1'b0)
            fail("result_valid high during a readout reset");

    // RESULT READY
    task automatic stall_at_boundary(inout bit first_done);
        int  width;
        bit  ring_end;
        bit  record_end;
        if (current_record < 0 || record_kind[current_record] != 1) return;
        width = (record_length[current_record] - 1) / RINGS;
        record_end = !in_record && position == record_length[current_record];
        ring_end = in_record && position > 1 && (position - 1) % width == 0;
        if (!(ring_end || record_end)) return;
        if (!first_done) begin
            first_done = 1;
            ready_stall_left = 3000;
        end else if (record_end && chance(RNG_READY, 30)) begin
            ready_stall_left = draw_range(RNG_READY, 500, 2500);
        end else if (ring_end && chance(RNG_READY, 5)) begin
            ready_stall_left = draw_range(RNG_READY, 100, 1500);
        end
    endtask

    initial begin : ready_control
        int          seen_words;
        bit          ready_next;
        bit          first_stall_done;
        logic        valid_before;
        logic        last_before;
        logic [63:0] data_before;

        result_ready = 0;
        wait (setup_done);
        seen_words = 0;
        first_stall_done = 0;
        forever begin
            @(posedge rd_clk);
            #(INPUT_DELAY);

            // Hold for a core reset at a chosen word
            if (hold_armed && !hold_active &&
                ((current_run == hold_run && in_record && current_index == 0 && position >= hold_position) ||
                 (hold_position == 0 && current_run != hold_run && !in_record)))
                hold_active = 1;

            if (words_taken != seen_words) begin
                seen_words = words_taken;
                if (ready_mode == READY_STALLS && ready_stall_left == 0) stall_at_boundary(first_stall_done);
            end

            if ((hold_armed && hold_active) || backlog_hold || burst_hold || header_hold) begin
                ready_next = 0;
            end else if (ready_stall_left > 0) begin
                ready_stall_left--;
                stall_cycles++;
                ready_next = 0;
            end else begin
                case (ready_mode)
                    READY_RANDOM: begin
                        if (draw(RNG_READY) % 3000 == 0) begin
                            ready_stall_left = draw_range(RNG_READY, 100, 1500);
                            ready_next = 0;
                        end else begin
                            ready_next = chance(RNG_READY, ready_pct);
                        end
                    end
                    READY_STALLS: begin
                        if (chance(RNG_READY, 3)) begin
                            ready_stall_left = draw_range(RNG_READY, 1, 16);
                            ready_next = 0;
                        end else begin
                            ready_next = 1;
                        end
                    end
                    // One word at a time with long gaps, so every buffer before the
                    // result FIFO fills and drains a word at a time.
                    READY_TRICKLE: begin
                        if (trickle_wait > 0) begin
                            trickle_wait--;
                            ready_next = 0;
                        end else begin
                            trickle_wait = draw_range(RNG_READY, 20, 200);
                            ready_next = 1;
                        end
                    end
                    default: ready_next = 1;
                endcase
            end

            valid_before = result_valid;
            data_before = result_data;
            last_before = result_last;
            result_ready = ready_next;
            #(0.5);
            if (rd_acted && rd_rst_n && reset_change_ns < rd_edge_ns &&
                (result_valid !== valid_before || result_data !== data_before || result_last !== last_before))
                fail("result outputs changed between clock edges");
        end
    end

    // CONTROLLER TASKS
    task automatic rd_poll();
        @(posedge rd_clk);
        #(POLL_DELAY);
    endtask

    task automatic clk_poll();
        @(posedge clk);
        #(POLL_DELAY);
    endtask

    task automatic wait_run_done(input int run);
        while (!run_done(run)) rd_poll();
    endtask

    // A run whose records may have been lost ends once its stimulus is sent and the port is quiet.
    task automatic wait_run_quiet(input int run);
        int quiet;
        quiet = 0;
        while (!run_done(run) && quiet < QUIET_RD_CYCLES) begin
            rd_poll();
            if (driver_idle && driver_run == run && !result_valid && !in_record) quiet++;
            else quiet = 0;
        end
    endtask

    task automatic run_segments_clean();
        for (int s = 0; s < segment_count; s++) begin
            if (s > 0) core_reset(draw_range(RNG_RESET, 2, 6), s);
            wait_run_done(core_resets - 1);
        end
    endtask

    // FIGURES
    task automatic report_figures(input int min_intervals);
        real sum_cycles;
        real frame_cycles;
        real gather_cycles;
        real gather_rate;
        int  intervals;
        int  gathers;
        int  ordinal;

        sum_cycles = 0.0;
        intervals = 0;
        foreach (start_cycle[key]) begin
            ordinal = key % 4096;
            // The first four frames after a reset land in idle engines, so they are left out.
            if (ordinal >= 4 && follows_frame[key] && start_cycle.exists(key - 1)) begin
                sum_cycles += start_cycle[key] - start_cycle[key - 1];
                intervals++;
            end
        end
        if (intervals < min_intervals || intervals == 0)
            fail($sformatf("only %0d back-to-back frame intervals to measure", intervals));
        frame_cycles = sum_cycles / intervals;

        gather_cycles = 0.0;
        gathers = 0;
        foreach (frame_end_ns[key])
            if (record_end_ns.exists(key)) begin
                gather_cycles += (record_end_ns[key] - frame_end_ns[key]) / clk_period;
                gathers++;
            end
        if (gathers == 0) fail("no frame record to measure the gather rate");
        gather_rate = GATHER_SAMPLES / (gather_cycles / gathers);

        $display("frame intervals %0d, frames timed %0d", intervals, gathers);
        $display("FIGURE frame_cycles %0.1f", frame_cycles);
        $display("FIGURE gather_rate %0.3f", gather_rate);
        if (frame_cycles > FRAME_CYCLES_LIMIT)
            fail($sformatf("frame_cycles %0.1f over %0d", frame_cycles, FRAME_CYCLES_LIMIT));
        if (gather_rate < MIN_GATHER_RATE)
            fail($sformatf("gather_rate %0.3f under %0.1f", gather_rate, MIN_GATHER_RATE));
    endtask

    // COORDINATE TO SAMPLE LATENCY
    // The probes sit inside the engines, where the bench proper may not look, so they are compiled
    // only into the RTL build of the latency check. Every other build has none and measures nothing.
    task automatic report_latency();
        string failure;
        failure = ace_latency::report();
        if (failure != "") fail(failure);
    endtask

    // GATHER TIME AGAINST THE CYCLE MODEL
    // The case gives the arbiter's cycles of every frame from the gather cycle model. The rest
    // of the way from a frame's last beat to the last word of its record has a fixed latency,
    // so measured minus model cycles must agree over the frames. The spread allows for the
    // rd_clk edge that the last word waits for.
    localparam real GATHER_SPREAD = 4.0;

    task automatic check_gather_cycles();
        string path;
        int    fd;
        int    cycles;
        int    frame;
        int    key;
        real   offset;
        real   low;
        real   high;

        path = {case_dir, "/", test_name, ".gather.txt"};
        fd = $fopen(path, "r");
        if (fd == 0) fail({"cannot open ", path});
        frame = 0;
        low = 1.0e9;
        high = -1.0e9;
        for (int r = 0; r < segment_records[0]; r++) begin
            if (record_kind[r] != 1) continue;
            if ($fscanf(fd, "%d", cycles) != 1) fail($sformatf("%s has no line for frame %0d", path, frame));
            key = r;
            if (!frame_end_ns.exists(key) || !record_end_ns.exists(key))
                fail($sformatf("frame record %0d was not timed", r));
            offset = (record_end_ns[key] - frame_end_ns[key]) / clk_period - cycles;
            if (offset < low) low = offset;
            if (offset > high) high = offset;
            frame++;
        end
        if ($fscanf(fd, "%d", cycles) == 1) fail($sformatf("%s has more lines than the %0d frames", path, frame));
        $fclose(fd);
        if (frame < 2) fail("fewer than two frames to time against the cycle model");
        $display("gather against the cycle model: %0d frames, %0.1f to %0.1f cycles over the model", frame, low, high);
        if (high - low > GATHER_SPREAD)
            fail($sformatf("gather time over the cycle model spreads by %0.1f cycles, more than %0.1f",
                           high - low, GATHER_SPREAD));
    endtask

    // READOUT RESETS ON DUMP RECORDS
    // Every word position 0 to 49 of a dump record gets a readout reset at its minimum length
    // and one of a longer length. Position p means that word p was the last one taken.
    int  dump_schedule_done = 0;
    bit  segments_finished = 0;

    task automatic dump_reset_schedule();
        int positions [100];
        int lengths [100];
        int item;
        int swap;
        int other;
        int serial_seen;
        int target;
        int p;

        for (int i = 0; i < 100; i++) begin
            positions[i] = i % 50;
            if (i < 50) lengths[i] = 2;
            else if (i % 10 == 0) lengths[i] = draw_range(RNG_RESET, 150, 300);
            else lengths[i] = draw_range(RNG_RESET, 3, 30);
        end
        for (int i = 99; i > 0; i--) begin
            other = draw_range(RNG_RESET, 0, i);
            swap = positions[i];
            positions[i] = positions[other];
            positions[other] = swap;
            swap = lengths[i];
            lengths[i] = lengths[other];
            lengths[other] = swap;
        end

        item = 0;
        serial_seen = header_serial;
        while (item < 100 && !segments_finished) begin
            rd_poll();
            if (header_serial == serial_seen) continue;
            serial_seen = header_serial;
            if (!(in_record && record_kind[current_record] == 2)) continue;
            target = serial_seen;
            p = positions[item];
            while (header_serial == target && position < p + 1 && in_record) rd_poll();
            if (header_serial == target && position == p + 1) begin
                #(draw_range(RNG_RESET, 0, 1100) / 100.0);
                readout_reset(lengths[item]);
                item++;
            end
            serial_seen = header_serial;
        end
        dump_schedule_done = item;
    endtask

    // CORE RESETS AT EVERY WORD OF A RECORD
    // Position p means that word p of the record was the last one taken before the reset.
    // Every dump segment runs twice, with result_ready high and with it held low around the
    // reset, so positions 0 to 49 are covered in both modes. Frame records cover positions 50
    // to their end, with result_ready high at even and held low at odd positions, and the
    // first two frame segments take positions 0 and 1. The remaining frame segments are left
    // out to keep the run short, and the last two segments belong to lost_header_test.
    task automatic core_reset_words_test();
        int  schedule_segment [$];
        int  schedule_position [$];
        bit  schedule_low [$];
        int  covered_high [];
        int  covered_low [];
        int  frame_length;
        int  longest;
        int  frame_index;
        int  dump_index;
        int  first;
        int  run;
        int  p;
        int  next;
        int  both;
        int  one;

        frame_length = 0;
        longest = 0;
        for (int r = 0; r < record_count; r++) begin
            if (record_kind[r] == 1) frame_length = record_length[r];
            if (record_length[r] > longest) longest = record_length[r];
        end
        if (frame_length == 0) fail("no frame record in the case");

        // With three order lanes a dump record is longer than a frame record.
        covered_high = new[longest];
        covered_low = new[longest];

        frame_index = 0;
        dump_index = 0;
        for (int s = 0; s < segment_count - 2; s++) begin
            if (segment_records[s] == 0) continue;
            first = segment_first_record[s];
            if (record_kind[first] == 1) begin
                p = frame_index % frame_length;
                if (frame_index < 2 || p >= 50) begin
                    schedule_segment.push_back(s);
                    schedule_position.push_back(p);
                    schedule_low.push_back(p % 2 == 1);
                end
                frame_index++;
            end else begin
                p = dump_index % record_length[first];
                for (int mode = 0; mode < 2; mode++) begin
                    schedule_segment.push_back(s);
                    schedule_position.push_back(p);
                    schedule_low.push_back(mode == 1);
                end
                dump_index++;
            end
        end
        if (schedule_segment.size() == 0) fail("no record to reset");

        if (schedule_segment[0] != 0) begin
            wait_run_done(0);
            core_reset(2, schedule_segment[0]);
        end

        for (int i = 0; i < schedule_segment.size(); i++) begin
            run = core_resets - 1;
            p = schedule_position[i];
            next = (i + 1 < schedule_segment.size()) ? schedule_segment[i + 1] : schedule_segment[i];
            if (!schedule_low[i]) begin
                while (!(current_run == run && current_index == 0 && position >= p + 1)) rd_poll();
                core_reset(2, next);
                covered_high[p]++;
            end else begin
                hold_run = run;
                hold_position = p;
                hold_active = 0;
                hold_armed = 1;
                while (!(hold_active && result_valid)) rd_poll();
                repeat (draw_range(RNG_RESET, 8, 40)) @(posedge rd_clk);
                core_reset(2, next);
                repeat (draw_range(RNG_RESET, 0, 16)) @(posedge rd_clk);
                #(INPUT_DELAY);
                hold_armed = 0;
                hold_active = 0;
                covered_low[p]++;
            end
        end

        // The last run goes through without a reset
        wait_run_done(core_resets - 1);

        both = 0;
        one = 0;
        for (int k = 0; k < longest; k++) begin
            if (covered_high[k] > 0 && covered_low[k] > 0) both++;
            else if (covered_high[k] > 0 || covered_low[k] > 0) one++;
        end
        $display("core resets at record words: %0d positions in both modes, %0d in one, of %0d",
                 both, one, longest);
        for (int k = 0; k < longest; k++)
            if ((k < 50 && (covered_high[k] == 0 || covered_low[k] == 0)) ||
                (covered_high[k] == 0 && covered_low[k] == 0))
                fail($sformatf("word position %0d of a record got no core reset in some mode", k));
        if (zero_filled_records == 0) fail("no record was completed with zeros after a core reset");
    endtask

    // ABORT FLAG ON A LOST FIRST HEADER
    // The case ends with a segment of six frames and one of two. Two readout resets cut frame
    // records of the first, and a core reset at word 4 of its record 5 starts the second. The
    // first header of the second is presented with result_ready low and lost to a readout reset,
    // so the header of record 1 must carry the abort flag and a lost count of 1.
    task automatic wait_record_word(input int run, input int index, input int word);
        while (!(current_run == run && in_record && current_index == index && position >= word + 1)) begin
            if (current_run == run && current_index > index)
                fail($sformatf("record %0d of run %0d was not received", index, run));
            rd_poll();
        end
    endtask

    task automatic lost_header_test();
        int first;
        int run;
        int filled;

        first = segment_count - 2;
        if (first < 0 || segment_frames[first] != 6 || segment_records[first] != 6 ||
            segment_frames[first + 1] != 2 || segment_records[first + 1] != 2)
            fail("the case does not end with segments of six and two frames");

        // Two cut frame records
        core_reset(2, first);
        run = core_resets - 1;
        wait_record_word(run, 2, 20);
        readout_reset(2);
        wait_record_word(run, 4, 20);
        readout_reset(2);

        // Core reset at word 4 of record 5
        wait_record_word(run, 5, 4);
        if (run_lost != 2) fail($sformatf("lost count %0d on record 5 after two cut records", run_lost));
        filled = zero_filled_records;
        core_reset(2, first + 1);
        while (in_record) rd_poll();
        if (zero_filled_records == filled) fail("record 5 was not completed with zeros after the core reset");

        // First header presented, not taken
        run = core_resets - 1;
        header_hold = 1;
        while (!presented_valid) rd_poll();
        if (presented_core_resets != core_resets || presented_data[63:60] != 4'd1 ||
            presented_data[51:36] != 16'd0 || !presented_data[31] || presented_data[15:0] != 16'd0)
            fail($sformatf("header %h presented after the core reset, expected record 0 with abort and lost 0",
                           presented_data));
        repeat (8) rd_poll();
        readout_reset(2);
        header_hold = 0;

        // Record 1 carries the abort flag
        wait_record_word(run, 1, 0);
        if (run_lost != 1) fail($sformatf("lost count %0d on record 1 after its record 0 was lost", run_lost));
        wait_run_done(run);
        $display("abort flag on record 1 after record 0 was lost, lost count %0d", run_lost);
    endtask

    // CORE RESETS IN MID TRAFFIC
    task automatic core_treatment(input int treatment, input int run, input int next_segment);
        int segment;
        int beat;
        int frame;
        int target;
        segment = run_segment[run];
        case (treatment)
            0: begin
                // during a load
                frame = segment_frames[segment] > 1 ? 1 : 0;
                beat = draw_range(RNG_RESET, 200, 800);
                while (!(driver_run == run && (driver_frame > frame || (driver_frame == frame && driver_beat >= beat)))) begin
                    if (run_done(run)) fail("core reset during a load not reached");
                    clk_poll();
                end
                core_reset(2, next_segment);
            end
            1: begin
                // during gathers
                frame = segment_frames[segment] > 1 ? 2 : 1;
                while (!(driver_run == run && frames_ended >= frame)) begin
                    if (run_done(run)) fail("core reset during a gather not reached");
                    clk_poll();
                end
                repeat (draw_range(RNG_RESET, 100, 900)) @(posedge clk);
                core_reset(5, next_segment);
            end
            2: begin
                // during frame record output
                target = draw_range(RNG_RESET, 10, 60);
                while (!(current_run == run && in_record && record_kind[current_record] == 1 && position >= target)) begin
                    if (run_done(run)) fail("core reset during frame output not reached");
                    rd_poll();
                end
                core_reset(2, next_segment);
            end
            default: begin
                // during dump output
                target = draw_range(RNG_RESET, 5, 45);
                while (!(current_run == run && in_record && record_kind[current_record] == 2 && position >= target)) begin
                    if (run_done(run)) fail("core reset during dump output not reached");
                    rd_poll();
                end
                core_reset(9, next_segment);
            end
        endcase
    endtask

    task automatic reset_core_test();
        int schedule [$];
        int treatments [$];
        int run;

        // Four treated runs over the segments, then every segment once without a reset
        for (int t = 0; t < 4; t++) begin
            schedule.push_back(t % segment_count);
            treatments.push_back(t);
        end
        for (int s = 0; s < segment_count; s++) begin
            schedule.push_back(s);
            treatments.push_back(-1);
        end
        if (schedule[0] != 0) fail("reset_core schedule must start with segment 0");

        for (int i = 0; i < schedule.size(); i++) begin
            run = core_resets - 1;
            if (treatments[i] >= 0) begin
                core_treatment(treatments[i], run, schedule[i + 1]);
            end else begin
                wait_run_done(run);
                if (i + 1 < schedule.size()) core_reset(draw_range(RNG_RESET, 2, 4), schedule[i + 1]);
            end
        end
    endtask

    // READOUT RESETS IN MID TRAFFIC
    int readout_treatments_done = 0;

    task automatic readout_treatments();
        int completes;
        bit hit;

        // during the load of the second frame
        while (!segments_finished && !(driver_frame > 1 || (driver_frame == 1 && driver_beat >= 400))) clk_poll();
        if (segments_finished) return;
        readout_reset(2);
        readout_treatments_done++;

        // during gathers
        while (!segments_finished && frames_ended < 4) clk_poll();
        if (segments_finished) return;
        repeat (300) @(posedge clk);
        readout_reset(6);
        readout_treatments_done++;

        // during frame record output, at word 30
        hit = 0;
        while (!segments_finished && !hit) begin
            rd_poll();
            hit = in_record && record_kind[current_record] == 1 && position == 30;
        end
        if (segments_finished) return;
        readout_reset(2);
        readout_treatments_done++;

        // during dump output, at word 20
        hit = 0;
        while (!segments_finished && !hit) begin
            rd_poll();
            hit = in_record && record_kind[current_record] == 2 && position == 20;
        end
        if (segments_finished) return;
        readout_reset(3);
        readout_treatments_done++;

        // during frame record output, 13 words before its end, long enough to back the frames up
        hit = 0;
        while (!segments_finished && !hit) begin
            rd_poll();
            hit = in_record && record_kind[current_record] == 1 && position == record_length[current_record] - 13;
        end
        if (segments_finished) return;
        readout_reset(40);
        readout_treatments_done++;

        // just after the last word of a frame record
        hit = 0;
        completes = complete_serial;
        while (!segments_finished && !hit) begin
            rd_poll();
            hit = complete_serial != completes && record_kind[current_record] == 1 && !in_record;
            completes = complete_serial;
        end
        if (segments_finished) return;
        readout_reset(2);
        readout_treatments_done++;
    endtask

    // MINIMUM RESETS
    // One dump segment is run again and again with a reset swept over successive clk cycles
    // around the moment its header crosses the result FIFO: the core reset alone, both
    // resets together, and the readout reset alone, each at its minimum length.
    localparam int SWEEP_BEFORE = 14;
    localparam int SWEEP_STEPS  = 20;

    int sweep_count = 0;

    task automatic reset_min_test();
        int  sweep_segment;
        int  run;
        int  reference;
        int  offset;
        int  trigger;

        wait_run_done(0);

        sweep_segment = 0;
        for (int s = segment_count - 1; s >= 0; s--)
            if (segment_frames[s] == 0 && segment_records[s] > 0) sweep_segment = s;

        // Reference run
        core_reset(2, sweep_segment);
        run = core_resets - 1;
        wait_run_done(run);
        reference = int'((run_first_header_ns - last_accept_ns) / clk_period);
        $display("reset sweep on segment %0d, header %0d clk cycles after the last beat", sweep_segment, reference);

        for (int kind = 0; kind < 3; kind++) begin
            core_reset(2, sweep_segment);
            for (int step = 0; step < SWEEP_STEPS; step++) begin
                run = core_resets - 1;
                offset = (reference > SWEEP_BEFORE ? reference - SWEEP_BEFORE : 0) + step;
                while (!(driver_idle && driver_run == run)) clk_poll();
                trigger = last_accept_cycle;
                while (clk_count < trigger + offset) @(posedge clk);
                #(RESET_DELAY);
                case (kind)
                    0: begin
                        core_reset_now(sweep_segment);
                        repeat (2) @(posedge clk);
                        #(RESET_DELAY);
                        core_release_now();
                    end
                    1: both_resets(2, 2, sweep_segment);
                    default: begin
                        readout_reset(2);
                        wait_run_quiet(run);
                        if (step + 1 < SWEEP_STEPS) core_reset(2, sweep_segment);
                    end
                endcase
                sweep_count++;
            end
            wait_run_quiet(core_resets - 1);
        end

        for (int s = 1; s < segment_count; s++) begin
            core_reset(2, s);
            wait_run_done(core_resets - 1);
        end
    endtask

    // BACKLOG AT FRAME_READY
    // result_ready is held low from the core reset that starts the segment until frame_ready
    // has held a beat back for BACKLOG_CYCLES cycles in a row after the first frame.
    task automatic backlog_segment(input int segment);
        int  run;
        int  held;
        int  longest;
        real hold_ns;

        backlog_hold = 1;
        core_reset(draw_range(RNG_RESET, 2, 6), segment);
        run = core_resets - 1;
        hold_ns = core_assert_ns[run];
        held = 0;
        longest = 0;
        while (longest < BACKLOG_CYCLES && !(driver_idle && driver_run == run)) begin
            clk_poll();
            if (frames_ended > 0 && frame_valid && !frame_ready) held++;
            else held = 0;
            if (held > longest) longest = held;
        end
        backlog_hold = 0;
        $display("backlog in segment %0d: frame_ready held a beat back for %0d clk cycles, result_ready low for %0.0f ns",
                 segment, longest, $realtime - hold_ns);
        if (longest < BACKLOG_CYCLES)
            fail($sformatf("frame_ready held the input back for only %0d cycles while result_ready was low", longest));

        wait_run_done(run);
        if (run_records != segment_records[segment])
            fail($sformatf("segment %0d: %0d records received whole, %0d sent", segment, run_records,
                           segment_records[segment]));
    endtask

    // BURST FROM A FULL RESULT FIFO
    // result_ready is held low until BURST_HOLD_CYCLES after the frame's last beat, by when the
    // record has backed up behind the FIFO. Run it with a slow core clock, so that no word written
    // after the release reaches the port within the burst.
    task automatic burst_test();
        int seen;
        int burst;

        while (frames_ended == 0) clk_poll();
        repeat (BURST_HOLD_CYCLES) @(posedge clk);

        // Release just after an rd_clk edge, so that the ready control sees it at the next one
        rd_poll();
        burst_hold = 0;
        do rd_poll(); while (result_ready !== 1'b1);
        seen = words_taken;
        burst = 0;
        forever begin
            rd_poll();
            if (words_taken == seen) break;
            seen = words_taken;
            burst++;
        end
        $display("result burst %0d words back to back, at least %0d expected", burst, BURST_MIN);
        if (burst < BURST_MIN)
            fail($sformatf("only %0d words back to back from a full result FIFO, expected at least %0d",
                           burst, BURST_MIN));

        wait_run_done(0);
    endtask

    // Readout resets run beside the segments in the dumps and reset_readout tests.
    bit side_start = 0;
    bit side_done = 0;

    initial begin : side_runner
        wait (side_start);
        if (test_name == "dumps") dump_reset_schedule();
        else readout_treatments();
        side_done = 1;
    end

    // MAIN
    initial begin : main
        int core_cycles;
        int readout_cycles;
        int frames_total;

        rst_n = 1;
        rd_rst_n = 1;
        scan_en = 0;
        scan_mode = 0;
        scan_in = '0;

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
        trace = $test$plusargs("trace");
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.695;
        // Even seeds of the random test take heavy backpressure unless told otherwise.
        if (!$value$plusargs("ready_pct=%d", ready_pct)) ready_pct = (seed % 2 == 0) ? 15 : 60;
        if (clk_period < 1.0 || clk_period > 100.0) fail("implausible period_ns");
        random_state[0] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        for (int i = 0; i < test_name.len(); i++)
            random_state[0] = (random_state[0] ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
        if (random_state[0] == 0) random_state[0] = 1;
        for (int i = 1; i < 4; i++) random_state[i] = random_state[0] ^ (64'(i) * 64'hD6E8_FEB8_6659_FD93);
        for (int i = 0; i < 4; i++) repeat (8) void'(draw(i));

        load_cases();
        frames_total = 0;
        for (int s = 0; s < segment_count; s++) frames_total += segment_frames[s];
        $display("test %s seed %0d: %0d segments, %0d records, %0d frames, clk %0.3f ns",
                 test_name, seed, segment_count, record_count, frames_total, clk_period);

        case (test_name)
            "random": begin
                ready_mode = READY_RANDOM;
                gap_percent = 8;
            end
            "stalls": ready_mode = READY_STALLS;
            "trickle": ready_mode = READY_TRICKLE;
            "burst": burst_hold = 1;
            default: ready_mode = READY_ALWAYS;
        endcase

        // About three times what a run needs, so that a design stuck in a loop fails soon.
        time_limit_ns = 3.0 * (3000.0 + 1300.0 * frames_total + 400.0 * segment_count) * clk_period;
        if (test_name == "dumps" || test_name == "reset_core" || test_name == "reset_min" ||
            ready_mode != READY_ALWAYS)
            time_limit_ns += 1.0e6;
        setup_done = 1;

        // Both resets at the start, before any output is judged
        core_cycles = (test_name == "reset_min") ? 2 : 6;
        readout_cycles = (test_name == "reset_min") ? 2 : 3;
        #(0.1);
        both_resets(core_cycles, readout_cycles, 0);

        case (test_name)
            "dumps": begin
                side_start = 1;
                run_segments_clean();
                segments_finished = 1;
                wait (side_done);
                $display("readout resets on dump records: %0d, repeats %0d, lost counts judged %0d, records counted lost %0d",
                         dump_schedule_done, repeats_seen, lost_checks, lost_counted);
                if (dump_schedule_done < 100)
                    fail($sformatf("readout resets reached only %0d of 100 dump word positions",
                                   dump_schedule_done));
                if (repeats_seen == 0) fail("no dump was sent again after a readout reset");
            end
            "core_reset_words": begin
                core_reset_words_test();
                lost_header_test();
            end
            "burst": burst_test();
            "reset_core": reset_core_test();
            "reset_readout": begin
                side_start = 1;
                run_segments_clean();
                segments_finished = 1;
                wait (side_done);
                $display("readout resets in traffic: %0d, repeats %0d, torn records %0d, lost counts judged %0d, records counted lost %0d",
                         readout_treatments_done, repeats_seen, torn_records, lost_checks, lost_counted);
                if (readout_treatments_done < 6)
                    fail($sformatf("only %0d of 6 readout resets in traffic were applied",
                                   readout_treatments_done));
            end
            "reset_min": begin
                reset_min_test();
                $display("reset sweep steps %0d, records cut %0d, zero filled %0d, lost counts judged %0d, records counted lost %0d",
                         sweep_count, torn_records, zero_filled_records, lost_checks, lost_counted);
            end
            "stalls": begin
                wait_run_done(0);
                for (int s = 1; s < segment_count; s++) backlog_segment(s);
            end
            default: run_segments_clean();
        endcase

        // Nothing may follow the last record
        ready_mode = READY_ALWAYS;
        ready_stall_left = 0;
        hold_armed = 0;
        repeat (QUIET_RD_CYCLES) @(posedge rd_clk);
        if (in_record) fail("record still incomplete at the end of the run");
        if (!run_done(core_resets - 1)) fail("the last segment did not deliver all its records");

        if (test_name == "stalls") begin
            $display("input held back for %0d clk cycles", input_stalled_cycles);
            if (input_stalled_cycles == 0) fail("the result stalls never reached frame_ready");
        end

        if (startup_alone > 0) begin
            $display("core start-up timed at %0d of %0d resets with the readout side running, %0d untimed",
                     startup_timed, startup_alone, startup_untimed);
            if (startup_timed == 0) fail("no core start-up was timed");
        end

        if (test_name == "workload") report_figures(16);
        else if (test_name == "geometry_worst" || test_name == "geometry_center") report_figures(1);
        report_latency();
        if (test_name == "geometry_center") check_gather_cycles();

        $display("abort flags judged set %0d, clear %0d, free near a readout reset %0d",
                 abort_set_checks, abort_clear_checks, abort_free_checks);
        $display("words %0d, beats %0d, core resets %0d, readout resets %0d, stall cycles %0d",
                 words_taken, beats_taken, core_resets, readout_resets, stall_cycles);
        $display("BENCH PASS");
        $finish;
    end

endmodule
