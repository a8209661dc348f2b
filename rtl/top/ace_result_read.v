// Readout side of the result FIFO and the output register of the result port.
module ace_result_read (
    input  wire         rd_clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire [519:0] entries,
    input  wire [3:0]   write_gray,
    output reg  [3:0]   read_gray,
    output reg  [1:0]   taken_gray,
    input  wire         flush_request,
    output reg          flush_ack,
    output reg          reset_flag,

    output reg          result_valid,
    input  wire         result_ready,
    output reg  [63:0]  result_data,
    output reg          result_last
);

    localparam [1:0] WAIT   = 2'd0;
    localparam [1:0] ACK    = 2'd1;
    localparam [1:0] SETTLE = 2'd2;
    localparam [1:0] RUN    = 2'd3;

    reg [1:0] state;
    reg       settle;
    reg [3:0] read_pointer;
    reg       counted;
    reg       fill;
    reg [7:0] remaining;

    // OUTPUT HANDSHAKE
    wire        taken      = result_valid & result_ready;
    wire        out_free   = ~result_valid | taken;
    wire        empty      = read_gray == write_gray;
    wire        flush_seen = flush_request & ((state == WAIT) | (state == RUN));
    wire        fifo_read  = out_free & (state == RUN) & ~flush_request & ~fill & ~empty;
    wire        fill_load  = out_free & fill;
    wire [64:0] head       = entries[65*read_pointer[2:0] +: 65];
    wire [3:0]  pointer_next = read_pointer + 4'd1;

    // Only records read in this FIFO epoch count as taken
    wire take_record = taken & result_last & counted;

    // POINTERS
    // The pointer and the taken count have no reset because the flush handshake clears them
    always @(posedge rd_clk) begin
        if (flush_seen) begin
            read_pointer <= 4'd0;
            read_gray    <= 4'd0;
            taken_gray   <= 2'd0;
        end else begin
            if (fifo_read) begin
                read_pointer <= pointer_next;
                read_gray    <= pointer_next ^ {1'b0, pointer_next[3:1]};
            end
            if (take_record)
                taken_gray <= {taken_gray[0], ~taken_gray[1]};
        end
    end

    // FLUSH HANDSHAKE
    always @(posedge rd_clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= WAIT;
            settle     <= 1'b0;
            flush_ack  <= 1'b0;
            reset_flag <= 1'b1;
        end else begin
            case (state)
                WAIT, RUN: begin
                    if (flush_request) begin
                        state      <= ACK;
                        flush_ack  <= 1'b1;
                        reset_flag <= 1'b0;
                    end
                end
                ACK: begin
                    if (!flush_request) begin
                        state     <= SETTLE;
                        flush_ack <= 1'b0;
                        settle    <= 1'b1;
                    end
                end
                default: begin
                    settle <= 1'b0;
                    if (!settle)
                        state <= RUN;
                end
            endcase
        end
    end

    // OUTPUT REGISTER
    // After a core reset a record already started at the port is completed with
    // zero words up to the length in its header.
    wire       out_load       = fifo_read | fill_load;
    wire [7:0] remaining_next = (fifo_read & (remaining == 8'd0)) ? head[59:52] - 8'd1 :
                                out_load                          ? remaining - 8'd1   : remaining;
    wire out_clk;

    ace_clock_gate u_out_gate (
        .clk         (rd_clk),
        .enable      (out_load),
        .test_enable (scan_mode),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_data <= 64'd0;
            result_last <= 1'b0;
        end else begin
            result_data <= {64{fifo_read}} & head[63:0];
            result_last <= fifo_read ? head[64] : remaining == 8'd1;
        end
    end

    always @(posedge rd_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            counted      <= 1'b0;
            fill         <= 1'b0;
            remaining    <= 8'd0;
        end else begin
            if (out_load)
                result_valid <= 1'b1;
            else if (taken)
                result_valid <= 1'b0;

            remaining <= remaining_next;

            // No FIFO read happens while the request is seen, which keeps the entries out of this path
            if (flush_seen) begin
                counted <= 1'b0;
                fill    <= (fill_load ? remaining - 8'd1 : remaining) != 8'd0;
            end else begin
                if (out_load)
                    counted <= fifo_read;
                if (fill_load && remaining == 8'd1)
                    fill <= 1'b0;
            end
        end
    end

endmodule
