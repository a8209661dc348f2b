// Core side of the result FIFO, with the flush handshake and the lost count.
module ace_result_write (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire         word_valid,
    input  wire [63:0]  word_data,
    input  wire         word_last,
    input  wire         word_header,
    output reg          running,
    output reg          dropping,
    output reg          space,
    output reg          kept,
    output wire         acked,

    output wire [519:0] entries,
    output reg  [3:0]   write_gray,
    input  wire [3:0]   read_gray,
    input  wire [1:0]   taken_gray,
    output reg          flush_request,
    input  wire         flush_ack,
    input  wire         read_reset
);

    reg [3:0]  write_pointer;
    reg [1:0]  written;
    reg        releasing;
    reg [1:0]  settle;
    reg        record_open;
    reg        abort;
    reg        delivered;
    reg [15:0] lost;

    // OCCUPANCY
    wire [3:0] read_pointer = {read_gray[3],
                               ^read_gray[3:2],
                               ^read_gray[3:1],
                               ^read_gray[3:0]};
    wire [1:0] taken        = {taken_gray[1], ^taken_gray};
    wire [3:0] used         = write_pointer - read_pointer;

    assign acked = running & (written == taken);

    // Space comes from a flop, which keeps the synchronized pointer's compare
    // out of the merger's word select. Being a cycle late, it keeps one more
    // entry free than the merger's next word needs.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            space <= 1'b0;
        else
            space <= (used + {3'd0, word_valid}) < 4'd7;
    end

    // WRITE
    wire       write_enable  = word_valid & running & ~dropping;
    wire       write_record  = write_enable & word_last;
    wire       drop_record   = word_valid & word_last & ~write_enable;
    wire [3:0] pointer_next  = write_pointer + 4'd1;
    wire       flush_start   = running & read_reset;
    wire       flush_clear   = flush_request & flush_ack;

    // The pointer and its Gray copy have no reset because the flush handshake clears them
    always @(posedge clk) begin
        if (flush_clear) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else if (write_enable) begin
            write_pointer <= pointer_next;
            write_gray    <= pointer_next ^ {1'b0, pointer_next[3:1]};
        end
    end

    // FLUSH HANDSHAKE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_request <= 1'b1;
            releasing     <= 1'b0;
            settle        <= 2'd0;
            running       <= 1'b0;
        end else begin
            if (flush_clear) begin
                flush_request <= 1'b0;
                releasing     <= 1'b1;
            end else if (releasing && !flush_ack) begin
                releasing <= 1'b0;
                settle    <= 2'd2;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
                if (settle == 2'd1)
                    running <= 1'b1;
            end else if (flush_start) begin
                running       <= 1'b0;
                flush_request <= 1'b1;
            end
        end
    end

    // RECORDS
    // A record that loses a word to a flush is dropped to its end, even if the
    // handshake finishes first, so that the FIFO only ever holds whole records.
    wire [1:0]  written_next = written + {1'b0, write_record};
    wire [1:0]  unread       = flush_start ? written_next - taken : 2'd0;
    wire [2:0]  lost_add     = {1'b0, unread} + {2'd0, drop_record};
    wire [15:0] lost_sum     = lost + {13'd0, lost_add};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written     <= 2'd0;
            record_open <= 1'b0;
            dropping    <= 1'b0;
            kept        <= 1'b0;
            abort       <= 1'b1;
            delivered   <= 1'b0;
            lost        <= 16'd0;
        end else begin
            written <= flush_clear ? 2'd0 : written_next;
            if (word_valid) begin
                record_open <= ~word_last;
                if (word_last)
                    kept <= write_enable;
            end
            if (word_valid && word_last)
                dropping <= 1'b0;
            else if (!running && (record_open || word_valid))
                dropping <= 1'b1;

            // The abort flag stays pending until a record written since the core
            // reset is reported taken, so a flush that drops its record sets it
            // again. A count that arrives with the flush still counts, as for lost.
            if (running && taken != 2'd0)
                delivered <= 1'b1;
            if (flush_start && !delivered && taken == 2'd0)
                abort <= 1'b1;
            else if (write_enable && word_header)
                abort <= 1'b0;

            lost <= lost_sum;
        end
    end

    // ENTRIES
    wire [63:0] entry_data = word_header ? {word_data[63:32], abort, word_data[30:16], lost} : word_data;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : entry
            wire       gated_clk;
            reg [64:0] value;

            ace_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable & (write_pointer[2:0] == slot)),
                .test_enable (scan_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= {word_last, entry_data};
            end

            assign entries[65*slot +: 65] = value;
        end
    endgenerate

endmodule
