// Angular correlation and variance engine partition, four frame banks and two gather ports.
`include "ace_params.vh"

module ace_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load_valid,
    output wire         load_ready,
    input  wire [127:0] load_data,
    input  wire         load_last,
    input  wire         cfg_valid,
    input  wire [15:0]  cfg_data,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [63:0]  res_data,
    output wire         res_last,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    localparam ORDER_LANES = `ACE_ORDER_LANES;

    // SCAN
    // The chains are stitched by the flow, so the pins are only reserved here.
    assign scan_out = 2'b00;

    /* verilator lint_off UNUSEDSIGNAL */
    wire scan_unused = scan_en | (|scan_in);
    /* verilator lint_on UNUSEDSIGNAL */

    // Clock gates are held open during reset so that every gated register also clears when its reset is already low at power-up.
    wire gate_open = scan_mode | ~rst_n;

    // CONFIGURATION
    wire                     gather_start;
    wire                     t_rotate;
    wire                     radius_pop;
    wire [15:0]              center_x;
    wire [15:0]              center_y;
    wire [15:0]              t_head;
    wire [15:0]              radius_head;
    wire                     geometry_ready;
    wire [7*ORDER_LANES-1:0] orders;

    ace_config_regs u_config (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (gate_open),
        .cfg_valid      (cfg_valid),
        .cfg_data       (cfg_data),
        .gather_start   (gather_start),
        .t_rotate       (t_rotate),
        .radius_pop     (radius_pop),
        .center_x       (center_x),
        .center_y       (center_y),
        .t_head         (t_head),
        .radius_head    (radius_head),
        .geometry_ready (geometry_ready),
        .orders         (orders)
    );

    // RING TRANSFORM
    wire        offer_a;
    wire        offer_b;
    wire        take_a;
    wire        take_b;
    wire [71:0] next_rt;
    wire [79:0] next_triple;
    wire [49:0] next_step;

    ace_ring_transform u_transform (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (gate_open),
        .geometry_ready (geometry_ready),
        .radius_head    (radius_head),
        .t_head         (t_head),
        .t_rotate       (t_rotate),
        .radius_pop     (radius_pop),
        .offer_a        (offer_a),
        .offer_b        (offer_b),
        .take_a         (take_a),
        .take_b         (take_b),
        .next_rt        (next_rt),
        .next_triple    (next_triple),
        .next_step      (next_step)
    );

    // POINT GENERATORS
    wire       accept_a;
    wire       head_valid_a;
    wire       head_first_a;
    wire [5:0] head_angle_a;
    wire [6:0] head_xi_a;
    wire [7:0] head_fx_a;
    wire [6:0] head_yi_a;
    wire [7:0] head_fy_a;
    wire       head_inside_a;

    wire       accept_b;
    wire       head_valid_b;
    wire       head_first_b;
    wire [5:0] head_angle_b;
    wire [6:0] head_xi_b;
    wire [7:0] head_fx_b;
    wire [6:0] head_yi_b;
    wire [7:0] head_fy_b;
    wire       head_inside_b;

    ace_coord_gen #(
        .PORT (0)
    ) u_coord_a (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (gate_open),
        .offer       (offer_a),
        .next_rt     (next_rt),
        .next_triple (next_triple),
        .next_step   (next_step),
        .take        (take_a),
        .center_x    (center_x),
        .center_y    (center_y),
        .accept      (accept_a),
        .head_valid  (head_valid_a),
        .head_first  (head_first_a),
        .head_angle  (head_angle_a),
        .head_xi     (head_xi_a),
        .head_fx     (head_fx_a),
        .head_yi     (head_yi_a),
        .head_fy     (head_fy_a),
        .head_inside (head_inside_a)
    );

    ace_coord_gen #(
        .PORT (1)
    ) u_coord_b (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (gate_open),
        .offer       (offer_b),
        .next_rt     (next_rt),
        .next_triple (next_triple),
        .next_step   (next_step),
        .take        (take_b),
        .center_x    (center_x),
        .center_y    (center_y),
        .accept      (accept_b),
        .head_valid  (head_valid_b),
        .head_first  (head_first_b),
        .head_angle  (head_angle_b),
        .head_xi     (head_xi_b),
        .head_fx     (head_fx_b),
        .head_yi     (head_yi_b),
        .head_fy     (head_fy_b),
        .head_inside (head_inside_b)
    );

    // ISSUE WINDOWS
    wire        gather_active;
    wire [4:0]  owner_ring;

    wire [3:0]  entry_valid_a;
    wire [15:0] entry_claim_a;
    wire [3:0]  grant_a;
    wire        granted_a;
    wire        grant_valid_a;
    wire [3:0]  grant_claim_a;
    wire [35:0] grant_addr_a;
    wire [5:0]  grant_angle_a;
    wire [7:0]  grant_fx_a;
    wire [7:0]  grant_fy_a;
    wire [5:0]  grant_select_a;
    wire        grant_inside_a;
    wire        grant_first_a;
    wire        grant_last_a;
    wire        grant_done_a;

    wire [3:0]  entry_valid_b;
    wire [15:0] entry_claim_b;
    wire [3:0]  grant_b;
    wire        granted_b;
    wire        grant_valid_b;
    wire [3:0]  grant_claim_b;
    wire [35:0] grant_addr_b;
    wire [5:0]  grant_angle_b;
    wire [7:0]  grant_fx_b;
    wire [7:0]  grant_fy_b;
    wire [5:0]  grant_select_b;
    wire        grant_inside_b;
    wire        grant_first_b;
    wire        grant_last_b;
    wire        grant_done_b;

    ace_issue_window u_window_a (
        .clk           (clk),
        .rst_n         (rst_n),
        .gather_active (gather_active),
        .gather_start  (gather_start),
        .owner_ring    (owner_ring),
        .head_valid    (head_valid_a),
        .head_first    (head_first_a),
        .head_angle    (head_angle_a),
        .head_xi       (head_xi_a),
        .head_fx       (head_fx_a),
        .head_yi       (head_yi_a),
        .head_fy       (head_fy_a),
        .head_inside   (head_inside_a),
        .accept        (accept_a),
        .entry_valid   (entry_valid_a),
        .entry_claim   (entry_claim_a),
        .grant         (grant_a),
        .granted       (granted_a),
        .grant_valid   (grant_valid_a),
        .grant_claim   (grant_claim_a),
        .grant_addr    (grant_addr_a),
        .grant_angle   (grant_angle_a),
        .grant_fx      (grant_fx_a),
        .grant_fy      (grant_fy_a),
        .grant_select  (grant_select_a),
        .grant_inside  (grant_inside_a),
        .grant_first   (grant_first_a),
        .grant_last    (grant_last_a),
        .grant_done    (grant_done_a)
    );

    ace_issue_window u_window_b (
        .clk           (clk),
        .rst_n         (rst_n),
        .gather_active (gather_active),
        .gather_start  (gather_start),
        .owner_ring    (owner_ring),
        .head_valid    (head_valid_b),
        .head_first    (head_first_b),
        .head_angle    (head_angle_b),
        .head_xi       (head_xi_b),
        .head_fx       (head_fx_b),
        .head_yi       (head_yi_b),
        .head_fy       (head_fy_b),
        .head_inside   (head_inside_b),
        .accept        (accept_b),
        .entry_valid   (entry_valid_b),
        .entry_claim   (entry_claim_b),
        .grant         (grant_b),
        .granted       (granted_b),
        .grant_valid   (grant_valid_b),
        .grant_claim   (grant_claim_b),
        .grant_addr    (grant_addr_b),
        .grant_angle   (grant_angle_b),
        .grant_fx      (grant_fx_b),
        .grant_fy      (grant_fy_b),
        .grant_select  (grant_select_b),
        .grant_inside  (grant_inside_b),
        .grant_first   (grant_first_b),
        .grant_last    (grant_last_b),
        .grant_done    (grant_done_b)
    );

    ace_bank_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .valid_a (entry_valid_a),
        .claim_a (entry_claim_a),
        .valid_b (entry_valid_b),
        .claim_b (entry_claim_b),
        .grant_a   (grant_a),
        .grant_b   (grant_b),
        .granted_a (granted_a),
        .granted_b (granted_b)
    );

    // FRAME BANKS
    wire [3:0]   bank_enable;
    wire [3:0]   bank_write;
    wire [35:0]  bank_addr;
    wire [63:0]  wdata_even;
    wire [63:0]  wdata_odd;
    wire [255:0] bank_rdata;

    ace_bank_control u_bank_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (gate_open),
        .load_valid    (load_valid),
        .load_ready    (load_ready),
        .load_data     (load_data),
        .load_last     (load_last),
        .gather_start  (gather_start),
        .gather_active (gather_active),
        .done_a        (grant_done_a),
        .done_b        (grant_done_b),
        .claim_a       (grant_claim_a),
        .addr_a        (grant_addr_a),
        .claim_b       (grant_claim_b),
        .addr_b        (grant_addr_b),
        .bank_enable   (bank_enable),
        .bank_write    (bank_write),
        .bank_addr     (bank_addr),
        .wdata_even    (wdata_even),
        .wdata_odd     (wdata_odd)
    );

    ace_bank_ram u_bank_0 (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[8:0]),
        .wdata  (wdata_even),
        .rdata  (bank_rdata[63:0])
    );

    ace_bank_ram u_bank_1 (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[17:9]),
        .wdata  (wdata_odd),
        .rdata  (bank_rdata[127:64])
    );

    ace_bank_ram u_bank_2 (
        .clk    (clk),
        .enable (bank_enable[2]),
        .write  (bank_write[2]),
        .addr   (bank_addr[26:18]),
        .wdata  (wdata_even),
        .rdata  (bank_rdata[191:128])
    );

    ace_bank_ram u_bank_3 (
        .clk    (clk),
        .enable (bank_enable[3]),
        .write  (bank_write[3]),
        .addr   (bank_addr[35:27]),
        .wdata  (wdata_odd),
        .rdata  (bank_rdata[255:192])
    );

    // GATHER PORTS
    wire                      hand_off_a;
    wire [17:0]               sum_s_a;
    wire [29*ORDER_LANES-1:0] sum_re_a;
    wire [29*ORDER_LANES-1:0] sum_im_a;
    wire                      pending_a;
    wire [4:0]                pending_ring_a;

    wire                      hand_off_b;
    wire [17:0]               sum_s_b;
    wire [29*ORDER_LANES-1:0] sum_re_b;
    wire [29*ORDER_LANES-1:0] sum_im_b;
    wire                      pending_b;
    wire [4:0]                pending_ring_b;

    ace_gather_port #(
        .PORT (0)
    ) u_port_a (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (gate_open),
        .gather_active (gather_active),
        .grant_valid   (grant_valid_a),
        .grant_claim   (grant_claim_a),
        .grant_angle   (grant_angle_a),
        .grant_fx      (grant_fx_a),
        .grant_fy      (grant_fy_a),
        .grant_select  (grant_select_a),
        .grant_inside  (grant_inside_a),
        .grant_first   (grant_first_a),
        .grant_last    (grant_last_a),
        .bank_rdata    (bank_rdata),
        .orders        (orders),
        .hand_off      (hand_off_a),
        .sum_s         (sum_s_a),
        .sum_re        (sum_re_a),
        .sum_im        (sum_im_a),
        .pending       (pending_a),
        .pending_ring  (pending_ring_a)
    );

    ace_gather_port #(
        .PORT (1)
    ) u_port_b (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (gate_open),
        .gather_active (gather_active),
        .grant_valid   (grant_valid_b),
        .grant_claim   (grant_claim_b),
        .grant_angle   (grant_angle_b),
        .grant_fx      (grant_fx_b),
        .grant_fy      (grant_fy_b),
        .grant_select  (grant_select_b),
        .grant_inside  (grant_inside_b),
        .grant_first   (grant_first_b),
        .grant_last    (grant_last_b),
        .bank_rdata    (bank_rdata),
        .orders        (orders),
        .hand_off      (hand_off_b),
        .sum_s         (sum_s_b),
        .sum_re        (sum_re_b),
        .sum_im        (sum_im_b),
        .pending       (pending_b),
        .pending_ring  (pending_ring_b)
    );

    // RING RESULTS
    wire        record_free;
    wire        record_start;
    wire [18:0] record_sum;
    wire [4:0]  record_ring;
    wire        power_valid;
    wire [30:0] power_value;

    ace_ring_combine u_combine (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (gate_open),
        .sum_s_a        (sum_s_a),
        .sum_re_a       (sum_re_a),
        .sum_im_a       (sum_im_a),
        .pending_a      (pending_a),
        .pending_ring_a (pending_ring_a),
        .sum_s_b        (sum_s_b),
        .sum_re_b       (sum_re_b),
        .sum_im_b       (sum_im_b),
        .pending_b      (pending_b),
        .pending_ring_b (pending_ring_b),
        .hand_off_a     (hand_off_a),
        .hand_off_b     (hand_off_b),
        .owner_ring     (owner_ring),
        .record_free    (record_free),
        .record_start   (record_start),
        .record_sum     (record_sum),
        .record_ring    (record_ring),
        .power_valid    (power_valid),
        .power_value    (power_value)
    );

    ace_record_buffer u_records (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (gate_open),
        .record_start (record_start),
        .record_sum   (record_sum),
        .record_ring  (record_ring),
        .power_valid  (power_valid),
        .power_value  (power_value),
        .record_free  (record_free),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_last     (res_last)
    );

endmodule
