// Issue window of one gather port, the four oldest points of its ring not yet granted.
module ace_issue_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        gather_active,
    input  wire        gather_start,
    input  wire [4:0]  owner_ring,
    input  wire        head_valid,
    input  wire        head_first,
    input  wire [5:0]  head_angle,
    input  wire [6:0]  head_xi,
    input  wire [7:0]  head_fx,
    input  wire [6:0]  head_yi,
    input  wire [7:0]  head_fy,
    input  wire        head_inside,
    output wire        accept,
    output wire [3:0]  entry_valid,
    output wire [15:0] entry_claim,
    input  wire [3:0]  grant,
    input  wire        granted,
    output wire        grant_valid,
    output wire [3:0]  grant_claim,
    output wire [35:0] grant_addr,
    output wire [5:0]  grant_angle,
    output wire [7:0]  grant_fx,
    output wire [7:0]  grant_fy,
    output wire [5:0]  grant_select,
    output wire        grant_inside,
    output wire        grant_first,
    output wire        grant_last,
    output wire        grant_done
);

    localparam ENTRY_BITS = 46;

    reg [3:0]            valid;
    reg [ENTRY_BITS-1:0] entry [0:3];
    reg [4:0]            ring;
    reg [5:0]            grant_count;
    reg                  tag_valid;
    reg [6:0]            tag_yi;
    reg [3:0]            tag_w;
    reg                  tag_four;

    assign entry_valid = valid;

    // ENTRY DECODE
    // The row below and the next word column are stored with the entry, so
    // that no adder follows the grant on the way to the bank addresses.
    wire [5:0] head_bottom_row = head_yi[6:1] + {5'd0, head_yi[0]};
    wire [2:0] head_next_col   = head_xi[6:4] + {2'd0, head_xi[3]};

    wire [ENTRY_BITS-1:0] head_entry = {head_next_col, head_bottom_row, head_inside, head_fy, head_yi,
                                        head_fx, head_xi, head_angle};

    wire [6:0] e_xi     [0:3];
    wire [6:0] e_yi     [0:3];
    wire       e_inside [0:3];
    wire [3:0] e_claim  [0:3];

    genvar i;
    genvar b;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            assign e_xi[i]     = entry[i][12:6];
            assign e_yi[i]     = entry[i][27:21];
            assign e_inside[i] = entry[i][36];

            // Rows yi and yi + 1 have opposite parity, so a point always
            // needs one bank of each parity, or all four banks when it
            // straddles two word columns.
            wire [3:0] w          = e_xi[i][6:3];
            wire       four       = (e_xi[i][2:0] == 3'd7);
            wire       top_col    = w[0] ^ e_yi[i][1];
            wire       bottom_col = w[0] ^ e_yi[i][1] ^ e_yi[i][0];
            wire [1:0] top_bank   = {e_yi[i][0], top_col};
            wire [1:0] bottom_bank = {~e_yi[i][0], bottom_col};
            wire [3:0] mask = four ? 4'b1111 : ((4'b0001 << top_bank) | (4'b0001 << bottom_bank));
            wire       reuse = tag_valid & (tag_yi == e_yi[i]) & (tag_w == w) & (tag_four == four);

            assign e_claim[i] = (valid[i] & e_inside[i] & ~reuse) ? mask : 4'b0000;
            assign entry_claim[4*i +: 4] = e_claim[i];
        end
    endgenerate

    // GRANTED ENTRY
    reg [ENTRY_BITS-1:0] granted_entry;
    reg [3:0]            granted_claim;

    integer n;

    always @(*) begin
        granted_entry = {ENTRY_BITS{1'b0}};
        granted_claim = 4'b0000;
        for (n = 0; n < 4; n = n + 1) begin
            if (grant[n]) begin
                granted_entry = granted_entry | entry[n];
                granted_claim = granted_claim | e_claim[n];
            end
        end
    end

    // BANK ADDRESSES
    wire [6:0] granted_yi = granted_entry[27:21];
    wire [3:0] granted_w  = granted_entry[12:9];
    wire       top_col    = granted_w[0] ^ granted_yi[1];
    wire       bottom_col = granted_w[0] ^ granted_yi[1] ^ granted_yi[0];
    wire [5:0] top_row    = granted_yi[6:1];
    wire [5:0] bottom_row = granted_entry[42:37];
    wire [2:0] this_col   = granted_w[3:1];
    wire [2:0] next_col   = granted_entry[45:43];

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire       on_top   = ((b >= 2) == granted_yi[0]);
            wire       col_bit  = on_top ? top_col : bottom_col;
            wire [5:0] row_high = on_top ? top_row : bottom_row;
            wire [2:0] col_high = ((b % 2 == 1) == col_bit) ? this_col : next_col;
            assign grant_addr[9*b +: 9] = {row_high, col_high};
        end
    endgenerate

    assign grant_valid  = granted;
    assign grant_claim  = granted_claim;
    assign grant_angle  = granted_entry[5:0];
    assign grant_fx     = granted_entry[20:13];
    assign grant_fy     = granted_entry[35:28];
    assign grant_select = {granted_entry[22:21], granted_entry[9:6]};
    assign grant_inside = granted_entry[36];
    assign grant_first  = (grant_count == 6'd0);
    assign grant_last   = (grant_count == 6'd63);
    assign grant_done   = grant_valid & grant_last & (ring == 5'd23);

    // ACCEPT
    // The first point of a ring waits until the window has emptied, and
    // until the ring before the one finishing has left the combine register.
    wire [4:0] ring_before = (ring == 5'd0) ? 5'd23 : ring - 5'd1;
    wire       reserve_ok  = (owner_ring != ring_before);
    wire       empty_after = ~valid[0] | (~valid[1] & granted);
    wire       room        = ~valid[3] | granted;

    assign accept = gather_active & head_valid & (head_first ? (empty_after & reserve_ok) : room);

    // WINDOW UPDATE
    // The valid entries are always 0 to n - 1, so the slot that takes the
    // head and the slots that move down follow from the valid bits and the
    // one-hot grant without counting.
    wire [3:0] last_slot  = valid & ~{1'b0, valid[3:1]};
    wire [3:0] first_free = ~valid & {valid[2:0], 1'b1};
    wire [3:0] load_slot  = granted ? last_slot : first_free;
    wire [3:0] shift_slot = {|grant[3:0], |grant[2:0], |grant[1:0], grant[0]};

    wire [ENTRY_BITS-1:0] shifted [0:3];

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_shift
            assign shifted[i] = entry[i + 1];
        end
    endgenerate

    assign shifted[3] = entry[3];

    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (accept & load_slot[k])
                entry[k] <= head_entry;
            else if (shift_slot[k])
                entry[k] <= shifted[k];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'b0000;
            ring <= 5'd23;
            grant_count <= 6'd0;
        end else begin
            if (granted & ~accept)
                valid <= {1'b0, valid[3:1]};
            else if (~granted & accept)
                valid <= {valid[2:0], 1'b1};

            if (accept & head_first)
                ring <= (ring == 5'd23) ? 5'd0 : ring + 5'd1;

            if (grant_valid)
                grant_count <= grant_count + 6'd1;
        end
    end

    // REUSE TAG
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
            tag_yi <= 7'd0;
            tag_w <= 4'd0;
            tag_four <= 1'b0;
        end else if (gather_start) begin
            tag_valid <= 1'b0;
        end else if (grant_claim != 4'b0000) begin
            tag_valid <= 1'b1;
            tag_yi <= granted_entry[27:21];
            tag_w <= granted_w;
            tag_four <= (granted_entry[8:6] == 3'd7);
        end
    end

endmodule
