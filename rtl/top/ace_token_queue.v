// Queue of frame and dump tokens in input order.
module ace_token_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       push,
    input  wire       push_dump,
    input  wire [2:0] push_bin,
    input  wire       push_error,
    output wire       full,
    output wire       head_valid,
    output wire       head_dump,
    output wire [2:0] head_bin,
    output wire       head_error,
    input  wire       pop
);

    reg [4:0] entries [0:15];
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;

    assign full       = (write_pointer ^ read_pointer) == 5'b10000;
    assign head_valid = write_pointer != read_pointer;
    assign {head_dump, head_bin, head_error} = entries[read_pointer[3:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 5'd1;
            if (pop)
                read_pointer <= read_pointer + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (push)
            entries[write_pointer[3:0]] <= {push_dump, push_bin, push_error};
    end

endmodule
