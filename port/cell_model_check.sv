// Edge ordering of flip-flop and clock-gate models in both kits under zero delay.
`timescale 1ns/1ps

module cell_model_check;

    logic clk = 1'b0;
    logic data = 1'b0;
    logic enable = 1'b1;
    int   errors = 0;

    always #5 clk = ~clk;

    // SKY130
    wire sky130_gated;
    wire sky130_first;
    wire sky130_behind_gate;
    wire sky130_second;

    sky130_fd_sc_hd__sdlclkp_1 u_sky130_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(sky130_gated));
    sky130_fd_sc_hd__dfxtp_1 u_sky130_first (.CLK(clk), .D(data), .Q(sky130_first));
    sky130_fd_sc_hd__dfxtp_1 u_sky130_behind_gate (.CLK(sky130_gated), .D(sky130_first), .Q(sky130_behind_gate));
    sky130_fd_sc_hd__dfrtp_1 u_sky130_second (.CLK(clk), .D(sky130_first), .RESET_B(1'b1), .Q(sky130_second));

    // IHP
    wire ihp_gated;
    wire ihp_first;
    wire ihp_behind_gate;
    wire ihp_second;

    sg13g2_slgcp_1 u_ihp_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(ihp_gated));
    sg13g2_dfrbpq_1 u_ihp_first (.CLK(clk), .D(data), .RESET_B(1'b1), .Q(ihp_first));
    sg13g2_dfrbpq_1 u_ihp_behind_gate (.CLK(ihp_gated), .D(ihp_first), .RESET_B(1'b1), .Q(ihp_behind_gate));
    sg13g2_dfrbpq_1 u_ihp_second (.CLK(clk), .D(ihp_first), .RESET_B(1'b1), .Q(ihp_second));

    task automatic expect_state(input string step, input logic [2:0] expected);
        if ({sky130_first, sky130_behind_gate, sky130_second} !== expected) begin
            $display("sky130 %s: %b, expected %b", step, {sky130_first, sky130_behind_gate, sky130_second}, expected);
            errors++;
        end
        if ({ihp_first, ihp_behind_gate, ihp_second} !== expected) begin
            $display("IHP %s: %b, expected %b", step, {ihp_first, ihp_behind_gate, ihp_second}, expected);
            errors++;
        end
    endtask

    // Each stage must take the value that the stage before it held ahead of the edge.
    initial begin
        #7 data = 1'b1;
        #10 expect_state("first edge", 3'b100);
        #10 expect_state("second edge", 3'b111);
        enable = 1'b0;
        data = 1'b0;
        #10 expect_state("gate closed", 3'b011);
        #10 expect_state("gate still closed", 3'b010);
        enable = 1'b1;
        #10 expect_state("gate open again", 3'b000);
        if (errors == 0)
            $display("MODELS PASS");
        else
            $display("MODELS FAIL");
        $finish;
    end

endmodule
