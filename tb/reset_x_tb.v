// Four-state reset check of the control outputs of a gate-level ace_top or ace_engine.
`timescale 1ns/100fs

module reset_x_tb;

    parameter RESET_CYCLES = 6;     // interface minimum is 2
    parameter CHECK_CYCLES = 400;   // clk cycles after both resets are released

`ifdef ENGINE_LEVEL
    localparam SCAN_CHAINS = 2;
`else
    localparam SCAN_CHAINS = 10;
`endif

    // CLOCKS
    reg clk = 1'b0;
    reg rd_clk = 1'b0;

    always #4.3475 clk = ~clk;

    // The readout clock starts off phase to keep its edges apart from clk.
    initial begin
        #3.1;
        forever #8 rd_clk = ~rd_clk;
    end

    // INPUTS
    reg          rst_n = 1'b1;
    reg          rd_rst_n = 1'b1;
    reg          in_valid = 1'b0;
    reg  [127:0] in_data = 128'd0;
    reg          in_last = 1'b0;
    reg          frame_config = 1'b0;
    reg          cfg_valid = 1'b0;
    reg  [15:0]  cfg_data = 16'd0;
    reg          out_ready = 1'b1;
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [SCAN_CHAINS-1:0] scan_in = {SCAN_CHAINS{1'b0}};

    // DEVICE
    wire        in_ready;
    wire        out_valid;
    wire [63:0] out_data;
    wire        out_last;
    wire [SCAN_CHAINS-1:0] scan_out;

`ifdef ENGINE_LEVEL
    ace_engine dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .load_valid (in_valid),
        .load_ready (in_ready),
        .load_data  (in_data),
        .load_last  (in_last),
        .cfg_valid  (cfg_valid),
        .cfg_data   (cfg_data),
        .res_valid  (out_valid),
        .res_ready  (out_ready),
        .res_data   (out_data),
        .res_last   (out_last),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    ace_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .frame_valid  (in_valid),
        .frame_ready  (in_ready),
        .frame_data   (in_data),
        .frame_last   (in_last),
        .frame_config (frame_config),
        .rd_clk       (rd_clk),
        .rd_rst_n     (rd_rst_n),
        .result_valid (out_valid),
        .result_ready (out_ready),
        .result_data  (out_data),
        .result_last  (out_last),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    // CONTROL OUTPUTS
    wire [SCAN_CHAINS+2:0] control = {scan_out, out_last, out_valid, in_ready};

    function [95:0] control_name;
        input integer index;
        begin
            case (index)
`ifdef ENGINE_LEVEL
                0: control_name = "load_ready";
                1: control_name = "res_valid";
                2: control_name = "res_last";
`else
                0: control_name = "frame_ready";
                1: control_name = "result_valid";
                2: control_name = "result_last";
`endif
                default: control_name = "scan_out";
            endcase
        end
    endfunction

    function integer unknown_bits;
        input [63:0] value;
        integer index;
        begin
            unknown_bits = 0;
            for (index = 0; index < 64; index = index + 1)
                if (value[index] !== 1'b0 && value[index] !== 1'b1)
                    unknown_bits = unknown_bits + 1;
        end
    endfunction

    // CHECK
    reg     checking = 1'b0;
    integer cycles = 0;

    task check_control;
        input [63:0] domain;
        integer index;
        begin
            for (index = 0; index < SCAN_CHAINS + 3; index = index + 1)
                if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
                    if (index < 3)
                        $display("FOUR STATE FAIL: %0s is %b at %0t, %0d clk cycles after both resets were released (%0s edge)",
                                 control_name(index), control[index], $realtime, cycles, domain);
                    else
                        $display("FOUR STATE FAIL: scan_out[%0d] is %b at %0t, %0d clk cycles after both resets were released (%0s edge)",
                                 index - 3, control[index], $realtime, cycles, domain);
                    $fatal(1, "control output unknown after reset");
                end
        end
    endtask

    reg     core_running = 1'b0;
    integer core_edges = 0;
    integer ready_edges = -1;

    always @(posedge clk)
        core_edges = core_edges + 1;

    always @(negedge clk) begin
        if (core_running && ready_edges < 0 && in_ready === 1'b1)
            ready_edges = core_edges;
        if (checking) begin
            check_control("clk");
            cycles = cycles + 1;
        end
    end

    always @(negedge rd_clk)
        if (checking)
            check_control("rd_clk");

    // RESET SEQUENCE
    // Both resets start high for a moment, so that the flops are seen at X
    // before anything clears them.
    integer unknown_at_start;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        #1;
        unknown_at_start = unknown_bits(control);
        $display("%0d of %0d control output bits unknown before reset", unknown_at_start, SCAN_CHAINS + 3);
        if (unknown_at_start == 0) begin
            $display("FOUR STATE FAIL: no control output is unknown before reset, so the flops do not start at X");
            $fatal(1, "simulation is not four-state");
        end

        rst_n = 1'b0;
        rd_rst_n = 1'b0;
        fork
            begin
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk) rst_n = 1'b1;
                core_running = 1'b1;
                core_edges = 0;
            end
            begin
                repeat (RESET_CYCLES) @(posedge rd_clk);
                @(negedge rd_clk) rd_rst_n = 1'b1;
            end
        join
        $display("resets released at %0t after %0d cycles of each clock", $realtime, RESET_CYCLES);

        checking = 1'b1;
        wait (cycles == CHECK_CYCLES);

        $display("%0s first high after %0d rising clk edges from the release of rst_n", control_name(0), ready_edges);
        $display("data outputs not checked: %0d of 64 result data bits unknown at the end", unknown_bits(out_data));
        $display("FOUR STATE PASS: %0d control outputs known on every edge for %0d clk cycles after reset",
                 SCAN_CHAINS + 3, CHECK_CYCLES);
        $finish;
    end

endmodule
