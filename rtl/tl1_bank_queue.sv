// Bank hit-under-miss queue

module tl1_bank_queue
  import tl1_pkg::*;
(
  input  logic                           clk,
  input  logic                           bank_rst_n,
  input  logic                           scan_en,

  // new requests in B0 and B1
  input  logic                           s0_request,
  input  logic                           s1_request,

  // re-issue granted, now in B0
  input  logic                           s0_reissue,
  output logic [$clog2(HUM_DEPTH)-1:0]   s0_entry,
  output logic [BANK_REQ_W-1:0]          s0_payload,

  // fill beat 1 in B0
  input  logic                           s0_install,
  input  logic [TAG_W+$clog2(SETS)-1:0]  s0_line_mip,

  // lookup result in B2
  input  logic                           s2_request,
  input  logic                           s2_reissue,
  input  logic [$clog2(HUM_DEPTH)-1:0]   s2_entry,
  input  logic                           s2_hit,
  input  logic                           s2_late_mark,
  input  logic [BANK_REQ_W-1:0]          s2_payload,

  output logic                           req_ready,

  // re-issue offer
  output logic                           reissue_valid,
  output logic [QUAD_INFO_W-1:0]         reissue_info,
  input  logic                           req_reissue,

  // miss offer
  output logic                           miss_valid,
  output logic [BANK_REQ_W-1:0]          miss_data,
  input  logic                           miss_ready
);

  localparam int ENTRY_W = $clog2(HUM_DEPTH);
  localparam int COUNT_W = $clog2(HUM_DEPTH + 4);
  localparam int LINE_W = BANK_REQ_PORT_LSB - BANK_REQ_LINE_LSB;
  localparam int MIP_W = BANK_REQ_TEX_LSB - BANK_REQ_MIP_LSB;

  // Entry state. A waiting entry is valid with mark and flight low. A marked
  // entry waits for re-issue, and an entry in flight is running B0 to B2 again.
  logic [HUM_DEPTH-1:0]                  entry_valid;
  logic [HUM_DEPTH-1:0]                  entry_mark;
  logic [HUM_DEPTH-1:0]                  entry_flight;
  logic [BANK_REQ_W-1:0]                 entry_payload [HUM_DEPTH];

  logic [HUM_DEPTH-1:0]                  miss_offer;
  logic [HUM_DEPTH-1:0]                  reissue_offer;
  logic [HUM_DEPTH-1:0]                  taken;

  // pick a free entry for a new miss
  logic [HUM_DEPTH-1:0] first_free;
  logic [HUM_DEPTH-1:0] allocate;

  always_comb begin
    first_free = '0;
    for (int i = HUM_DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free = HUM_DEPTH'(1) << i;
      end
    end
  end

  assign allocate = first_free & {HUM_DEPTH{s2_request && !s2_hit}};

  // store the request of a new miss
  for (genvar i = 0; i < HUM_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [BANK_REQ_W-1:0] payload;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i] || !bank_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= s2_payload;
    end

    assign entry_payload[i] = payload;
  end

  // Order the entries by arrival. Bit HUM_DEPTH*i+j of earlier is high when
  // entry j entered before entry i. One flip-flop serves each pair.
  logic [HUM_DEPTH*HUM_DEPTH-1:0] earlier;

  for (genvar i = 0; i < HUM_DEPTH; i++) begin : g_age_row
    assign earlier[HUM_DEPTH*i+i] = 1'b0;
    for (genvar j = i + 1; j < HUM_DEPTH; j++) begin : g_age
      logic first_older;

      always_ff @(posedge clk) begin
        if (allocate[j]) begin
          first_older <= 1'b1;
        end else if (allocate[i]) begin
          first_older <= 1'b0;
        end
      end

      assign earlier[HUM_DEPTH*j+i] = first_older;
      assign earlier[HUM_DEPTH*i+j] = !first_older;
    end
  end

  // Keep last cycle's re-issue offer. A grant changes its entry one cycle late,
  // from the B0 register, and the B0 slot reads the granted request from here.
  logic [HUM_DEPTH-1:0] offer_last;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      offer_last <= '0;
    end else begin
      offer_last <= reissue_offer;
    end
  end

  // decode the entries in B0 and B2
  logic [HUM_DEPTH-1:0] granted;
  logic [HUM_DEPTH-1:0] returned;

  assign granted = offer_last & {HUM_DEPTH{s0_reissue}};

  always_comb begin
    returned = '0;
    returned[s2_entry] = s2_reissue;
  end

  // match the queue against the line being installed
  logic [HUM_DEPTH-1:0] install_match;

  for (genvar i = 0; i < HUM_DEPTH; i++) begin : g_install
    assign install_match[i] = s0_install && entry_valid[i]
                              && entry_payload[i][BANK_REQ_LINE_LSB +: LINE_W] == s0_line_mip[MIP_W +: LINE_W]
                              && entry_payload[i][BANK_REQ_MIP_LSB +: MIP_W] == s0_line_mip[MIP_W-1:0];
  end

  // update the entry state
  logic [HUM_DEPTH-1:0] valid_next;
  logic [HUM_DEPTH-1:0] mark_next;
  logic [HUM_DEPTH-1:0] flight_next;

  always_comb begin
    valid_next = entry_valid;
    mark_next = entry_mark;
    flight_next = entry_flight;
    for (int i = 0; i < HUM_DEPTH; i++) begin
      if (allocate[i]) begin
        valid_next[i] = 1'b1;
        mark_next[i] = s2_late_mark;
        flight_next[i] = 1'b0;
      end else if (taken[i]) begin
        valid_next[i] = 1'b0;
        mark_next[i] = 1'b0;
        flight_next[i] = 1'b0;
      end else if (returned[i]) begin
        valid_next[i] = !s2_hit;
        mark_next[i] = s2_late_mark && !s2_hit;
        flight_next[i] = 1'b0;
      end else if (granted[i]) begin
        mark_next[i] = 1'b0;
        flight_next[i] = 1'b1;
      end else if (install_match[i]) begin
        mark_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      entry_valid <= '0;
      entry_mark <= '0;
      entry_flight <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_mark <= mark_next;
      entry_flight <= flight_next;
    end
  end

  // Register miss_ready straight from its port. A transfer is then seen one
  // cycle late, so two miss offers are kept ready and a registered select
  // chooses between them. The held offer repeats last cycle's offer, and the
  // next offer is the oldest waiting entry after it. The select also turns to
  // the next offer after a cycle without an offer, so that the held offer is
  // loaded from the port alone and never from the pick.
  localparam int BITS_PER_COPY = 4;
  localparam int SELECT_COPIES = 1 + (BANK_REQ_W + BITS_PER_COPY - 1) / BITS_PER_COPY;

  logic                     offer_valid;
  logic [SELECT_COPIES-1:0] select_copy;
  logic                     select_next;
  logic                     take_q;
  logic [1:0]               held_valid;
  logic [HUM_DEPTH-1:0]     held_entry;
  logic [BANK_REQ_W-1:0]    held_data;
  logic [1:0]               next_valid;
  logic [HUM_DEPTH-1:0]     next_entry;
  logic [BANK_REQ_W-1:0]    next_data;

  // The port's select runs after the registers, inside the port's budget. Keep
  // a copy of the select register for every four output bits, so that the
  // select needs no buffer tree, and copy 0 for the queue itself. Without the
  // keep, synthesis merges the copies. The reset sets the value that an empty
  // offer gives, because an unknown select kept miss_valid unknown through the
  // reset in the netlist's four-state simulation.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      select_copy[c] <= miss_ready || !offer_valid || !bank_rst_n;
    end
  end

  assign select_next = select_copy[0];

  // register a transfer of the offer on the port
  always_ff @(posedge clk) begin
    take_q <= miss_ready && offer_valid;
  end

  // Register the miss candidates from the entries' next state, so that the
  // oldest-entry pick starts at a register. A candidate waits and is in
  // neither miss offer of the next cycle.
  logic [HUM_DEPTH-1:0] held_entry_next;
  logic [HUM_DEPTH-1:0] pick_entry;
  logic [HUM_DEPTH-1:0] miss_candidate;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      miss_candidate <= '0;
    end else begin
      miss_candidate <= valid_next & ~mark_next & ~flight_next & ~held_entry_next & ~pick_entry;
    end
  end

  // Find the oldest candidate for each offer. The re-issue candidates leave
  // out the miss offer on the port and the held offer's entry while it can
  // still transfer.
  logic [HUM_DEPTH-1:0] miss_waiting;
  logic [HUM_DEPTH-1:0] miss_blocked;
  logic [HUM_DEPTH-1:0] miss_pick;
  logic                 next_first;
  logic [HUM_DEPTH-1:0] reissue_waiting;
  logic [HUM_DEPTH-1:0] reissue_candidate;
  logic [HUM_DEPTH-1:0] reissue_pick;

  assign miss_waiting = entry_valid & ~entry_mark & ~entry_flight;
  // Last cycle's offer stands in for the granted entry, which it equals after a grant.
  // Without a grant it is the offer still held or no offer at all, so either way the
  // re-issue candidates do not wait for the B0 register.
  assign reissue_waiting = entry_valid & entry_mark & ~entry_flight & ~reissue_offer & ~offer_last;
  assign reissue_candidate = reissue_waiting
                             & ~(held_entry & {HUM_DEPTH{select_next || held_valid[0]}})
                             & ~(next_entry & {HUM_DEPTH{select_next}});

  for (genvar i = 0; i < HUM_DEPTH; i++) begin : g_pick
    assign miss_blocked[i] = |(miss_candidate & earlier[HUM_DEPTH*i +: HUM_DEPTH]);
    assign miss_pick[i] = miss_candidate[i] && !miss_blocked[i];
    assign reissue_pick[i] = reissue_candidate[i] && !(|(reissue_candidate & earlier[HUM_DEPTH*i +: HUM_DEPTH]));
  end

  // While the held offer stays on the port, the next offer's entry is a
  // candidate too, and it is picked again if it is older than every other.
  assign next_first = |(next_entry & miss_waiting & ~held_entry & ~miss_blocked);

  // select the picked requests
  logic [BANK_REQ_W-1:0]  miss_next;
  logic [BANK_REQ_W-1:0]  reissue_next;
  logic [QUAD_INFO_W-1:0] reissue_info_next;

  always_comb begin
    miss_next = '0;
    reissue_next = '0;
    s0_payload = '0;
    s0_entry = '0;
    for (int i = 0; i < HUM_DEPTH; i++) begin
      miss_next = miss_next | (entry_payload[i] & {BANK_REQ_W{miss_pick[i]}});
      reissue_next = reissue_next | (entry_payload[i] & {BANK_REQ_W{reissue_pick[i]}});
      s0_payload = s0_payload | (entry_payload[i] & {BANK_REQ_W{offer_last[i]}});
      s0_entry = s0_entry | (ENTRY_W'(i) & {ENTRY_W{offer_last[i]}});
    end
  end

  assign reissue_info_next = {reissue_next[BANK_REQ_W-1:BANK_REQ_PORT_LSB], reissue_next[BANK_REQ_PAIR_LSB +: 8]};

  // select the miss offer on the port
  for (genvar i = 0; i < BANK_REQ_W; i++) begin : g_miss_data
    assign miss_data[i] = select_copy[1 + i / BITS_PER_COPY] ? next_data[i] : held_data[i];
  end

  assign miss_valid = select_copy[SELECT_COPIES-1] ? next_valid[1] : held_valid[1];

  // select the same offer for the queue
  logic [HUM_DEPTH-1:0]  offer_entry;
  logic [BANK_REQ_W-1:0] offer_data;

  assign offer_valid = select_next ? next_valid[0] : held_valid[0];
  assign offer_data = select_next ? next_data : held_data;
  assign offer_entry = select_next ? next_entry : held_entry;
  assign miss_offer = offer_entry & {HUM_DEPTH{offer_valid}};

  // Free the entry of last cycle's offer when it was taken. It stays out of
  // both offers until it is free.
  assign taken = held_entry & {HUM_DEPTH{take_q}};

  // choose the oldest waiting entry for the next offer
  logic                  keep_next;
  logic                  pick_valid;
  logic [BANK_REQ_W-1:0] pick_data;

  assign keep_next = !select_next && next_first;
  assign pick_valid = keep_next || |miss_pick;
  assign pick_entry = keep_next ? next_entry : miss_pick;
  assign pick_data = keep_next ? next_data : miss_next;

  // Keep the offer on the port for the next cycle. An offer whose line has been
  // installed meanwhile is withdrawn for a cycle instead, so that the entry can
  // be re-issued.
  logic offer_marked;
  logic held_load;

  assign offer_marked = |(miss_offer & entry_mark);
  assign held_load = offer_valid && !offer_marked;
  assign held_entry_next = miss_offer;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      held_entry <= '0;
      next_entry <= '0;
    end else begin
      held_entry <= held_entry_next;
      next_entry <= pick_entry;
    end
  end

  // Keep a copy of each valid bit for the port, so that the queue's own loads
  // stay off the port's path. Without the keep, synthesis merges the copies.
  for (genvar c = 0; c < 2; c++) begin : g_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (!bank_rst_n) begin
        held_valid[c] <= 1'b0;
        next_valid[c] <= 1'b0;
      end else begin
        held_valid[c] <= held_load;
        next_valid[c] <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_data <= pick_data;
    held_data <= offer_data;
  end

  // hold the re-issue offer until it is granted
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      reissue_valid <= 1'b0;
      reissue_offer <= '0;
    end else if (!reissue_valid || req_reissue) begin
      reissue_valid <= |reissue_pick;
      reissue_offer <= reissue_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!reissue_valid || req_reissue) begin
      reissue_info <= reissue_info_next;
    end
  end

  // Count the entries in use and the new requests in B0 to B2, which may all
  // miss. Ready stays high only while the requests that the top can still
  // issue in this and the next cycle find free entries.
  logic [COUNT_W-1:0] occupied;

  always_comb begin
    occupied = COUNT_W'(s0_request) + COUNT_W'(s1_request) + COUNT_W'(s2_request && !s2_hit);
    for (int i = 0; i < HUM_DEPTH; i++) begin
      occupied = occupied + COUNT_W'(entry_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= occupied <= COUNT_W'(HUM_DEPTH - 2) || (!req_ready && occupied <= COUNT_W'(HUM_DEPTH - 1));
    end
  end

endmodule
