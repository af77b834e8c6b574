// Replay walker

module tl1_replay_walker
  import tl1_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_enable,
  input  logic                          scan_en,

  // list appends
  input  logic                          list_write_enable,
  input  logic [6:0]                    list_write_addr,
  input  logic [63:0]                   list_write_data,

  // fill register
  input  logic                          line_accept,
  input  logic [MISS_TAG_W-1:0]         line_tag,

  // entries
  input  logic [MISS_ENTRIES-1:0][6:0]  entry_head,
  input  logic [MISS_ENTRIES-1:0][6:0]  entry_tail,
  input  logic [MISS_ENTRIES-1:0]       entry_empty,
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
  logic [MISS_ENTRIES-1:0] waiting;
  logic [MISS_ENTRIES-1:0] pending;
  logic [MISS_ENTRIES-1:0] pick_above;
  logic [MISS_ENTRIES-1:0] chosen_pending;
  logic [MISS_ENTRIES-1:0] pick_boundary;
  logic [MISS_TAG_W-1:0]   pick_next;
  logic                    pick_next_valid;
  logic                    use_pick;
  logic                    walk_continues;
  logic [MISS_TAG_W-1:0]   resume_entry;
  logic [6:0]              resume_head;

  // W0 issue
  logic                    issue;
  logic [MISS_TAG_W-1:0]   issue_entry;
  logic [6:0]              issue_addr;
  logic                    active_next;
  logic                    issue_tail;

  // W1 record and staging read
  logic                    w1_valid;
  logic [MISS_TAG_W-1:0]   w1_entry;
  logic [6:0]              w1_addr;
  logic                    w1_is_tail;
  logic                    w1_stage_read;
  logic                    w1_stage_ok;
  logic                    w1_forward;
  logic [63:0]             w1_forward_data;
  logic                    append_valid;
  logic [6:0]              append_addr;
  logic [63:0]             w1_record;
  logic                    w1_record_ok;

  // W2 texel select
  logic                    w2_valid;
  logic [28:0]             w2_record;
  logic [LINE_BITS-1:0]    w2_line;
  logic [127:0]            w2_texels;

  // output queue
  logic [1:0]              occupancy;
  logic                    fifo_space;
  logic                    pop;
  logic [ITEM_W-1:0]       item_in;
  logic [2:0][ITEM_W-1:0]  item;
  logic [1:0]              shift;
  logic [2:0]              load;

  tl1_sram_list u_list (
    .clk          (clk),
    .read_enable  (list_read_enable),
    .read_addr    (list_read_addr),
    .read_data    (list_read_data),
    .write_enable (list_write_enable),
    .write_addr   (list_write_addr),
    .write_data   (list_write_data)
  );

  // W1: record out of the list, or the append written in the read cycle
  assign w1_record = w1_forward ? w1_forward_data : list_read_data;

  // W1 reads the entry's staging line, one cycle after the list, so that the texel
  // select in W2 starts from registered offsets. A bank beat that reads another line
  // in either half makes the walk read the record again.
  assign w1_stage_read = w1_valid && !w1_is_tail;
  assign w1_stage_ok = !(stage_a_enable && stage_a_entry != w1_entry)
                       && !(stage_b_enable && stage_b_entry != w1_entry);
  assign w1_record_ok = w1_stage_read && entry_filled[w1_entry];
  assign consume = w1_record_ok && w1_stage_ok && fifo_space;
  assign consume_entry = w1_entry;
  assign consume_addr = w1_addr;
  assign consume_next = w1_record[38:32];

  assign walk_stage_enable = w1_stage_read;
  assign walk_stage_entry = w1_entry;

  // W2: register the record, then select texels from the staging line
  always_ff @(posedge clk) begin
    if (!rst_n)
      w2_valid <= 1'b0;
    else
      w2_valid <= consume;
  end

  tl1_gated_register #(.WIDTH(29)) u_record (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (consume),
    .d       (w1_record[28:0]),
    .q       (w2_record)
  );

  assign w2_line = {half_b_data, half_a_data};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      w2_texels[32*i +: 32] = w2_line[32*w2_record[4*i +: 4] +: 32];
    end
  end

  assign item_in = {w2_record[28:26], w2_record[25:24], w2_record[23:16], w2_texels};

  // The walk either resumes its own entry or starts the picked one, so one head
  // read serves both.
  assign resume_entry = (active && !w1_valid) ? walk_entry : pick_entry;
  assign resume_head = entry_head[resume_entry];

  // W0: choose the next read. The walk in progress goes first, then another entry with
  // waiting records in round-robin order, and a new fill only when neither is there.
  // A fill that arrives during a walk waits for the pick, so no walk is abandoned and
  // every filled entry is walked within one turn of the others.
  // A read of an entry's head finds its tail when the entry is empty, so only the next
  // record of a walk needs a compare. Comparing every read address with its entry's tail
  // missed setup into w1_is_tail by 152.4 ps at global route (run top-timing-2).
  always_comb begin
    issue = 1'b0;
    issue_entry = walk_entry;
    issue_addr = w1_addr;
    issue_tail = entry_empty[resume_entry];
    active_next = active;
    use_pick = 1'b0;
    if (w1_valid && consume) begin
      issue = 1'b1;
      issue_addr = consume_next;
      issue_tail = consume_next == entry_tail[walk_entry];
    end else if (w1_record_ok) begin
      issue = fifo_space;
      issue_addr = w1_addr;
      issue_tail = w1_is_tail;
    end else if (active && !w1_valid) begin
      issue = fifo_space;
      issue_addr = resume_head;
    end else if (pick_valid) begin
      issue = 1'b1;
      issue_entry = pick_entry;
      issue_addr = resume_head;
      active_next = 1'b1;
      use_pick = 1'b1;
    end else if (line_accept) begin
      issue = 1'b1;
      issue_entry = line_tag;
      issue_addr = entry_head[line_tag];
      issue_tail = entry_empty[line_tag];
      active_next = 1'b1;
    end else begin
      active_next = 1'b0;
    end
  end

  assign list_read_enable = issue;
  assign list_read_addr = issue_addr;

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
      w1_is_tail <= issue_tail;
    end
  end

  // Keep the last append and compare its address in W1. The compare at W0 on the
  // read address put the walk's whole issue decision ahead of the forward register's
  // clock gate, which missed setup by 231.8 ps at global route (run top-timing-2).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= list_write_enable;
    end
    append_addr <= list_write_addr;
  end

  assign w1_forward = append_valid && append_addr == w1_addr;

  tl1_gated_register #(.WIDTH(64)) u_forward (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (list_write_enable),
    .d       (list_write_data),
    .q       (w1_forward_data)
  );

  // Entries with records to replay, other than the one being walked or picked. A fill
  // starts a walk only when no walk continues and no pick is held, so its entry needs no
  // test here.
  assign walk_continues = w1_record_ok || (active && !w1_valid);

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      waiting[e] = entry_filled[e] && !entry_empty[e];
      pending[e] = waiting[e]
                   && !(walk_continues ? walk_entry == e[MISS_TAG_W-1:0]
                                       : pick_valid && pick_entry == e[MISS_TAG_W-1:0]);
    end
  end

  // pick the first pending entry above the boundary, else the first one
  assign chosen_pending = (|(pending & pick_above)) ? pending & pick_above : pending;

  always_comb begin
    pick_next = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (chosen_pending[e])
        pick_next = e[MISS_TAG_W-1:0];
    end
    pick_next_valid = |pending;
  end

  // move the boundary past the entry whose walk starts
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      pick_boundary[e] = e[MISS_TAG_W-1:0] > pick_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_above <= '1;
    else if (use_pick)
      pick_above <= pick_boundary;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
    end else begin
      pick_valid <= pick_next_valid;
      pick_entry <= pick_next;
    end
  end

  // three-entry output queue
  // The third entry covers the quad in W2, which was counted when it was consumed in W1.
  assign fifo_space = 3'(occupancy) + 3'(w2_valid) < 3'd3;
  assign replay_valid = occupancy != 2'd0 && rst_n;
  assign pop = replay_valid && replay_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy + {1'b0, w2_valid} - {1'b0, pop};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_item
    if (i < 2) begin : g_shift
      assign shift[i] = pop && occupancy > 2'(i + 1);
      assign load[i] = shift[i] || (w2_valid && occupancy - {1'b0, pop} == 2'(i));

      tl1_gated_register #(.WIDTH(ITEM_W)) u_item (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (load[i]),
        .d       (shift[i] ? item[i+1] : item_in),
        .q       (item[i])
      );
    end else begin : g_last
      assign load[i] = w2_valid && occupancy - {1'b0, pop} == 2'(i);

      tl1_gated_register #(.WIDTH(ITEM_W)) u_item (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (load[i]),
        .d       (item_in),
        .q       (item[i])
      );
    end
  end

  assign replay_data = item[0][127:0];
  assign replay_info = item[0][ITEM_W-1:128];

  // check that the walk never reads a staging line in its write cycle
  // The check is held off by check_enable, which also takes the rst_n port,
  // because the registered reset is undefined in the first cycles after power-on.
  always_ff @(posedge clk) begin
    if (check_enable && w1_record_ok) begin
      assert (!(line_accept && line_tag == w1_entry));
    end
  end

endmodule
