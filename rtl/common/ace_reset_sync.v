// Reset synchronizer with asynchronous assertion and synchronous release.
module ace_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // In test mode the raw reset drives the domain, so scan controls it
    assign rst_n_out = scan_mode ? rst_n_in : stage_2;

endmodule
