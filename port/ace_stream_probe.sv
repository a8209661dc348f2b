// Result-port probe placed around the unchanged testbench for the port comparison.
module ace_stream_probe;

    ace_tb bench ();

    wire        rd_clk       = bench.dut.rd_clk;
    wire        rd_rst_n     = bench.dut.rd_rst_n;
    wire        result_valid = bench.dut.result_valid;
    wire        result_ready = bench.dut.result_ready;
    wire [63:0] result_data  = bench.dut.result_data;
    wire        result_last  = bench.dut.result_last;

    string dump_file;

    initial begin
        if (!$value$plusargs("stream_vcd=%s", dump_file))
            $fatal(1, "ace_stream_probe: +stream_vcd=FILE is missing");
        $dumpfile(dump_file);
        $dumpvars(1, ace_stream_probe);
    end

endmodule
