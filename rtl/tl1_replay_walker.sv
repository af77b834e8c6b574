// Replay walker

module tl1_replay_walker
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // list appends
  input  logic                          list_write_enable,
  input  logic [6:0]                    list_write_addr,
  input  logic [63:0]                   list_write_data,

  // fill register
  input  logic                          line_fresh,
  input  logic                          line_accept,
  input  logic [MISS_TAG_W-1:0]         line_tag,
  input  logic [LINE_BITS-1:0]          line_data,

  // entries
  input  logic [MISS_ENTRIES-1:0][6:0]  entry_head,
  input  logic [MISS_ENTRIES-1:0][6:0]  entry_tail,
  input  logic [MISS_ENTRIES-1:0]       entry_filled,
  output logic                          consume,
  output logic [MISS_TAG_W-1:0]         consume_entry,
  output logic [6:0]                    consume_addr,
  output logic [6:0]                    consume_next,

  // staging
  input  logic                          stage_a_enable,
  input  logic [MISS_TAG_W-1:0]         stage_a_entry,
  input  logic                          stage_b_enable,
  input  logic [MISS_TAG_W-1:0]         stage_b_entry,
  output logic                          walk_stage_enable,
  output logic [MISS_TAG_W-1:0]         walk_stage_entry,
  input  logic [BEAT_W-1:0]             half_a_data,
  input  logic [BEAT_W-1:0]             half_b_data,

  // replayed quads
  output logic                          replay_valid,
  output logic [127:0]                  replay_data,
  output logic [QUAD_INFO_W-1:0]        replay_info,
  input  logic                          replay_ready
);

  localparam int ITEM_W = 128 + QUAD_INFO_W;

  // list macro
  logic                    list_read_enable;
  logic [6:0]              list_read_addr;
  logic [63:0]             list_read_data;

  // walk state
  logic                    active;
  logic [MISS_TAG_W-1:0]   walk_entry;
  logic                    pick_valid;
  logic [MISS_TAG_W-1:0]   pick_entry;
  logic [MISS_ENTRIES-1:0] pending;
  logic [MISS_TAG_W-1:0]   pick_next;
  logic                    pick_next_valid;
  logic                    use_pick;
  logic                    fill_ready;

  // W0 issue
  logic                    issue;
  logic [MISS_TAG_W-1:0]   issue_entry;
  logic [6:0]              issue_addr;
  logic                    active_next;

  // W1 record
  logic                    w1_valid;
  logic [MISS_TAG_W-1:0]   w1_entry;
  logic [6:0]              w1_addr;
  logic                    w1_is_tail;
  logic                    w1_stage_ok;
  logic                    w1_stale;
  logic                    w1_forward;
  logic [63:0]             w1_forward_data;
  logic [63:0]             w1_record;
  logic                    w1_from_fill;
  logic                    w1_record_ok;
  logic                    w1_data_ok;
  logic [LINE_BITS-1:0]    w1_line;
  logic [127:0]            w1_texels;

  // output queue
  logic [1:0]              occupancy;
  logic                    fifo_space;
  logic                    pop;
  logic [ITEM_W-1:0]       item_in;
  logic [ITEM_W-1:0]       item_0;
  logic [ITEM_W-1:0]       item_1;
  logic                    load_0;
  logic                    load_1;

  tl1_sram_list u_list (
    .clk          (clk),
    .read_enable  (list_read_enable),
    .read_addr    (list_read_addr),
    .read_data    (list_read_data),
    .write_enable (list_write_enable),
    .write_addr   (list_write_addr),
    .write_data   (list_write_data)
  );

  // The fill register holds a filled entry's line until the next fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else if (line_fresh) begin
      fill_ready <= line_accept;
    end
  end

  // W1: record out of the list, or the append written in the read cycle
  assign w1_record = w1_forward ? w1_forward_data : list_read_data;
  assign w1_from_fill = (line_fresh ? line_accept : fill_ready) && line_tag == w1_entry;

  // The staging copy is stale when the line was written in the read cycle or a beat
  // took the half's read port for another line. The record is then read again.
  assign w1_data_ok = w1_from_fill || (w1_stage_ok && !w1_stale);
  assign w1_record_ok = w1_valid && !w1_is_tail && entry_filled[w1_entry];
  assign consume = w1_record_ok && w1_data_ok && fifo_space;
  assign consume_entry = w1_entry;
  assign consume_addr = w1_addr;
  assign consume_next = w1_record[38:32];

  // select texels
  assign w1_line = w1_from_fill ? line_data : {half_b_data, half_a_data};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      w1_texels[32*i +: 32] = w1_line[32*w1_record[4*i +: 4] +: 32];
    end
  end

  assign item_in = {w1_record[28:26], w1_record[25:24], w1_record[23:16], w1_texels};

  // W0: choose the next read. A new fill goes first, then the walk in progress, then
  // another entry with waiting records.
  always_comb begin
    issue = 1'b0;
    issue_entry = walk_entry;
    issue_addr = w1_addr;
    active_next = active;
    use_pick = 1'b0;
    if (line_accept) begin
      issue = 1'b1;
      issue_entry = line_tag;
      issue_addr = entry_head[line_tag];
      active_next = 1'b1;
    end else if (w1_valid && consume) begin
      issue = 1'b1;
      issue_addr = consume_next;
    end else if (w1_record_ok) begin
      issue = occupancy != 2'd2;
      issue_addr = w1_addr;
    end else if (active && !w1_valid) begin
      issue = occupancy != 2'd2;
      issue_addr = entry_head[walk_entry];
    end else if (pick_valid) begin
      issue = 1'b1;
      issue_entry = pick_entry;
      issue_addr = entry_head[pick_entry];
      active_next = 1'b1;
      use_pick = 1'b1;
    end else begin
      active_next = 1'b0;
    end
  end

  assign list_read_enable = issue;
  assign list_read_addr = issue_addr;
  assign walk_stage_enable = issue && !line_accept;
  assign walk_stage_entry = issue_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      walk_entry <= '0;
      w1_valid <= 1'b0;
    end else begin
      active <= active_next;
      walk_entry <= issue_entry;
      w1_valid <= issue;
    end
    if (issue) begin
      w1_entry <= issue_entry;
      w1_addr <= issue_addr;
      w1_is_tail <= issue_addr == entry_tail[issue_entry];
      w1_stage_ok <= (!stage_a_enable || stage_a_entry == issue_entry)
                     && (!stage_b_enable || stage_b_entry == issue_entry);
      w1_stale <= line_accept && line_tag == issue_entry;
      w1_forward <= list_write_enable && list_write_addr == issue_addr;
    end
  end

  tl1_gated_register #(.WIDTH(64)) u_forward (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (issue && list_write_enable && list_write_addr == issue_addr),
    .d       (list_write_data),
    .q       (w1_forward_data)
  );

  // entries with records to replay, other than the one being walked
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      pending[e] = entry_filled[e] && entry_head[e] != entry_tail[e]
                   && !(active_next && issue_entry == e[MISS_TAG_W-1:0]);
    end
  end

  tl1_round_robin #(.WIDTH(MISS_ENTRIES)) u_pick_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pending),
    .advance     (use_pick),
    .grant_index (pick_next),
    .grant_valid (pick_next_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
    end else begin
      pick_valid <= pick_next_valid;
      pick_entry <= pick_next;
    end
  end

  // two-entry output queue
  assign fifo_space = occupancy != 2'd2;
  assign replay_valid = occupancy != 2'd0 && rst_n;
  assign pop = replay_valid && replay_ready;
  assign load_0 = (consume && (occupancy == 2'd0 || (occupancy == 2'd1 && pop)))
                  || (pop && occupancy == 2'd2);
  assign load_1 = consume && occupancy == 2'd1 && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy + {1'b0, consume} - {1'b0, pop};
    end
  end

  tl1_gated_register #(.WIDTH(ITEM_W)) u_item_0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (load_0),
    .d       (occupancy == 2'd2 ? item_1 : item_in),
    .q       (item_0)
  );

  tl1_gated_register #(.WIDTH(ITEM_W)) u_item_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (load_1),
    .d       (item_in),
    .q       (item_1)
  );

  assign replay_data = item_0[127:0];
  assign replay_info = item_0[ITEM_W-1:128];

endmodule
