// Request crossbar and issue

module tl1_crossbar
  import tl1_pkg::*;
#(
  parameter int HEAD_W = BANK_REQ_W - 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_enable,

  // request heads
  input  logic [3:0]                    head_valid,
  input  logic [3:0][HEAD_W-1:0]        head_data,
  input  logic [3:0][BANKS-1:0]         head_bank,
  input  logic [3:0]                    head_marked,
  input  logic [3:0][2:0]               head_slot,
  output logic [3:0]                    head_issue,
  output logic [3:0]                    mark_partner,

  // response credits
  input  logic [3:0]                    credit_one,
  input  logic [3:0]                    credit_two,
  output logic [1:0]                    pair_first,

  // join slots and replay holds, one entry per port pair
  input  logic [1:0]                    slot_free,
  input  logic [1:0][2:0]               alloc_slot,
  input  logic [3:0]                    hold,

  // issue record for the join
  output logic [1:0]                    event_valid,
  output logic [1:0][1:0]               event_kind,
  output logic [1:0]                    event_side,
  output logic [1:0][2:0]               event_slot,
  output logic [3:0]                    issue_unpaired,
  output logic [3:0]                    issue_reserve,
  output logic [3:0][1:0]               issue_bank,

  // banks
  input  logic [BANKS-1:0]              bank_req_ready,
  input  logic [BANKS-1:0]              bank_busy,
  input  logic [BANKS-1:0]              reissue_valid,
  input  logic [BANKS-1:0][QUAD_INFO_W-1:0] reissue_info,
  output logic [BANKS-1:0]              bank_req_valid,
  output logic [BANKS-1:0][BANK_REQ_W-1:0] bank_req_data,
  output logic [BANKS-1:0]              bank_req_reissue
);

  localparam logic [1:0] EVENT_FIRST = 2'd0;
  localparam logic [1:0] EVENT_BOTH = 2'd1;
  localparam logic [1:0] EVENT_LATER = 2'd2;

  // pick the first request at or after the pointer
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] pointer);
    logic [3:0] pick;
    for (int i = 0; i < 4; i++) begin
      pick[i] = request[i] & (pointer[i]
              | (pointer[(i + 3) % 4] & !request[(i + 3) % 4])
              | (pointer[(i + 2) % 4] & !request[(i + 2) % 4] & !request[(i + 3) % 4])
              | (pointer[(i + 1) % 4] & !request[(i + 1) % 4] & !request[(i + 2) % 4] & !request[(i + 3) % 4]));
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  logic [BANKS-1:0]      offer_valid_q;
  logic [BANKS-1:0][QUAD_INFO_W-1:0] offer_info_q;
  logic [3:0][BANKS-1:0] offer_for;
  logic [3:0][BANKS-1:0] offer_for_q;
  logic [3:0][BANKS-1:0] paired_for_q;
  logic [3:0]            any_offer_q;
  logic [3:0]            any_offer;
  logic [BANKS-1:0]      offer_pair;
  logic [BANKS-1:0][2:0] offer_slot;
  logic [BANKS-1:0]      offer_eligible;
  logic [BANKS-1:0]      paired_open;
  logic [BANKS-1:0]      unpaired_open;
  logic [BANKS-1:0]      offer_credit;
  logic [BANKS-1:0]      offer_chosen;
  logic [3:0][2:0]       picked_slot;
  logic [3:0][2:0]       later_slot;
  logic [BANKS-1:0]      new_open;
  logic [3:0]            head_pair;
  logic [3:0]            head_unpaired;
  logic [3:0]            head_first;
  logic [3:0]            head_later;
  logic [3:0]            credit_spend;
  logic [3:0]            first_credit;
  logic [3:0]            head_ready;
  logic [1:0]            pair_free;
  logic [3:0]            claim;
  logic [3:0]            double_request;
  logic [3:0]            double_win;
  logic [3:0]            blocked;
  logic [3:0][BANKS-1:0] offer_pick;
  logic [3:0]            offer_any;
  logic [BANKS-1:0]      reissue_grant;
  logic [BANKS-1:0][3:0] head_pick;
  logic [BANKS-1:0][3:0] head_grant;
  logic [3:0][2:0]       slot_field;
  logic [3:0][BANKS-1:0] issue_bank_one_hot;
  logic [3:0]            reissue_unpaired;
  logic [3:0]            head_open;
  logic [3:0]            paired_pick;
  logic [3:0]            first_issue;
  logic [3:0]            later_issue;
  logic [BANKS-1:0][3:0] bank_pointer_q;
  logic [3:0][BANKS-1:0] offer_pointer_q;
  logic [1:0]            turn_q;

  // Register each bank's re-issue offer and drop it for one cycle after its
  // grant. The crossbar then decides from its own registers rather than from the
  // bank's late outputs. An offer holds until its grant, so a registered offer is
  // still offered when it is granted.
  always_ff @(posedge clk) begin
    if (!rst_n)
      offer_valid_q <= '0;
    else
      offer_valid_q <= reissue_valid & ~reissue_grant;
  end

  // Keep each offer's port decoded in registers as well, so that the port tests below
  // start from a register placed beside the crossbar, not from the copy of the bank's
  // info, which stands near the bank (run top-synth-3). Two more copies keep the
  // paired offers for the double claims and whether the port has any offer, so that
  // the claims start at a register (run top-congestion-7 placement).
  for (genvar p = 0; p < 4; p++) begin : g_offer_port
    logic [BANKS-1:0] offer_next;
    logic [BANKS-1:0] paired_next;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign offer_next[b] = reissue_valid[b] & !reissue_grant[b] & (reissue_info[b][9:8] == 2'(p));
      assign paired_next[b] = offer_next[b] & reissue_info[b][7];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offer_for_q[p] <= '0;
        paired_for_q[p] <= '0;
        any_offer_q[p] <= 1'b0;
      end else begin
        offer_for_q[p] <= offer_next;
        paired_for_q[p] <= paired_next;
        any_offer_q[p] <= |offer_next;
      end
    end
  end

  // find the pairs with no hold on either port
  for (genvar k = 0; k < 2; k++) begin : g_pair_free
    assign pair_free[k] = !hold[2*k] & !hold[2*k+1];
  end

  always_ff @(posedge clk) begin
    offer_info_q <= reissue_info;
  end

  // sort re-issue offers by port
  for (genvar b = 0; b < BANKS; b++) begin : g_offer
    assign offer_pair[b] = offer_info_q[b][7];
    assign offer_slot[b] = offer_info_q[b][12:10];
    assign new_open[b] = bank_req_ready[b] & !bank_busy[b] & !offer_valid_q[b];

    // A paired re-issue needs its partner port, and an unpaired one needs a credit.
    // Each offer names one port, so the credit is selected apart from the holds and
    // joins them in the last gate. The paired test then needs no credit, which keeps
    // the credit flags off the double claims and the blocks that follow them.
    always_comb begin
      paired_open[b] = 1'b0;
      unpaired_open[b] = 1'b0;
      offer_credit[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        paired_open[b] = paired_open[b] | (paired_for_q[p][b] & pair_free[p / 2]);
        unpaired_open[b] = unpaired_open[b] | (offer_for_q[p][b] & !hold[p]);
        offer_credit[b] = offer_credit[b] | (offer_for_q[p][b] & credit_one[p]);
      end
      paired_open[b] = paired_open[b] & !bank_busy[b];
      unpaired_open[b] = unpaired_open[b] & !offer_pair[b] & !bank_busy[b];
    end

    assign offer_eligible[b] = paired_open[b] | (unpaired_open[b] & offer_credit[b]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_offer
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign offer_for[p][b] = offer_for_q[p][b];
    end
    assign any_offer[p] = any_offer_q[p];
  end

  // classify each head
  for (genvar p = 0; p < 4; p++) begin : g_head
    localparam int Q = p ^ 1;
    localparam int K = p / 2;

    assign head_pair[p] = head_data[p][7];
    assign head_unpaired[p] = !head_pair[p];
    assign head_first[p] = head_pair[p] & !head_marked[p];
    assign head_later[p] = head_pair[p] & head_marked[p];

    // The first quad of a pair also takes a credit on the partner port, which
    // may spend one of its own in the same cycle.
    assign credit_spend[p] = any_offer[p] | (head_valid[p] & head_unpaired[p]);
    assign first_credit[p] = credit_one[p] & (credit_spend[Q] ? credit_two[Q] : credit_one[Q]);

    // A port with a re-issue offer sends no new request.
    assign head_ready[p] = head_valid[p] & !any_offer[p] & !hold[p]
                         & ((head_unpaired[p] & credit_one[p])
                          | (head_first[p] & slot_free[K] & !hold[Q] & first_credit[p])
                          | (head_later[p] & !hold[Q]));

    // A later quad or a paired re-issue takes both ports of the pair, so that
    // the pair can leave on both when it lands. A later quad claims the pair
    // whatever its bank's req_ready, so that the bank's late output stays off the
    // double check. It never claims while its bank shows a re-issue offer, which
    // may be the partner's and would then wait on the claim.
    assign claim[p] = (head_valid[p] & head_later[p] & !any_offer[p]
                       & |(head_bank[p] & ~bank_busy & ~offer_valid_q))
                    | |(paired_for_q[p] & ~bank_busy);
    assign double_request[p] = pair_free[K] & claim[p];
  end

  // settle doubles within each pair
  for (genvar p = 0; p < 4; p++) begin : g_double
    localparam int Q = p ^ 1;
    localparam int K = p / 2;

    // Both ports of a pair see the same holds, so the block takes them once.
    assign double_win[p] = double_request[p] & (!double_request[Q] | (turn_q[K] == 1'(p % 2)));
    assign blocked[p] = pair_free[K] & claim[Q] & (!claim[p] | (turn_q[K] == 1'(Q % 2)));
  end

  // choose one re-issue per port
  // The pick reads the offer registers alone and the grant then checks the picked
  // offer, so that the credit test stays off the round robin before req_reissue.
  for (genvar p = 0; p < 4; p++) begin : g_reissue_pick
    assign offer_pick[p] = round_robin(offer_for[p], offer_pointer_q[p]);
    assign offer_any[p] = |offer_for[p];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_reissue_grant
    always_comb begin
      offer_chosen[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        offer_chosen[b] = offer_chosen[b] | (offer_pick[p][b] & !blocked[p]);
      end
    end

    assign reissue_grant[b] = offer_chosen[b] & offer_eligible[b];
  end

  // choose one new request per bank
  // The pick reads the head registers alone, and the grant then checks the picked
  // head. The word to the bank then follows registers through the round robin and
  // its select, and the credits, the slots and the bank's req_ready gate only the
  // grant.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pick
    logic [3:0] request;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = head_valid[p] & head_bank[p][b];
    end

    assign head_pick[b] = round_robin(request, bank_pointer_q[b]);
    assign head_grant[b] = head_pick[b] & head_ready & ~blocked & {4{new_open[b]}};
  end

  // select the slot carried to the bank
  for (genvar p = 0; p < 4; p++) begin : g_slot_field
    assign slot_field[p] = head_marked[p] ? head_slot[p] : alloc_slot[p / 2];
  end

  // drive the banks
  for (genvar b = 0; b < BANKS; b++) begin : g_drive
    // The word follows the pick, not the grant. The bank ignores it while
    // req_valid is low.
    always_comb begin
      bank_req_data[b] = '0;
      for (int p = 0; p < 4; p++) begin
        bank_req_data[b] = bank_req_data[b] | ({BANK_REQ_W{head_pick[b][p]}} & {slot_field[p], 2'(p), head_data[p]});
      end
    end

    assign bank_req_valid[b] = |head_grant[b];
    assign bank_req_reissue[b] = reissue_grant[b];
  end

  // find the slot of each port's later quad
  // A later quad issues only on the port whose double claim won, and a port with an
  // offer sends no head, so the win and the offer select the slot ahead of the grant.
  for (genvar p = 0; p < 4; p++) begin : g_later_slot
    always_comb begin
      picked_slot[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        picked_slot[p] = picked_slot[p] | ({3{offer_pick[p][b]}} & offer_slot[b]);
      end
    end

    assign later_slot[p] = any_offer[p] ? picked_slot[p] : head_slot[p];
  end

  // collect what each port sent
  for (genvar p = 0; p < 4; p++) begin : g_issue
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign issue_bank_one_hot[p][b] = head_grant[b][p] | (reissue_grant[b] & offer_for[p][b]);
    end

    // find the open bank of the port's head and its open paired offer
    always_comb begin
      head_open[p] = 1'b0;
      paired_pick[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        head_open[p] = head_open[p] | (head_pick[b][p] & new_open[b]);
        paired_pick[p] = paired_pick[p] | (offer_pick[p][b] & paired_for_q[p][b] & !bank_busy[b]);
      end
    end

    assign head_issue[p] = head_ready[p] & !blocked[p] & head_open[p];
    assign reissue_unpaired[p] = |(reissue_grant & offer_for[p] & ~offer_pair);

    // A later quad or a paired re-issue issues exactly when its port wins the double
    // claim and its bank is open. Taken from the win, it skips the grant's credit and
    // slot tests (run top-congestion-7 placement).
    assign first_issue[p] = head_issue[p] & head_first[p];
    assign later_issue[p] = double_win[p] & (any_offer[p] ? paired_pick[p] : head_later[p] & head_open[p]);
    assign issue_unpaired[p] = (head_issue[p] & head_unpaired[p]) | reissue_unpaired[p];
    assign issue_bank[p] = encode(issue_bank_one_hot[p][3:1]);
    assign issue_reserve[p] = |issue_bank_one_hot[p] | later_issue[p ^ 1];
  end

  // record pair events and mark partners
  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic both;
    logic first_any;
    logic later_side;

    assign both = first_issue[2*k] & first_issue[2*k+1];
    assign first_any = first_issue[2*k] | first_issue[2*k+1];
    assign later_side = later_issue[2*k+1];

    assign event_valid[k] = first_any | later_issue[2*k] | later_issue[2*k+1];
    assign event_kind[k] = both ? EVENT_BOTH : (first_any ? EVENT_FIRST : EVENT_LATER);
    assign event_side[k] = first_any ? (first_issue[2*k+1] & !both) : later_side;

    // A first quad issues only while neither port of the pair wins a double claim.
    always_comb begin
      if (double_win[2*k+1])
        event_slot[k] = later_slot[2*k+1];
      else if (double_win[2*k])
        event_slot[k] = later_slot[2*k];
      else
        event_slot[k] = alloc_slot[k];
    end

    assign mark_partner[2*k] = first_issue[2*k] & !both;
    assign mark_partner[2*k+1] = first_issue[2*k+1] & !both;

    // A first quad takes a credit on both ports of the pair.
    assign pair_first[k] = first_any;
  end

  // check that every re-issue grant meets a live offer
  // The check is held off by check_enable, which also takes the rst_n port,
  // because the registered reset is undefined in the first cycles after power-on.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ((bank_req_reissue & ~reissue_valid) == '0);
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_pointer_q[b] <= 4'b0001;
      end
      for (int p = 0; p < 4; p++) begin
        offer_pointer_q[p] <= 4'b0001;
      end
      turn_q <= '0;
    end else begin
      // Move past a pick that was not granted as well, or the bank would
      // offer the same blocked port again and again.
      for (int b = 0; b < BANKS; b++) begin
        if (|head_pick[b] && new_open[b])
          bank_pointer_q[b] <= {head_pick[b][2:0], head_pick[b][3]};
      end
      for (int p = 0; p < 4; p++) begin
        if (offer_any[p])
          offer_pointer_q[p] <= {offer_pick[p][2:0], offer_pick[p][3]};
      end
      for (int k = 0; k < 2; k++) begin
        if (double_request[2*k] & double_request[2*k+1])
          turn_q[k] <= !turn_q[k];
      end
    end
  end

endmodule
