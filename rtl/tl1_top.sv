// Amarante-TL1 texture L1 top

module tl1_top
  import tl1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // address unit
  input  logic                req0_valid,
  output logic                req0_ready,
  input  logic [REQ_W-1:0]    req0_data,
  input  logic                req1_valid,
  output logic                req1_ready,
  input  logic [REQ_W-1:0]    req1_data,
  input  logic                req2_valid,
  output logic                req2_ready,
  input  logic [REQ_W-1:0]    req2_data,
  input  logic                req3_valid,
  output logic                req3_ready,
  input  logic [REQ_W-1:0]    req3_data,

  // filter
  output logic                rsp0_valid,
  output logic [RSP_W-1:0]    rsp0_data,
  input  logic                rsp0_credit,
  output logic                rsp1_valid,
  output logic [RSP_W-1:0]    rsp1_data,
  input  logic                rsp1_credit,
  output logic                rsp2_valid,
  output logic [RSP_W-1:0]    rsp2_data,
  input  logic                rsp2_credit,
  output logic                rsp3_valid,
  output logic [RSP_W-1:0]    rsp3_data,
  input  logic                rsp3_credit,

  // L2 fabric
  output logic                miss_valid,
  input  logic                miss_ready,
  output logic [MISS_W-1:0]   miss_data,
  input  logic                fill_valid,
  input  logic [FILL_W-1:0]   fill_data,

  // scan
  input  logic                scan_en,
  input  logic [SCAN_W-1:0]   scan_in,
  output logic [SCAN_W-1:0]   scan_out
);

  localparam int HEAD_W = BANK_REQ_W - 5;

  // registered reset copies, miss path units and front unit groups
  localparam int CORE_RESETS = 5;
  localparam int FRONT_RESETS = 5;

  logic [BANKS-1:0]                     bank_rst_n;
  logic [CORE_RESETS-1:0]               core_rst_n;
  logic [FRONT_RESETS-1:0]              front_rst_n;
  logic                                 port_enable;

  logic [3:0]                           req_valid;
  logic [3:0]                           req_ready;
  logic [3:0][REQ_W-1:0]                req_data;
  logic [3:0]                           rsp_valid;
  logic [3:0][RSP_W-1:0]                rsp_data;
  logic [3:0]                           rsp_credit;

  logic [3:0]                           head_valid;
  logic [3:0][HEAD_W-1:0]               head_data;
  logic [3:0][BANKS-1:0]                head_bank;
  logic [3:0]                           head_marked;
  logic [3:0][2:0]                      head_slot;
  logic [3:0]                           head_issue;
  logic [3:0]                           mark_partner;

  logic [3:0]                           credit_one;
  logic [3:0]                           credit_two;
  logic [3:0]                           credit_three;
  logic [1:0]                           pair_first;
  logic [3:0]                           credit_replay;
  logic [3:0]                           credit_miss;

  logic [1:0]                           slot_free;
  logic [1:0][2:0]                      alloc_slot;
  logic [3:0]                           hold;
  logic [1:0]                           event_valid;
  logic [1:0][1:0]                      event_kind;
  logic [1:0]                           event_side;
  logic [1:0][2:0]                      event_slot;
  logic [3:0]                           issue_unpaired;
  logic [3:0]                           issue_reserve;
  logic [3:0][1:0]                      issue_bank;

  logic [BANKS-1:0]                     bank_req_valid;
  logic [BANKS-1:0][BANK_REQ_W-1:0]     bank_req_data;
  logic [BANKS-1:0]                     bank_req_reissue;
  logic [BANKS-1:0]                     bank_req_ready;
  logic [BANKS-1:0]                     reissue_valid;
  logic [BANKS-1:0][QUAD_INFO_W-1:0]    reissue_info;
  logic [BANKS-1:0]                     quad_valid;
  logic [BANKS-1:0]                     quad_hit;
  logic [BANKS-1:0][127:0]              quad_data;
  logic [BANKS-1:0][QUAD_INFO_W-1:0]    quad_info;

  logic [BANKS-1:0]                     bank_miss_valid;
  logic [BANKS-1:0][BANK_REQ_W-1:0]     bank_miss_data;
  logic [BANKS-1:0]                     bank_miss_ready;
  logic [BANKS-1:0]                     bank_fill_valid;
  logic [BANKS-1:0]                     bank_fill_beat;
  logic [BANKS-1:0][29:0]               bank_fill_line;
  logic [BANKS-1:0][3:0]                bank_fill_mip;
  logic [BANKS-1:0][3:0]                bank_fill_ways;
  logic [1:0][BEAT_W-1:0]               column_fill_data;
  logic [BANKS-1:0]                     bank_busy;
  logic                                 cfg_invalidate;

  logic                                 replay_valid;
  logic [127:0]                         replay_data;
  logic [QUAD_INFO_W-1:0]               replay_info;
  logic                                 replay_ready;
  logic [1:0]                           replay_take;

  // gather the ports
  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data = {req3_data, req2_data, req1_data, req0_data};
  assign rsp_credit = {rsp3_credit, rsp2_credit, rsp1_credit, rsp0_credit};

  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp0_data = rsp_data[0];
  assign rsp1_data = rsp_data[1];
  assign rsp2_data = rsp_data[2];
  assign rsp3_data = rsp_data[3];

  // reset
  tl1_reset_pipe #(
    .CORE_RESETS  (CORE_RESETS),
    .FRONT_RESETS (FRONT_RESETS)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_rst_n  (bank_rst_n),
    .core_rst_n  (core_rst_n),
    .front_rst_n (front_rst_n),
    .port_enable (port_enable)
  );

  // request buffers
  for (genvar k = 0; k < 2; k++) begin : g_request
    tl1_request_pair u_buffer (
      .clk          (clk),
      .rst_n        (front_rst_n[0]),
      .port_enable  (port_enable),
      .scan_en      (scan_en),
      .req_valid    (req_valid[2*k+1:2*k]),
      .req_ready    (req_ready[2*k+1:2*k]),
      .req_data     (req_data[2*k+1:2*k]),
      .head_valid   (head_valid[2*k+1:2*k]),
      .head_data    (head_data[2*k+1:2*k]),
      .head_bank    (head_bank[2*k+1:2*k]),
      .head_marked  (head_marked[2*k+1:2*k]),
      .head_slot    (head_slot[2*k+1:2*k]),
      .head_issue   (head_issue[2*k+1:2*k]),
      .mark_partner (mark_partner[2*k+1:2*k]),
      .mark_slot    (alloc_slot[k])
    );
  end

  // credits
  for (genvar p = 0; p < 4; p++) begin : g_credit
    tl1_credit_counter u_counter (
      .clk            (clk),
      .rst_n          (front_rst_n[1]),
      .check_enable   (port_enable),
      .credit_return  (rsp_credit[p]),
      .issue_unpaired (issue_unpaired[p]),
      .issue_first    (pair_first[p / 2]),
      .replay_take    (credit_replay[p]),
      .miss_return    (credit_miss[p]),
      .has_one        (credit_one[p]),
      .has_two        (credit_two[p]),
      .has_three      (credit_three[p])
    );
  end

  // crossbar
  tl1_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (front_rst_n[2]),
    .check_enable     (port_enable),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_bank        (head_bank),
    .head_marked      (head_marked),
    .head_slot        (head_slot),
    .head_issue       (head_issue),
    .mark_partner     (mark_partner),
    .credit_one       (credit_one),
    .credit_two       (credit_two),
    .pair_first       (pair_first),
    .slot_free        (slot_free),
    .alloc_slot       (alloc_slot),
    .hold             (hold),
    .event_valid      (event_valid),
    .event_kind       (event_kind),
    .event_side       (event_side),
    .event_slot       (event_slot),
    .issue_unpaired   (issue_unpaired),
    .issue_reserve    (issue_reserve),
    .issue_bank       (issue_bank),
    .bank_req_ready   (bank_req_ready),
    .bank_busy        (bank_busy),
    .reissue_valid    (reissue_valid),
    .reissue_info     (reissue_info),
    .bank_req_valid   (bank_req_valid),
    .bank_req_data    (bank_req_data),
    .bank_req_reissue (bank_req_reissue)
  );

  // join and response ports
  for (genvar k = 0; k < 2; k++) begin : g_join
    tl1_join #(
      .PAIR (k)
    ) u_join (
      .clk            (clk),
      .rst_n          (front_rst_n[3+k]),
      .port_enable    (port_enable),
      .scan_en        (scan_en),
      .event_valid    (event_valid[k]),
      .event_kind     (event_kind[k]),
      .event_side     (event_side[k]),
      .event_slot     (event_slot[k]),
      .issue_unpaired (issue_unpaired[2*k+1:2*k]),
      .issue_reserve  (issue_reserve[2*k+1:2*k]),
      .issue_bank     (issue_bank[2*k+1:2*k]),
      .slot_free      (slot_free[k]),
      .alloc_slot     (alloc_slot[k]),
      .hold           (hold[2*k+1:2*k]),
      .quad_valid     (quad_valid),
      .quad_hit       (quad_hit),
      .quad_data      (quad_data),
      .quad_info      (quad_info),
      .replay_valid   (replay_valid),
      .replay_data    (replay_data),
      .replay_info    (replay_info),
      .replay_take    (replay_take[k]),
      .credit_three   (credit_three[2*k+1:2*k]),
      .credit_replay  (credit_replay[2*k+1:2*k]),
      .credit_miss    (credit_miss[2*k+1:2*k]),
      .rsp_valid      (rsp_valid[2*k+1:2*k]),
      .rsp_data       (rsp_data[2*k+1:2*k])
    );
  end

  assign replay_ready = |replay_take;

  // miss path
  tl1_miss_path #(.CORE_RESETS(CORE_RESETS)) u_miss_path (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .port_rst_n       (rst_n),
    .check_enable     (port_enable),
    .scan_en          (scan_en),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_data        (miss_data),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .bank_miss_valid  (bank_miss_valid),
    .bank_miss_data   (bank_miss_data),
    .bank_miss_ready  (bank_miss_ready),
    .bank_fill_valid  (bank_fill_valid),
    .bank_fill_beat   (bank_fill_beat),
    .bank_fill_line   (bank_fill_line),
    .bank_fill_mip    (bank_fill_mip),
    .bank_fill_ways   (bank_fill_ways),
    .column_fill_data (column_fill_data),
    .bank_busy        (bank_busy),
    .cfg_invalidate   (cfg_invalidate),
    .replay_valid     (replay_valid),
    .replay_data      (replay_data),
    .replay_info      (replay_info),
    .replay_ready     (replay_ready)
  );

  // banks, column 0 holds banks 0 and 2
  tl1_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .req_valid      (bank_req_valid[0]),
    .req_data       (bank_req_data[0]),
    .req_reissue    (bank_req_reissue[0]),
    .req_ready      (bank_req_ready[0]),
    .reissue_valid  (reissue_valid[0]),
    .reissue_info   (reissue_info[0]),
    .quad_valid     (quad_valid[0]),
    .quad_hit       (quad_hit[0]),
    .quad_data      (quad_data[0]),
    .quad_info      (quad_info[0]),
    .miss_valid     (bank_miss_valid[0]),
    .miss_data      (bank_miss_data[0]),
    .miss_ready     (bank_miss_ready[0]),
    .fill_valid     (bank_fill_valid[0]),
    .fill_beat      (bank_fill_beat[0]),
    .fill_line      (bank_fill_line[0]),
    .fill_mip       (bank_fill_mip[0]),
    .fill_ways      (bank_fill_ways[0]),
    .fill_data      (column_fill_data[0]),
    .cfg_invalidate (cfg_invalidate),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0 * BANK_CHAINS +: BANK_CHAINS])
  );
  tl1_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .req_valid      (bank_req_valid[1]),
    .req_data       (bank_req_data[1]),
    .req_reissue    (bank_req_reissue[1]),
    .req_ready      (bank_req_ready[1]),
    .reissue_valid  (reissue_valid[1]),
    .reissue_info   (reissue_info[1]),
    .quad_valid     (quad_valid[1]),
    .quad_hit       (quad_hit[1]),
    .quad_data      (quad_data[1]),
    .quad_info      (quad_info[1]),
    .miss_valid     (bank_miss_valid[1]),
    .miss_data      (bank_miss_data[1]),
    .miss_ready     (bank_miss_ready[1]),
    .fill_valid     (bank_fill_valid[1]),
    .fill_beat      (bank_fill_beat[1]),
    .fill_line      (bank_fill_line[1]),
    .fill_mip       (bank_fill_mip[1]),
    .fill_ways      (bank_fill_ways[1]),
    .fill_data      (column_fill_data[1]),
    .cfg_invalidate (cfg_invalidate),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1 * BANK_CHAINS +: BANK_CHAINS])
  );
  tl1_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .req_valid      (bank_req_valid[2]),
    .req_data       (bank_req_data[2]),
    .req_reissue    (bank_req_reissue[2]),
    .req_ready      (bank_req_ready[2]),
    .reissue_valid  (reissue_valid[2]),
    .reissue_info   (reissue_info[2]),
    .quad_valid     (quad_valid[2]),
    .quad_hit       (quad_hit[2]),
    .quad_data      (quad_data[2]),
    .quad_info      (quad_info[2]),
    .miss_valid     (bank_miss_valid[2]),
    .miss_data      (bank_miss_data[2]),
    .miss_ready     (bank_miss_ready[2]),
    .fill_valid     (bank_fill_valid[2]),
    .fill_beat      (bank_fill_beat[2]),
    .fill_line      (bank_fill_line[2]),
    .fill_mip       (bank_fill_mip[2]),
    .fill_ways      (bank_fill_ways[2]),
    .fill_data      (column_fill_data[0]),
    .cfg_invalidate (cfg_invalidate),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2 * BANK_CHAINS +: BANK_CHAINS])
  );
  tl1_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .req_valid      (bank_req_valid[3]),
    .req_data       (bank_req_data[3]),
    .req_reissue    (bank_req_reissue[3]),
    .req_ready      (bank_req_ready[3]),
    .reissue_valid  (reissue_valid[3]),
    .reissue_info   (reissue_info[3]),
    .quad_valid     (quad_valid[3]),
    .quad_hit       (quad_hit[3]),
    .quad_data      (quad_data[3]),
    .quad_info      (quad_info[3]),
    .miss_valid     (bank_miss_valid[3]),
    .miss_data      (bank_miss_data[3]),
    .miss_ready     (bank_miss_ready[3]),
    .fill_valid     (bank_fill_valid[3]),
    .fill_beat      (bank_fill_beat[3]),
    .fill_line      (bank_fill_line[3]),
    .fill_mip       (bank_fill_mip[3]),
    .fill_ways      (bank_fill_ways[3]),
    .fill_data      (column_fill_data[1]),
    .cfg_invalidate (cfg_invalidate),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3 * BANK_CHAINS +: BANK_CHAINS])
  );

  // The top's own chains are stitched at scan insertion.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
