// Miss table

module tl1_miss_table
  import tl1_pkg::*;
#(
  parameter int KEY_W = 48
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // bank misses
  input  logic [BANKS-1:0]                      bank_miss_valid,
  input  logic [BANKS-1:0][BANK_REQ_W-1:0]      bank_miss_data,
  output logic [BANKS-1:0]                      bank_miss_ready,

  // list appends
  output logic                                  list_write_enable,
  output logic [6:0]                            list_write_addr,
  output logic [63:0]                           list_write_data,

  // fill arrival
  input  logic                                  fill_arrive,
  input  logic [MISS_TAG_W-1:0]                 fill_entry,
  output logic                                  fill_accept,

  // replayed records
  input  logic                                  consume,
  input  logic [MISS_TAG_W-1:0]                 consume_entry,
  input  logic [6:0]                            consume_addr,
  input  logic [6:0]                            consume_next,

  // line reads loaded on the miss link
  input  logic                                  read_sent,
  input  logic [MISS_ENTRIES-1:0]               read_grant,
  input  logic [3:0][3:0]                       class_mask,
  input  logic                                  read_transferred,
  input  logic [MISS_TAG_W-1:0]                 read_transferred_entry,

  // bank installs
  input  logic                                  install_started,
  input  logic [MISS_ENTRIES-1:0]               started_grant,
  input  logic                                  install_close,
  input  logic [MISS_TAG_W-1:0]                 close_entry,

  // invalidate
  input  logic                                  invalidate_mark,

  // entry state
  output logic [MISS_ENTRIES-1:0][KEY_W-1:0]    entry_key,
  output logic [MISS_ENTRIES-1:0][3:0]          entry_mask,
  output logic [MISS_ENTRIES-1:0][6:0]          entry_head,
  output logic [MISS_ENTRIES-1:0][6:0]          entry_tail,
  output logic [MISS_ENTRIES-1:0]               entry_empty,
  output logic [MISS_ENTRIES-1:0]               entry_filled,
  output logic [MISS_ENTRIES-1:0]               entry_read_wait,
  output logic [MISS_ENTRIES-1:0]               entry_install_pending
);

  localparam int N = MISS_ENTRIES;
  localparam int FREE_RECORDS = LIST_RECORDS - MISS_ENTRIES;

  // entry status
  logic [N-1:0] live;
  logic [N-1:0] filled;
  logic [N-1:0] read_wait;
  logic [N-1:0] read_link;
  logic [N-1:0] install_pending;
  logic [N-1:0] installing;
  logic [N-1:0] closed;
  logic         fill_named;
  logic [N-1:0][6:0] head;
  logic [N-1:0][6:0] tail;
  logic [N-1:0][3:0] mask;

  // free entries and records
  logic                    entry_candidate_valid;
  logic [MISS_TAG_W-1:0]   entry_candidate;
  logic [4:0]              entries_free;
  logic [LIST_RECORDS-1:0] record_free;
  logic                    record_candidate_valid;
  logic [6:0]              record_candidate;
  logic [6:0]              records_free;

  // intake pipeline
  logic [BANKS-1:0]        bank_grant;
  logic                    bank_grant_valid;
  logic [BANKS-1:0]        offer_ready;
  logic                    transfer;
  logic [1:0]              offer_bank;
  logic [BANK_REQ_W-1:0]   offer_data;
  logic                    m1_valid;
  logic [BANK_REQ_W-1:0]   m1_request;
  logic [1:0]              m1_bank;
  logic [KEY_W-1:0]        m1_key;
  logic                    m2_valid;
  logic [BANK_REQ_W-1:0]   m2_request;
  logic [1:0]              m2_bank;
  logic [KEY_W-1:0]        m2_key;
  logic [N-1:0]            m2_match;
  logic [N-1:0]            m1_match_next;
  logic [N-1:0]            merge_hit;
  logic                    allocate;
  logic [N-1:0]            target;
  logic [6:0]              target_tail;
  logic                    room;

  logic [N-1:0][KEY_W-1:0] entry_key_q;
  logic [6:0]              record_candidate_next;
  logic                    record_free_any;

  // release
  logic [N-1:0]            releasable;
  logic                    release_valid;
  logic [MISS_TAG_W-1:0]   release_entry;

  assign entry_key = entry_key_q;
  assign entry_mask = mask;
  assign entry_head = head;
  assign entry_tail = tail;

  // one head and tail compare per entry, shared with the replay walk
  for (genvar k = 0; k < N; k++) begin : g_empty
    assign entry_empty[k] = head[k] == tail[k];
  end
  assign entry_filled = filled;
  assign entry_read_wait = read_wait;
  assign entry_install_pending = install_pending;

  // pick one bank miss per cycle
  tl1_round_robin #(.WIDTH(BANKS)) u_bank_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (bank_miss_valid),
    .advance     (room),
    .grant_index (),
    .grant       (bank_grant),
    .grant_valid (bank_grant_valid)
  );

  assign transfer = |(bank_miss_valid & bank_miss_ready);

  // Offer the next cycle only when every request already taken, and one more, can allocate
  // an entry and a record. Releases are not counted, so the check is conservative.
  // The bank's miss_valid arrives late, so the check is made with and without a
  // transfer now, and the transfer selects the result.
  always_comb begin
    logic [6:0] need;
    logic       room_idle;
    logic       room_busy;
    need = 7'd1 + {6'd0, m2_valid} + {6'd0, m1_valid};
    room_idle = ({2'b00, entries_free} >= need) && (records_free >= need);
    room_busy = ({2'b00, entries_free} > need) && (records_free > need);
    room = transfer ? room_busy : room_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ready <= '0;
    end else begin
      offer_ready <= bank_grant & {BANKS{room}};
    end
  end

  // take nothing in the first reset cycle
  assign bank_miss_ready = offer_ready & {BANKS{rst_n}};

  // M1: key compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_bank <= '0;
    end else begin
      m1_valid <= transfer;
      if (transfer) begin
        m1_bank <= offer_bank;
      end
    end
  end

  // Select the offered bank by the registered offer alone, so that the banks' miss_valid
  // and the reset reach only the enables of the M1 registers (run top-timing-1). At most
  // one bank is offered, and a transfer comes only from that bank.
  always_comb begin
    offer_bank = '0;
    offer_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (offer_ready[b]) begin
        offer_bank = b[1:0];
      end
      offer_data = offer_data | (bank_miss_data[b] & {BANK_REQ_W{offer_ready[b]}});
    end
  end

  tl1_gated_register #(.WIDTH(BANK_REQ_W)) u_m1_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (transfer),
    .d       (offer_data),
    .q       (m1_request)
  );

  assign m1_key = {m1_request[BANK_REQ_TEX_LSB +: 12], m1_request[BANK_REQ_MIP_LSB +: 4],
                   m1_request[BANK_REQ_LINE_LSB +: 30], m1_bank};
  assign m2_key = {m2_request[BANK_REQ_TEX_LSB +: 12], m2_request[BANK_REQ_MIP_LSB +: 4],
                   m2_request[BANK_REQ_LINE_LSB +: 30], m2_bank};

  // Compare the entry being allocated in M2 against the M1 key instead of its old key,
  // so that back-to-back misses to one line merge.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (allocate && entry_candidate == e[MISS_TAG_W-1:0]) begin
        m1_match_next[e] = (m1_key == m2_key);
      end else begin
        m1_match_next[e] = (entry_key_q[e] == m1_key);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_bank <= '0;
      m2_match <= '0;
    end else begin
      m2_valid <= m1_valid;
      if (m1_valid) begin
        m2_bank <= m1_bank;
        m2_match <= m1_match_next;
      end
    end
  end

  tl1_gated_register #(.WIDTH(BANK_REQ_W)) u_m2_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (m1_valid),
    .d       (m1_request),
    .q       (m2_request)
  );

  // M2: merge or allocate. A free entry keeps its empty tail record, which takes the
  // allocating request, so every request uses exactly one new record.
  assign merge_hit = m2_match & live & ~closed;
  assign allocate = m2_valid && !(|merge_hit);

  // Keep the target one-hot. At most one live entry that is not closed holds a key,
  // so a merge hits one entry. The encoded target's priority chain over 24 entries
  // missed setup into the tails by 139.1 ps at global route (run top-timing-2).
  always_comb begin
    target_tail = '0;
    for (int e = 0; e < N; e++) begin
      target[e] = merge_hit[e] || (allocate && entry_candidate == e[MISS_TAG_W-1:0]);
      target_tail = target_tail | (tail[e] & {7{target[e]}});
    end
  end

  // Append the record in the next cycle. A record holds the next pointer in [38:32],
  // the slot in [28:26], the port in [25:24], the pair ID in [23:16] and the offsets in [15:0].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write_enable <= 1'b0;
    end else begin
      list_write_enable <= m2_valid;
      if (m2_valid) begin
        list_write_addr <= target_tail;
      end
    end
  end

  tl1_gated_register #(.WIDTH(64)) u_list_write_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (m2_valid),
    .d       ({25'd0, record_candidate, 3'd0,
               m2_request[BANK_REQ_SLOT_LSB +: 3],
               m2_request[BANK_REQ_PORT_LSB +: 2],
               m2_request[BANK_REQ_PAIR_LSB +: 8],
               m2_request[BANK_REQ_OFFS_LSB +: 16]}),
    .q       (list_write_data)
  );

  // entry keys
  for (genvar k = 0; k < N; k++) begin : g_key
    logic             load;
    logic [KEY_W-1:0] key;

    assign load = allocate && entry_candidate == k;

    tl1_gated_register #(.WIDTH(KEY_W)) u_key (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (load),
      .d       (m2_key),
      .q       (key)
    );

    assign entry_key_q[k] = key;
  end

  // Accept a fill only for a tag that names an entry, and only once that entry's read
  // has transferred. The tag's range is checked first, since the status vectors hold
  // N entries and a 5-bit tag reaches past them.
  assign fill_named = fill_entry < MISS_TAG_W'(N);
  assign fill_accept = fill_arrive && fill_named && live[fill_entry] && !read_wait[fill_entry]
                       && !read_link[fill_entry] && !filled[fill_entry];

  // release one finished entry per cycle
  always_comb begin
    for (int e = 0; e < N; e++) begin
      releasable[e] = live[e] && filled[e] && closed[e] && !install_pending[e] && !installing[e]
                      && entry_empty[e];
    end
    release_valid = |releasable;
    release_entry = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (releasable[e]) begin
        release_entry = e[MISS_TAG_W-1:0];
      end
    end
  end

  // entry status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      filled <= '0;
      read_wait <= '0;
      read_link <= '0;
      install_pending <= '0;
      installing <= '0;
      closed <= '0;
      for (int e = 0; e < N; e++) begin
        head[e] <= 7'(e);
        tail[e] <= 7'(e);
      end
    end else begin
      for (int e = 0; e < N; e++) begin
        // allocate
        if (allocate && entry_candidate == e[MISS_TAG_W-1:0]) begin
          live[e] <= 1'b1;
          read_wait[e] <= 1'b1;
        end

        // append
        if (m2_valid && target[e]) begin
          tail[e] <= record_candidate;
        end

        // replay
        if (consume && consume_entry == e[MISS_TAG_W-1:0]) begin
          head[e] <= consume_next;
        end

        // read loaded on the miss link, then transferred
        if (read_sent && read_grant[e]) begin
          read_wait[e] <= 1'b0;
          read_link[e] <= 1'b1;
        end
        if (read_transferred && read_transferred_entry == e[MISS_TAG_W-1:0]) begin
          read_link[e] <= 1'b0;
        end

        // Mark a fill whose class may take no way as closed, so that its entry drains
        // and later misses to the line allocate afresh.
        if (fill_accept && fill_entry == e[MISS_TAG_W-1:0]) begin
          filled[e] <= 1'b1;
          if (mask[e] == 4'b0000) begin
            closed[e] <= 1'b1;
          end else if (!closed[e]) begin
            install_pending[e] <= 1'b1;
          end
        end

        // install started
        if (install_started && started_grant[e]) begin
          install_pending[e] <= 1'b0;
          installing[e] <= 1'b1;
        end

        // merge window over
        if (install_close && close_entry == e[MISS_TAG_W-1:0]) begin
          installing[e] <= 1'b0;
          closed[e] <= 1'b1;
        end

        // invalidate
        if (invalidate_mark && live[e]) begin
          closed[e] <= 1'b1;
          install_pending[e] <= 1'b0;
        end

        // release
        if (release_valid && release_entry == e[MISS_TAG_W-1:0]) begin
          live[e] <= 1'b0;
          filled[e] <= 1'b0;
          closed[e] <= 1'b0;
        end
      end
    end
  end

  // Follow the class mask while the entry's read waits, so that the mask held is the
  // one in force when the read was loaded. Capturing it at the load put the read
  // arbiter and the key select ahead of 96 enables (run top-synth-3).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= {N{4'b1111}};
    end else begin
      for (int e = 0; e < N; e++) begin
        if (read_wait[e]) begin
          mask[e] <= class_mask[entry_key_q[e][KEY_W-1 -: 2]];
        end
      end
    end
  end

  // free entry candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_candidate_valid <= 1'b0;
      entry_candidate <= '0;
      entries_free <= 5'(N);
    end else begin
      if (!entry_candidate_valid || allocate) begin
        entry_candidate_valid <= 1'b0;
        for (int e = N - 1; e >= 0; e--) begin
          if (!live[e] && !(entry_candidate_valid && entry_candidate == e[MISS_TAG_W-1:0])) begin
            entry_candidate_valid <= 1'b1;
            entry_candidate <= e[MISS_TAG_W-1:0];
          end
        end
      end
      entries_free <= entries_free - {4'd0, allocate} + {4'd0, release_valid};
    end
  end

  // first free record
  always_comb begin
    record_candidate_next = '0;
    record_free_any = |record_free;
    for (int r = LIST_RECORDS - 1; r >= 0; r--) begin
      if (record_free[r]) begin
        record_candidate_next = 7'(r);
      end
    end
  end

  // free record candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < LIST_RECORDS; r++) begin
        record_free[r] <= (r >= N);
      end
      record_candidate_valid <= 1'b0;
      record_candidate <= '0;
      records_free <= 7'(FREE_RECORDS);
    end else begin
      if (!record_candidate_valid || m2_valid) begin
        record_candidate_valid <= record_free_any;
        record_candidate <= record_candidate_next;
      end
      for (int r = 0; r < LIST_RECORDS; r++) begin
        if ((!record_candidate_valid || m2_valid) && record_free_any && record_candidate_next == 7'(r)) begin
          record_free[r] <= 1'b0;
        end
        if (consume && consume_addr == 7'(r)) begin
          record_free[r] <= 1'b1;
        end
      end
      records_free <= records_free - {6'd0, m2_valid} + {6'd0, consume};
    end
  end

endmodule
