// Bank arbiter between the two issue windows, at most one grant per port and cycle.
module ace_bank_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  valid_a,
    input  wire [15:0] claim_a,
    input  wire [3:0]  valid_b,
    input  wire [15:0] claim_b,
    output wire [3:0]  grant_a,
    output wire [3:0]  grant_b,
    output wire        granted_a,
    output wire        granted_b
);

    // PAIR ORDER
    // Pair p is (PAIR_A[p], PAIR_B[p]), sorted by a + b and then by a.
    localparam [31:0] PAIR_A = 32'hfb9e_4910;
    localparam [31:0] PAIR_B = 32'hedb1_b184;

    wire [15:0] pair_ok;
    wire [15:0] pair_first;

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : g_pair
            localparam integer A = (PAIR_A >> (2 * p)) & 3;
            localparam integer B = (PAIR_B >> (2 * p)) & 3;

            assign pair_ok[p] = valid_a[A] & valid_b[B] & ~|(claim_a[4*A +: 4] & claim_b[4*B +: 4]);

            if (p == 0) begin : g_head
                assign pair_first[p] = pair_ok[p];
            end else begin : g_rest
                assign pair_first[p] = pair_ok[p] & ~|pair_ok[p-1:0];
            end
        end
    endgenerate

    reg [3:0] pair_grant_a;
    reg [3:0] pair_grant_b;

    integer q;

    always @(*) begin
        pair_grant_a = 4'b0000;
        pair_grant_b = 4'b0000;
        for (q = 0; q < 16; q = q + 1) begin
            pair_grant_a[(PAIR_A >> (2 * q)) & 3] = pair_grant_a[(PAIR_A >> (2 * q)) & 3] | pair_first[q];
            pair_grant_b[(PAIR_B >> (2 * q)) & 3] = pair_grant_b[(PAIR_B >> (2 * q)) & 3] | pair_first[q];
        end
    end

    // SINGLE GRANT
    // Without a pair the oldest entry goes alone, alternating between the
    // ports when both windows hold entries.
    reg alone_b;

    wire pair_found = |pair_ok;
    wire both = valid_a[0] & valid_b[0];
    wire single_a = ~pair_found & valid_a[0] & (~both | alone_b);
    wire single_b = ~pair_found & valid_b[0] & (~both | ~alone_b);

    assign grant_a = pair_grant_a | {3'b000, single_a};
    assign grant_b = pair_grant_b | {3'b000, single_b};
    assign granted_a = pair_found | single_a;
    assign granted_b = pair_found | single_b;

    // Every single grant counts, also one made because the other window
    // was empty.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            alone_b <= 1'b1;
        else if (single_a)
            alone_b <= 1'b0;
        else if (single_b)
            alone_b <= 1'b1;
    end

endmodule
