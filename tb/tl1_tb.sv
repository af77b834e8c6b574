// Amarante-TL1 top-level testbench

module tl1_tb;
  import tl1_pkg::*;
  import tl1_ref_model::*;

  localparam int RESET_CYCLES = 1024;
  localparam int RESET_GRACE = 4;
  localparam int RISE_READY = 4;
  localparam int FABRIC_BOUND = 1000;
  localparam int HOT_SETS = 32;
  localparam int AGE_LIMIT = 6000;

  // ports
  logic                clk;
  logic                rst_n;
  logic                req_valid [4];
  logic                req_ready [4];
  logic [REQ_W-1:0]    req_data [4];
  logic                rsp_valid [4];
  logic [RSP_W-1:0]    rsp_data [4];
  logic                rsp_credit [4];
  logic                miss_valid;
  logic                miss_ready;
  logic [MISS_W-1:0]   miss_data;
  logic                fill_valid;
  logic [FILL_W-1:0]   fill_data;

  `include "tl1_top_dut.svh"

  // ---------------------------------------------------------------------------
  // Run state

  string       test_name;
  string       inject;
  bit          verbose;
  int unsigned seed;
  real         period_ns;
  real         high_ns;
  real         low_ns;
  longint      cycle;
  longint      max_cycles;
  bit          finished;

  tl1_memory     memory;
  tl1_scoreboard board;

  // random numbers, independent of the simulator's own generator
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit roll(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset controller

  bit     reset_level;
  bit     previous_rst_n;
  longint reset_start;
  longint reset_rise;
  longint ready_rise;
  int     reset_total;
  bit     power_on;

  // ---------------------------------------------------------------------------
  // Address unit

  request_t offer [4];
  bit       offer_valid [4];
  bit       offer_pair [4];
  bit       offer_directed [4];
  bit       offer_taken [4];

  request_t directed_single [4][$];
  request_t directed_pair [2][$];

  bit       generate_on [4];
  int       generate_bank [4];
  int       generate_period [4];
  int       generate_phase [4];
  int       offer_percent;
  int       pair_percent;
  int       hot_percent;
  int       fresh_percent;
  int       change_percent;
  int       pair_same_bank;
  int       latency_probe;
  int       exact_probe;

  bit       pair_busy [2][128];
  int       fresh_counter;
  logic [7:0] unpaired_id;

  // Texture IDs: classes 0 to 3, then a second ID in classes 0 and 1. Each of bits
  // [9:0] is high in some ID and low in another, so that a stuck bit of the field shows.
  function automatic logic [11:0] texture_id(int index);
    case (index)
      0: return 12'h019;
      1: return 12'h68a;
      2: return 12'h9b3;
      3: return 12'hf4c;
      4: return 12'h3d5;
      default: return 12'h76e;
    endcase
  endfunction

  // warmed line: one tag per bank, sets 0 to 31
  function automatic logic [31:0] hot_line(int bank, int index);
    return {24'h00a5a0, 6'(index % HOT_SETS), 2'(bank)};
  endfunction

  // line that was never read before
  function automatic logic [31:0] fresh_line(int bank);
    fresh_counter++;
    return {24'h400000 + 24'(fresh_counter), 6'(fresh_counter), 2'(bank)};
  endfunction

  // line from a crowded group of sets, to force replacement
  function automatic logic [31:0] cold_line(int bank);
    return {24'h000200 + 24'(random_below(12)), 6'(32 + random_below(8)), 2'(bank)};
  endfunction

  function automatic request_t new_request(int port, logic [31:0] line, logic [11:0] texture,
                                           logic [3:0] mip, logic [7:0] pair);
    request_t request;
    request.line = line;
    request.offsets = 16'(random32());
    request.texture = texture;
    request.mip = mip;
    request.pair = pair;
    request.port = port;
    request.taken = 0;
    request.min_version = 0;
    request.latency_limit = latency_probe;
    request.exact_latency = exact_probe;
    request.fill_limit = 0;
    request.counted = 0;
    return request;
  endfunction

  function automatic logic [7:0] next_unpaired_id();
    unpaired_id = (unpaired_id + 1) & 8'h7f;
    return unpaired_id;
  endfunction

  // pick a line for the random generator
  function automatic void random_line(int port, int bank_choice, output logic [31:0] line,
                                      output logic [3:0] mip);
    int bank;
    int kind;
    bank = (bank_choice < 0) ? random_below(4) : bank_choice;
    kind = random_below(100);
    if (kind < hot_percent) begin
      line = hot_line(bank, random_below(HOT_SETS));
      mip = 4'(random_below(2));
    end else if (kind < hot_percent + fresh_percent) begin
      line = fresh_line(bank);
      mip = 4'(random_below(16));
    end else begin
      line = cold_line(bank);
      mip = 4'(random_below(2));
    end
  endfunction

  function automatic int free_pair_id(int port_pair);
    int start;
    start = random_below(128);
    for (int i = 0; i < 128; i++)
      if (!pair_busy[port_pair][(start + i) % 128])
        return (start + i) % 128;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Filter

  int  owed [4];
  int  credit_percent;
  bit  credit_every_cycle;
  bit  credit_with_response;
  longint quads_sent [4];
  bit  credit_held [4];
  int  credit_release [4];
  longint credit_cycle [4];

  // lines answered, in order, while a round traces them
  bit          answer_trace_on;
  logic [31:0] answer_trace [$];

  // waits from the completing fill, while the miss stream runs
  bit              stream_check_on;
  longint          stream_worst_wait;
  logic [31:0]     stream_worst_line;
  longint          stream_answers;
  longint unsigned stream_partner [longint unsigned];

  // ---------------------------------------------------------------------------
  // L2 fabric

  typedef struct {
    int          tag;
    logic [31:0] line;
    logic [11:0] texture;
    logic [3:0]  mip;
    longint      taken;
    longint      due;
    int          epoch;
    bit          release_now;
  } pending_fill_t;

  typedef struct {
    logic [1:0]  operation;
    logic [7:0]  packet_id;
    logic [15:0] masks;
  } config_t;

  pending_fill_t pending_fills [$];
  bit            tag_busy [32];
  longint unsigned key_in_flight [int];
  int            tag_epoch [32];
  int            read_count [longint unsigned];
  int            line_read_count [longint unsigned];
  bit            key_seen [longint unsigned];
  longint        last_fill [longint unsigned];
  longint        read_total;
  logic [31:0]   last_read_line;
  int            read_tags [$];

  int            miss_ready_percent;
  int            latency_min;
  int            latency_max;
  bit            fabric_hold;
  int            resync_delay_min;
  int            resync_delay_max;
  bit            resync_hold;
  bit            junk_in_reset;

  bit            expect_resync;
  int            fabric_epoch;
  int            answered_epoch;
  longint        resync_answer_due [$];
  int            resync_answer_epoch [$];
  longint        resync_taken_cycle [$];
  longint        resync_answer_cycle;
  bit            fill_link_open;
  bit            open_at_reset;

  config_t       config_queue [$];
  bit            config_outstanding;
  bit            config_resend;
  bit            config_dropped;
  int            config_sends;
  config_t       config_current;
  int unsigned   config_version;
  longint        config_sent_cycle;
  longint        config_answer_cycle;
  int            config_answers;
  int            invalidate_sent;
  longint        invalidate_cycles [$];
  logic [7:0]    packet_counter;

  // fill-link message of this cycle
  int            fill_kind_sent;
  pending_fill_t fill_entry_sent;

  // line fill with no line read outstanding
  bit            stray_armed;
  bit            stray_due;
  int            stray_tag;
  logic [31:0]   stray_line;
  logic [3:0]    stray_mip;
  longint        stray_cycle;
  bit            stray_tags_armed;

  // miss-link history
  bit            previous_miss_valid;
  bit            previous_miss_taken;
  logic [63:0]   previous_miss_data;

  // end the run on the first fault
  function automatic void fail(string reason);
    if (finished)
      return;
    finished = 1;
    $display("[%0d] checks: %0d requests taken, %0d answered, %0d line reads", cycle,
             board.taken_count[0] + board.taken_count[1] + board.taken_count[2] + board.taken_count[3],
             board.answered_count[0] + board.answered_count[1] + board.answered_count[2] + board.answered_count[3],
             read_total);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Drive, at the falling edge

  // both ports of port pair k offer the pair now in offer
  function automatic void offer_both(int k, bit directed);
    for (int p = 2 * k; p <= 2 * k + 1; p++) begin
      offer_valid[p] = 1;
      offer_pair[p] = 1;
      offer_directed[p] = directed;
    end
    pair_busy[k][offer[2 * k].pair[6:0]] = 1;
  endfunction

  function automatic void drive_requests();
    for (int k = 0; k < 2; k++) begin
      int a;
      int b;
      a = 2 * k;
      b = 2 * k + 1;

      // retire taken offers
      for (int p = a; p <= b; p++)
        if (offer_taken[p]) begin
          offer_valid[p] = 0;
          offer_pair[p] = 0;
          offer_taken[p] = 0;
        end

      // change or drop an untaken random offer now and then
      for (int p = a; p <= b; p++)
        if (offer_valid[p] && !offer_directed[p] && roll(change_percent)) begin
          if (offer_pair[p]) begin
            pair_busy[k][offer[p].pair[6:0]] = 0;
            offer_valid[a] = 0;
            offer_valid[b] = 0;
            offer_pair[a] = 0;
            offer_pair[b] = 0;
          end else begin
            offer_valid[p] = 0;
          end
        end

      // directed pair first
      if (!offer_valid[a] && !offer_valid[b] && directed_pair[k].size() > 0) begin
        offer[a] = directed_pair[k].pop_front();
        offer[b] = directed_pair[k].pop_front();
        offer_both(k, 1);
      end

      // random pair
      if (!offer_valid[a] && !offer_valid[b] && directed_single[a].size() == 0 &&
          directed_single[b].size() == 0 && generate_on[a] && generate_on[b] &&
          roll(offer_percent) && roll(pair_percent)) begin
        int id;
        id = free_pair_id(k);
        if (id >= 0) begin
          logic [31:0] line_a;
          logic [31:0] line_b;
          logic [3:0]  mip_a;
          logic [3:0]  mip_b;
          logic [11:0] texture;
          random_line(a, generate_bank[a], line_a, mip_a);
          if (pair_same_bank != 0)
            random_line(b, int'(line_a[1:0]), line_b, mip_b);
          else
            random_line(b, generate_bank[b], line_b, mip_b);
          texture = texture_id(random_below(6));
          offer[a] = new_request(a, line_a, texture, mip_a, {1'b1, 7'(id)});
          offer[b] = new_request(b, line_b, texture, mip_b, {1'b1, 7'(id)});
          offer_both(k, 0);
        end
      end

      // unpaired offers
      for (int p = a; p <= b; p++) begin
        if (!offer_valid[p] && directed_single[p].size() > 0) begin
          offer[p] = directed_single[p].pop_front();
          offer_valid[p] = 1;
          offer_pair[p] = 0;
          offer_directed[p] = 1;
        end else if (!offer_valid[p] && generate_on[p] &&
                     ((cycle + 1) % generate_period[p]) == generate_phase[p] &&
                     roll(offer_percent)) begin
          logic [31:0] line;
          logic [3:0]  mip;
          random_line(p, generate_bank[p], line, mip);
          offer[p] = new_request(p, line, texture_id(random_below(6)), mip, next_unpaired_id());
          offer_valid[p] = 1;
          offer_pair[p] = 0;
          offer_directed[p] = 0;
        end
      end
    end

    // pins, with noise on idle data
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = offer_valid[p];
      if (offer_valid[p])
        req_data[p] = {offer[p].line, offer[p].offsets, offer[p].texture, offer[p].mip, offer[p].pair};
      else
        req_data[p] = {random32(), random32(), 8'(random32())};
    end
  endfunction

  function automatic void drive_credits();
    for (int p = 0; p < 4; p++) begin
      rsp_credit[p] = 0;
      if (!reset_level)
        continue;

      // Return the credit of a response in its own cycle, from the port as it stands at the
      // falling edge. The interface allows a credit in the cycle of its response.
      if (credit_with_response) begin
        rsp_credit[p] = rsp_valid[p] === 1'b1;
        continue;
      end
      if (owed[p] == 0)
        continue;

      // a held port returns only the credits released one by one
      if (credit_held[p]) begin
        if (credit_release[p] > 0) begin
          rsp_credit[p] = 1;
          credit_release[p]--;
        end
      end else if (credit_every_cycle || roll(credit_percent)) begin
        rsp_credit[p] = 1;
      end
    end
  endfunction

  function automatic logic [FILL_W-1:0] line_fill_word(pending_fill_t entry);
    logic [FILL_W-1:0] word;
    word = '0;
    word[575:574] = FILL_KIND_LINE;
    word[573:569] = 5'(entry.tag);
    word[511:0] = line_data(entry.line, entry.mip, memory.version);

    // injected fault: the fabric serves data from before the last invalidate
    if (inject == "stale" && memory.version > 0)
      word[511:0] = line_data(entry.line, entry.mip, memory.version - 1);
    return word;
  endfunction

  // the stray fill carries the line inverted, which matches no version of it
  function automatic logic [FILL_W-1:0] stray_fill_word();
    logic [FILL_W-1:0] word;
    word = '0;
    word[575:574] = FILL_KIND_LINE;
    word[573:569] = 5'(stray_tag);
    word[511:0] = ~line_data(stray_line, stray_mip, memory.version);
    return word;
  endfunction

  function automatic bit fill_eligible(pending_fill_t entry);
    if (entry.epoch > answered_epoch)
      return 0;
    if (entry.release_now)
      return 1;
    if (cycle + 1 - entry.taken >= FABRIC_BOUND - 60)
      return 1;
    if (fabric_hold)
      return 0;
    return entry.due <= cycle + 1;
  endfunction

  function automatic void drive_fabric();
    int chosen;
    longint now;
    now = cycle + 1;
    miss_ready = roll(miss_ready_percent);
    fill_valid = 0;
    fill_data = {18{random32()}};
    fill_kind_sent = 0;
    chosen = -1;

    // stray line fill, ahead of everything else
    if (stray_due) begin
      stray_due = 0;
      stray_cycle = now;
      fill_valid = 1;
      fill_data = stray_fill_word();
      fill_kind_sent = 5;
      $display("[%0d] fabric: stray line fill with miss tag %0d", now, stray_tag);
      return;
    end

    // fills close to the round-trip bound go first
    foreach (pending_fills[i])
      if (chosen < 0 && pending_fills[i].epoch <= answered_epoch &&
          now - pending_fills[i].taken >= FABRIC_BOUND - 60)
        chosen = i;

    // resynchronization answer, behind every older fill
    if (chosen < 0 && resync_answer_epoch.size() > 0 && now >= resync_answer_due[0] && !resync_hold) begin
      bit older;
      older = 0;
      foreach (pending_fills[i])
        if (pending_fills[i].epoch < resync_answer_epoch[0])
          older = 1;
      if (!older) begin
        fill_valid = 1;
        fill_data = '0;
        fill_data[575:574] = FILL_KIND_RESYNC_ANSWER;
        fill_kind_sent = 2;
        return;
      end
    end

    // configuration packet, one at a time
    if (chosen < 0 && !config_outstanding && config_queue.size() > 0 && now >= config_answer_cycle + 2) begin
      config_current = config_queue.pop_front();
      config_sends = 0;
      send_config();
      return;
    end
    if (chosen < 0 && config_resend && config_outstanding && (fill_link_open || inject != "resend")) begin
      config_resend = 0;
      send_config();
      return;
    end

    // line fill, in any order
    if (chosen < 0) begin
      int count;
      count = 0;
      foreach (pending_fills[i])
        if (fill_eligible(pending_fills[i])) begin
          count++;
          if (pending_fills[i].release_now || random_below(count) == 0)
            chosen = i;
          if (pending_fills[i].release_now)
            break;
        end
    end
    if (chosen >= 0) begin
      fill_entry_sent = pending_fills[chosen];
      if (verbose)
        $display("[%0d] fabric: fill tag %0d line %08h level %0d", now, fill_entry_sent.tag,
                 fill_entry_sent.line, fill_entry_sent.mip);
      pending_fills.delete(chosen);
      fill_valid = 1;
      fill_data = line_fill_word(fill_entry_sent);
      fill_kind_sent = 1;
      return;
    end

    // noise on the fill link while the block is in reset
    if (junk_in_reset && !reset_level && cycle >= reset_start + RESET_GRACE && roll(20)) begin
      fill_valid = 1;
      fill_data[575:574] = 2'(random_below(3));
      fill_kind_sent = 4;
    end
  endfunction

  function automatic void send_config();
    fill_valid = 1;
    fill_data = '0;
    fill_data[575:574] = FILL_KIND_CONFIG;
    fill_data[543:528] = config_current.masks;
    fill_data[521:520] = config_current.operation;
    fill_data[519:512] = config_current.packet_id;
    fill_kind_sent = 3;
    config_outstanding = 1;
    config_sent_cycle = cycle + 1;
    config_sends++;

    // the block drops fill-link messages from reset until the resynchronization answer
    config_dropped = !reset_level || !fill_link_open;

    // injected fault: the first packet after a resynchronization answer counts as dropped
    if (inject == "dropped" && fill_link_open && config_answer_cycle < resync_answer_cycle)
      config_dropped = 1;
    if (config_current.operation == CONFIG_OP_INVALIDATE) begin
      config_version = memory.bump();
      invalidate_sent++;
      invalidate_cycles.push_back(cycle + 1);
    end
    if (config_dropped)
      $display("[%0d] fabric: packet %0d sent while the block drops fill-link messages", cycle + 1,
               config_current.packet_id);
    else if (config_sends > 1)
      $display("[%0d] fabric: packet %0d sent again", cycle + 1, config_current.packet_id);
    else if (config_current.operation == CONFIG_OP_INVALIDATE)
      $display("[%0d] fabric: invalidate packet %0d sent", cycle + 1, config_current.packet_id);
    else
      $display("[%0d] fabric: partition packet %0d sent", cycle + 1, config_current.packet_id);
  endfunction

  function automatic void drive_all();
    rst_n = reset_level;
    drive_requests();
    drive_credits();
    drive_fabric();
  endfunction

  // ---------------------------------------------------------------------------
  // Sample, just before the rising edge

  function automatic void reset_started();
    reset_start = cycle;
    reset_total++;
    board.clear();
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 128; i++)
        pair_busy[k][i] = 0;
    for (int p = 0; p < 4; p++) begin
      if (offer_valid[p] && offer_pair[p])
        pair_busy[p / 2][offer[p].pair[6:0]] = 1;
      owed[p] = 0;
    end
    for (int t = 0; t < 32; t++)
      tag_busy[t] = 0;
    key_in_flight.delete();
    memory.reset_all();
    expect_resync = 1;
    open_at_reset = fill_link_open;
    fill_link_open = 0;
    if (config_outstanding)
      config_dropped = 1;
    if (!power_on)
      $display("[%0d] reset: asserted in mid-traffic (%0d fills in flight at the fabric)", cycle,
               pending_fills.size());
  endfunction

  function automatic void check_reset_outputs();
    if (rst_n)
      return;
    if (cycle < reset_start + RESET_GRACE)
      return;
    for (int p = 0; p < 4; p++) begin
      if (req_ready[p] !== 1'b0)
        fail($sformatf("req%0d_ready not low during reset", p));
      if (rsp_valid[p] !== 1'b0)
        fail($sformatf("rsp%0d_valid not low during reset", p));
    end
    if (miss_valid !== 1'b0)
      fail("miss_valid not low during reset");
  endfunction

  function automatic void check_responses();
    if (!rst_n)
      return;
    for (int p = 0; p < 4; p++) begin
      logic [7:0]   pair;
      logic [127:0] texels;
      int           index;
      int unsigned  version;
      request_t     request;
      if (rsp_valid[p] !== 1'b1) begin
        if (rsp_valid[p] !== 1'b0)
          fail($sformatf("rsp%0d_valid unknown", p));
        continue;
      end
      pair = rsp_data[p][135:128];
      texels = rsp_data[p][127:0];

      // credits
      // injected fault: the filter believes its buffer one entry short
      if (owed[p] >= RSP_CREDITS - (inject == "credit" ? 1 : 0))
        fail($sformatf("port %0d sent a response without a credit (%0d unreturned)", p, owed[p]));
      owed[p]++;
      quads_sent[p]++;

      // trilinear pairs leave together
      if (pair[7]) begin
        int q;
        q = p ^ 1;
        if (rsp_valid[q] !== 1'b1 || rsp_data[q][135:128] !== pair)
          fail($sformatf("pair %02h left on port %0d without its partner on port %0d", pair, p, q));
      end

      // match against the accepted requests
      index = board.find(p, pair, texels, memory.version, version);
      if (index < 0) begin
        int candidates;
        candidates = board.with_pair(p, pair);
        if (stray_armed)
          foreach (board.pending[p][i])
            if (board.pending[p][i].pair == pair && board.pending[p][i].line == stray_line &&
                ~quad_texels(stray_line, stray_mip, memory.version, board.pending[p][i].offsets) == texels)
              fail($sformatf("stray fill: port %0d answered line %08h from the stray line fill of miss tag %0d, sent in cycle %0d",
                             p, stray_line, stray_tag, stray_cycle));
        if (stray_tags_armed)
          fail($sformatf("stray tags: port %0d response with pair ID %02h matches no request waiting with those texels, after stray line fills with miss tags %0d to 31 (the latest in cycle %0d)",
                         p, pair, MISS_ENTRIES, stray_cycle));
        $display("[%0d] port %0d response pair %02h texels %032h: %0d requests with that pair ID outstanding",
                 cycle, p, pair, texels, candidates);
        foreach (board.pending[p][i])
          if (board.pending[p][i].pair == pair)
            $display("    taken %0d line %08h level %0d offsets %04h texture %03h versions %0d..%0d expect %032h",
                     board.pending[p][i].taken, board.pending[p][i].line, board.pending[p][i].mip,
                     board.pending[p][i].offsets, board.pending[p][i].texture,
                     board.pending[p][i].min_version, memory.version,
                     quad_texels(board.pending[p][i].line, board.pending[p][i].mip, memory.version,
                                 board.pending[p][i].offsets));
        if (candidates == 0)
          fail($sformatf("port %0d response with pair ID %02h matches no request taken on the port", p, pair));
        else
          fail($sformatf("port %0d response with pair ID %02h carries wrong texels", p, pair));
      end
      request = board.take(p, index);
      if (answer_trace_on)
        answer_trace.push_back(request.line);
      if (stream_check_on)
        check_stream_answer(p, request);
      if (verbose)
        $display("[%0d] port %0d answered pair %02h line %08h, taken %0d", cycle, p, pair, request.line,
                 request.taken);

      // injected fault: the first response is seen twice
      if (inject == "doubled" && board.answered_count[p] == 1 &&
          board.find(p, pair, texels, memory.version, version) < 0)
        fail($sformatf("port %0d response with pair ID %02h matches no request taken on the port", p, pair));

      // latency bounds of directed probes
      if (request.latency_limit > 0 && cycle - request.taken > request.latency_limit)
        fail($sformatf("port %0d hit left %0d cycles after it was taken (limit %0d)", p,
                       cycle - request.taken, request.latency_limit));
      if (request.exact_latency > 0 && cycle - request.taken != request.exact_latency)
        fail($sformatf("port %0d uncontended hit left %0d cycles after it was taken, expected exactly %0d", p,
                       cycle - request.taken, request.exact_latency));
      if (request.fill_limit > 0) begin
        longint unsigned key;
        key = miss_key(request.line, request.texture, request.mip);
        if (!last_fill.exists(key))
          fail($sformatf("port %0d answered line %08h before any fill for it", p, request.line));
        else if (cycle - last_fill[key] > request.fill_limit)
          fail($sformatf("port %0d quad left %0d cycles after its fill (limit %0d)", p,
                         cycle - last_fill[key], request.fill_limit));
      end
      if (pair[7] && (p % 2) == 0)
        pair_busy[p / 2][pair[6:0]] = 0;
    end
  endfunction

  function automatic void check_requests();
    if (power_on && !rst_n)
      return;
    for (int p = 0; p < 4; p += 2)
      if (req_ready[p] !== req_ready[p + 1] && !(power_on && cycle < reset_start + RESET_GRACE))
        fail($sformatf("req%0d_ready and req%0d_ready differ", p, p + 1));
    for (int p = 0; p < 4; p++) begin
      if (req_ready[p] === 1'bx)
        fail($sformatf("req%0d_ready unknown", p));
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        offer_taken[p] = 1;
        if (!rst_n)
          continue;
        offer[p].taken = cycle;
        offer[p].min_version = memory.settled_version;
        board.add(offer[p]);
        if (verbose)
          $display("[%0d] port %0d took pair %02h line %08h level %0d texture %03h", cycle, p, offer[p].pair,
                   offer[p].line, offer[p].mip, offer[p].texture);
        key_seen[miss_key(offer[p].line, offer[p].texture, offer[p].mip)] = 1;
        if (inject == "lost" && board.taken_count[p] == 1)
          board.add(offer[p]);
      end
    end

    // first ready cycle after each reset
    if (rst_n && req_ready[0] === 1'b1 && ready_rise < reset_rise)
      ready_rise = cycle;

    // ready must return within four cycles of the rise
    if (rst_n && cycle == reset_rise + RISE_READY)
      for (int p = 0; p < 4; p++)
        if (req_ready[p] !== 1'b1)
          fail($sformatf("req%0d_ready still low %0d cycles after reset", p, RISE_READY + 1));
  endfunction

  // oldest outstanding request for one miss-table key
  function automatic longint oldest_waiting(logic [31:0] line, logic [11:0] texture, logic [3:0] mip);
    longint oldest;
    oldest = cycle;
    for (int p = 0; p < 4; p++)
      foreach (board.pending[p][i])
        if (board.pending[p][i].line == line && board.pending[p][i].texture == texture &&
            board.pending[p][i].mip == mip && board.pending[p][i].taken < oldest)
          oldest = board.pending[p][i].taken;
    return oldest;
  endfunction

  // invalidate packets sent before a cycle
  function automatic int invalidates_before(longint when);
    int count;
    count = 0;
    foreach (invalidate_cycles[i])
      if (invalidate_cycles[i] < when)
        count++;
    return count;
  endfunction

  function automatic void take_line_read(logic [63:0] message);
    int              tag;
    logic [31:0]     line;
    logic [11:0]     texture;
    logic [3:0]      mip;
    longint unsigned key;
    longint unsigned line_key;
    pending_fill_t   entry;
    tag = int'(message[61:57]);
    line = message[56:25];
    texture = message[24:13];
    mip = message[12:9];
    key = miss_key(line, texture, mip);
    line_key = {28'h0, mip, line};
    if (message[8:0] != 0)
      fail($sformatf("line read %016h has unused bits set", message));
    if (tag >= MISS_ENTRIES)
      fail($sformatf("line read with miss tag %0d", tag));

    // injected fault: the check misses every resynchronization answer
    if (!fill_link_open || inject == "resync")
      fail($sformatf("line read for line %08h sent before the resynchronization answer", line));
    if (tag_busy[tag])
      fail($sformatf("miss tag %0d reused while its read is in flight", tag));
    if (!key_seen.exists(key))
      fail($sformatf("line read for line %08h level %0d texture %03h that no request asked for", line, mip,
                     texture));
    // an entry can predate its read, so an invalidate since its oldest request excuses a second read
    foreach (key_in_flight[t])
      if (key_in_flight[t] == key && tag_epoch[t] == invalidate_sent)
        fail($sformatf("second line read for line %08h level %0d texture %03h while the first is in flight",
                       line, mip, texture));
    if (verbose)
      $display("[%0d] fabric: line read tag %0d line %08h level %0d texture %03h", cycle, tag, line, mip, texture);
    tag_busy[tag] = 1;
    read_tags.push_back(tag);
    key_in_flight[tag] = key;
    tag_epoch[tag] = invalidates_before(oldest_waiting(line, texture, mip));
    if (read_count.exists(key))
      read_count[key]++;
    else
      read_count[key] = 1;
    if (line_read_count.exists(line_key))
      line_read_count[line_key]++;
    else
      line_read_count[line_key] = 1;
    read_total++;
    last_read_line = line;
    entry.tag = tag;
    entry.line = line;
    entry.texture = texture;
    entry.mip = mip;
    entry.taken = cycle;
    entry.due = cycle + random_range(latency_min, latency_max);
    entry.epoch = fabric_epoch;
    entry.release_now = 0;
    pending_fills.push_back(entry);
  endfunction

  function automatic void take_message(logic [63:0] message);
    logic [1:0] kind;
    kind = message[63:62];

    // taken as the reset began: part of the old traffic
    if (!rst_n) begin
      if (kind == MISS_KIND_READ && !open_at_reset)
        fail("line read sent before the resynchronization answer");
      if (kind == MISS_KIND_READ) begin
        pending_fill_t entry;
        entry.tag = int'(message[61:57]);
        entry.line = message[56:25];
        entry.texture = message[24:13];
        entry.mip = message[12:9];
        entry.taken = cycle;
        entry.due = cycle + random_range(latency_min, latency_max);
        entry.epoch = fabric_epoch;
        entry.release_now = 0;
        pending_fills.push_back(entry);
      end else if (kind == MISS_KIND_CONFIG_ANSWER && config_outstanding) begin
        config_outstanding = 0;
        config_resend = 0;
        config_dropped = 0;
        config_answer_cycle = cycle;
        config_answers++;
      end
      return;
    end

    if (kind == 2'd3)
      fail($sformatf("miss-link message %016h of unknown kind", message));
    if (expect_resync && kind != MISS_KIND_RESYNC)
      fail($sformatf("first miss-link message after reset is of kind %0d, not a resynchronization", kind));

    case (kind)
      MISS_KIND_RESYNC: begin
        if (message[61:0] != 0)
          fail($sformatf("resynchronization message %016h has unused bits set", message));
        if (!expect_resync)
          fail("resynchronization message outside reset recovery");
        expect_resync = 0;
        fabric_epoch++;
        resync_answer_epoch.push_back(fabric_epoch);
        resync_answer_due.push_back(cycle + random_range(resync_delay_min, resync_delay_max));
        resync_taken_cycle.push_back(cycle);

        // injected fault: only a packet unanswered now is sent again
        if (inject == "resend" && config_outstanding) begin
          config_resend = 1;
          $display("[%0d] fabric: packet %0d was lost in the reset, sending it again after the answer",
                   cycle, config_current.packet_id);
        end
        $display("[%0d] fabric: resynchronization message taken, %0d cycles after reset", cycle,
                 cycle - reset_rise);
      end
      MISS_KIND_READ:
        take_line_read(message);
      default: begin
        if (message[61:10] != 0)
          fail($sformatf("configuration answer %016h has unused bits set", message));
        if (config_outstanding && config_dropped)
          fail($sformatf("configuration answer for packet %0d, which was sent while the block dropped fill-link messages",
                         config_current.packet_id));
        if (!config_outstanding || config_resend)
          fail("configuration answer without a packet in flight");
        if (message[9:8] != config_current.operation || message[7:0] != config_current.packet_id)
          fail($sformatf("configuration answer for operation %0d packet %0d, expected %0d packet %0d",
                         message[9:8], message[7:0], config_current.operation, config_current.packet_id));
        config_outstanding = 0;
        config_answer_cycle = cycle;
        config_answers++;
        if (config_current.operation == CONFIG_OP_INVALIDATE)
          memory.settle(config_version);
        $display("[%0d] fabric: packet %0d answered after %0d cycles", cycle, config_current.packet_id,
                 cycle - config_sent_cycle);
      end
    endcase
  endfunction

  function automatic void check_miss_link();
    bit taken;
    if (miss_valid === 1'bx)
      fail("miss_valid unknown");
    taken = miss_valid && miss_ready;

    // message held until taken
    if (previous_miss_valid && !previous_miss_taken && previous_rst_n && rst_n) begin
      if (!miss_valid)
        fail("miss_valid fell before its message was taken");
      else if (miss_data !== previous_miss_data)
        fail("miss_data changed while its message waited");
    end

    if (taken)
      take_message(miss_data);

    previous_miss_valid = miss_valid;
    previous_miss_taken = taken;
    previous_miss_data = miss_data;
  endfunction

  function automatic void account_fill();
    case (fill_kind_sent)
      1: begin
        longint unsigned key;
        key = miss_key(fill_entry_sent.line, fill_entry_sent.texture, fill_entry_sent.mip);
        if (cycle - fill_entry_sent.taken >= FABRIC_BOUND)
          fail("fabric model broke its own round-trip bound");
        if (rst_n && fill_entry_sent.epoch == fabric_epoch && fabric_epoch == answered_epoch) begin
          tag_busy[fill_entry_sent.tag] = 0;
          key_in_flight.delete(fill_entry_sent.tag);
          last_fill[key] = cycle;
        end
      end
      2: begin
        answered_epoch = resync_answer_epoch.pop_front();
        void'(resync_answer_due.pop_front());
        $display("[%0d] fabric: resynchronization answered, %0d cycles after the message", cycle,
                 cycle - resync_taken_cycle.pop_front());

        // open the fill link and send again every packet still unanswered
        if (rst_n && !expect_resync && answered_epoch == fabric_epoch) begin
          fill_link_open = 1;
          resync_answer_cycle = cycle;
          if (config_outstanding && inject != "resend") begin
            config_resend = 1;
            $display("[%0d] fabric: packet %0d is unanswered, sending it again after the answer", cycle,
                     config_current.packet_id);
          end
        end
      end
      default: ;
    endcase
  endfunction

  // list what is still waiting, for a failure report
  function automatic void show_outstanding();
    int shown;
    shown = 0;
    for (int p = 0; p < 4; p++)
      foreach (board.pending[p][i]) begin
        longint unsigned key;
        key = miss_key(board.pending[p][i].line, board.pending[p][i].texture, board.pending[p][i].mip);
        if (shown < 12)
          $display("    port %0d taken %0d pair %02h line %08h level %0d texture %03h: %0d reads, last fill %0d",
                   p, board.pending[p][i].taken, board.pending[p][i].pair, board.pending[p][i].line,
                   board.pending[p][i].mip, board.pending[p][i].texture,
                   read_count.exists(key) ? read_count[key] : 0,
                   last_fill.exists(key) ? last_fill[key] : -1);
        shown++;
      end
    $display("    %0d requests outstanding, %0d fills held at the fabric, credits owed %0d %0d %0d %0d",
             shown, pending_fills.size(), owed[0], owed[1], owed[2], owed[3]);
  endfunction

  function automatic void sample_all();
    cycle++;

    // reset edges
    if (!rst_n && (previous_rst_n || power_on && cycle == 1))
      reset_started();
    if (rst_n && !previous_rst_n) begin
      reset_rise = cycle;
      power_on = 0;
    end

    check_reset_outputs();
    check_responses();
    check_requests();
    check_miss_link();
    account_fill();

    // credits come back after this cycle's responses
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        owed[p] = 0;
      end else if (rsp_credit[p]) begin
        owed[p]--;
        credit_cycle[p] = cycle;
      end
    end

    // watchdogs
    if (cycle >= max_cycles)
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    if ((cycle % 64) == 0) begin
      longint oldest;
      oldest = board.oldest_taken();
      if (oldest >= 0 && cycle - oldest > AGE_LIMIT) begin
        show_outstanding();
        fail($sformatf("watchdog: a request taken at cycle %0d is still unanswered", oldest));
      end
    end

    previous_rst_n = rst_n;
  endfunction

  // ---------------------------------------------------------------------------
  // sequence tasks

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hold_reset();
    longint start;
    reset_level = 0;
    start = cycle + 1;
    while (cycle < start + RESET_CYCLES - 1)
      step(1);
    reset_level = 1;
    step(1);
    $display("[%0d] reset: released after %0d cycles low (%0d resets so far)", cycle, RESET_CYCLES,
             reset_total);
  endtask

  function automatic void traffic_off();
    for (int p = 0; p < 4; p++)
      generate_on[p] = 0;
  endfunction

  function automatic void traffic_on(int bank_mode);
    for (int p = 0; p < 4; p++)
      stream_port(p, (bank_mode == 1) ? p : -1, 1, 0);
  endfunction

  function automatic void send(int port, logic [31:0] line, int texture, logic [3:0] mip);
    request_t request;
    request = new_request(port, line, texture_id(texture), mip, next_unpaired_id());
    directed_single[port].push_back(request);
  endfunction

  function automatic void send_probe(int port, logic [31:0] line, int texture, logic [3:0] mip,
                                     int latency_limit, int fill_limit);
    request_t request;
    request = new_request(port, line, texture_id(texture), mip, next_unpaired_id());
    request.latency_limit = latency_limit;
    request.fill_limit = fill_limit;
    directed_single[port].push_back(request);
  endfunction

  function automatic void send_pair(int port_pair, logic [31:0] line_fine, logic [31:0] line_coarse,
                                    int texture, logic [3:0] mip, int fill_limit_fine,
                                    int fill_limit_coarse);
    request_t fine;
    request_t coarse;
    logic [7:0] pair;
    int id;
    id = free_pair_id(port_pair);
    if (id < 0)
      fail("bench ran out of pair IDs");
    pair = {1'b1, 7'(id)};
    pair_busy[port_pair][id] = 1;
    fine = new_request(2 * port_pair, line_fine, texture_id(texture), mip, pair);
    coarse = new_request(2 * port_pair + 1, line_coarse, texture_id(texture), mip + 4'd1, pair);
    fine.fill_limit = fill_limit_fine;
    coarse.fill_limit = fill_limit_coarse;
    directed_pair[port_pair].push_back(fine);
    directed_pair[port_pair].push_back(coarse);
  endfunction

  function automatic bit offers_idle();
    for (int p = 0; p < 4; p++)
      if (offer_valid[p] || directed_single[p].size() > 0)
        return 0;
    return directed_pair[0].size() == 0 && directed_pair[1].size() == 0;
  endfunction

  // wait until every directed request is taken
  task automatic wait_taken(int limit);
    longint start;
    start = cycle;
    while (!offers_idle()) begin
      if (cycle - start > limit)
        fail("directed requests not taken in time");
      step(1);
    end
  endtask

  // wait until every request and packet is answered
  task automatic wait_quiet(int limit, string what);
    longint start;
    start = cycle;
    traffic_off();
    while (!offers_idle() || board.total_outstanding() > 0 || config_outstanding ||
           config_queue.size() > 0 || resync_answer_epoch.size() > 0) begin
      if (cycle - start > limit) begin
        show_outstanding();
        fail($sformatf("%s: not drained after %0d cycles, %0d requests outstanding", what, limit,
                       board.total_outstanding()));
      end
      step(1);
    end
  endtask

  function automatic void push_config(logic [1:0] operation, logic [15:0] masks);
    config_t packet;
    packet_counter++;
    packet.operation = operation;
    packet.packet_id = packet_counter;
    packet.masks = (operation == CONFIG_OP_PARTITION) ? masks : 16'h0;
    config_queue.push_back(packet);
  endfunction

  task automatic configure(logic [1:0] operation, logic [15:0] masks);
    longint start;
    start = cycle;
    push_config(operation, masks);
    while (config_queue.size() > 0 || config_outstanding) begin
      if (cycle - start > 3000)
        fail("configuration packet not answered");
      step(1);
    end
  endtask

  function automatic int reads_of(logic [31:0] line, logic [3:0] mip);
    longint unsigned line_key;
    line_key = {28'h0, mip, line};
    return line_read_count.exists(line_key) ? line_read_count[line_key] : 0;
  endfunction

  function automatic void release_fill(logic [31:0] line, logic [3:0] mip);
    foreach (pending_fills[i])
      if (pending_fills[i].line == line && pending_fills[i].mip == mip)
        pending_fills[i].release_now = 1;
  endfunction

  function automatic void release_all();
    foreach (pending_fills[i])
      pending_fills[i].release_now = 1;
  endfunction

  // return every held fill, then wait for the traffic to drain
  task automatic return_fills(int limit, string what);
    release_all();
    fabric_hold = 0;
    wait_quiet(limit, what);
  endtask

  // default traffic, a credit every cycle and every fill held, from the read count returned
  function automatic void hold_fills(output longint reads_before);
    traffic_defaults();
    credit_every_cycle = 1;
    fabric_hold = 1;
    reads_before = read_total;
  endfunction

  // hold the fabric's fills, send one miss and wait for its line read
  task automatic park_miss(int port, logic [31:0] line, int texture, logic [3:0] mip, int limit, string what);
    longint reads_before;
    fabric_hold = 1;
    reads_before = read_total;
    send(port, line, texture, mip);
    wait_reads(reads_before + 1, limit, what);
  endtask

  // return the fill of one held read, and give the cycle in which it was sent
  task automatic return_fill(logic [31:0] line, logic [11:0] texture, logic [3:0] mip, string what,
                             output longint fill_cycle);
    longint unsigned key;
    longint          start;
    key = miss_key(line, texture, mip);
    release_fill(line, mip);
    start = cycle;
    while (!(last_fill.exists(key) && last_fill[key] > start)) begin
      if (cycle - start > 10)
        fail($sformatf("bench: %s, fill not sent", what));
      step(1);
    end
    fill_cycle = last_fill[key];
  endtask

  // wait for the traffic to drain, then count the line reads since a cycle's total
  task automatic expect_reads(longint since, longint count, int limit, string what, string meaning);
    wait_quiet(limit, what);
    if (read_total != since + count)
      fail($sformatf("%s: %s (%0d line reads, expected %0d)", what, meaning, read_total - since, count));
  endtask

  function automatic bit read_pending(logic [31:0] line, logic [3:0] mip);
    foreach (pending_fills[i])
      if (pending_fills[i].line == line && pending_fills[i].mip == mip)
        return 1;
    return 0;
  endfunction

  task automatic wait_reads(longint count, int limit, string what);
    longint start;
    start = cycle;
    while (read_total < count) begin
      if (cycle - start > limit)
        fail($sformatf("%s: %0d line reads expected, %0d seen", what, count, read_total));
      step(1);
    end
  endtask

  function automatic void fabric_defaults();
    miss_ready_percent = 100;
    fill_latency(20, 80);
    fabric_hold = 0;
    resync_delay_min = 5;
    resync_delay_max = 60;
  endfunction

  function automatic void fill_latency(int low, int high);
    latency_min = low;
    latency_max = high;
  endfunction

  // random traffic with its own shares of offers, warmed lines and new lines
  function automatic void traffic_mix(int offer, int hot, int fresh);
    traffic_defaults();
    offer_percent = offer;
    hot_percent = hot;
    fresh_percent = fresh;
  endfunction

  function automatic void traffic_defaults();
    offer_percent = 60;
    pair_percent = 20;
    hot_percent = 60;
    fresh_percent = 10;
    change_percent = 5;
    pair_same_bank = 0;
    latency_probe = 0;
    exact_probe = 0;
    credit_percent = 70;
    credit_every_cycle = 0;
    credit_with_response = 0;
  endfunction

  // hits only, with a credit in every cycle
  function automatic void hit_traffic();
    traffic_defaults();
    hot_percent = 100;
    fresh_percent = 0;
    offer_percent = 100;
    pair_percent = 0;
    change_percent = 0;
    credit_every_cycle = 1;
  endfunction

  // one request in every cycle on a port, to one bank (-1 for any)
  function automatic void stream_port(int port, int bank, int period, int phase);
    generate_on[port] = 1;
    generate_bank[port] = bank;
    generate_period[port] = period;
    generate_phase[port] = phase;
  endfunction

  // count quads over a window
  function automatic longint quads_total();
    return quads_sent[0] + quads_sent[1] + quads_sent[2] + quads_sent[3];
  endfunction

  // ---------------------------------------------------------------------------
  // Warm-up

  task automatic warm_hot_lines();
    longint reads_before;
    reads_before = read_total;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < HOT_SETS; i++)
        for (int m = 0; m < 2; m++)
          send(b, hot_line(b, i), 0, 4'(m));
    wait_quiet(20000, "warm-up");
    $display("[%0d] warm-up: %0d lines read, %0d per bank", cycle, read_total - reads_before, 2 * HOT_SETS);
  endtask

  // requests to warmed lines must hit
  task automatic check_hot_hits(string what);
    longint reads_before;
    reads_before = read_total;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < HOT_SETS; i += 4)
        send_probe(b, hot_line(b, i), random_below(6), 4'(random_below(2)), 10, 0);
    expect_reads(reads_before, 0, 5000, what, "warmed lines missed");
  endtask

  // ---------------------------------------------------------------------------
  // Uncontended hits

  // Without contention a hit leaves exactly 8 cycles after it is taken (Response port in
  // the Amarante-TL1 interface document). Each probe goes out alone, with every credit
  // free and no fill, install, re-issue or replay under way.
  localparam int HIT_LATENCY = 8;

  task automatic uncontended_hits();
    longint reads_before;
    int     probes;
    traffic_defaults();
    credit_every_cycle = 1;
    wait_quiet(2000, "uncontended hits");

    // let the warm-up's installs finish
    step(200);
    reads_before = read_total;
    probes = 0;

    // injected fault: the check expects one cycle less than the interface
    exact_probe = (inject == "hit_latency") ? HIT_LATENCY - 1 : HIT_LATENCY;
    $display("[%0d] phase uncontended hits: one at a time, each must leave %0d cycles after it is taken", cycle,
             exact_probe);

    // one unpaired hit from every port to every bank
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) begin
        send(p, hot_line(b, 8 * p + 2 * b), random_below(6), 4'(random_below(2)));
        wait_quiet(100, "uncontended hits");
        probes++;
      end

    // one pair from every port pair, its quads in two banks
    for (int k = 0; k < 2; k++)
      for (int b = 0; b < 4; b++) begin
        send_pair(k, hot_line(b, 8 * k + 2 * b + 1), hot_line((b + 1) % 4, 8 * k + 2 * b + 17), random_below(6),
                  0, 0, 0);
        wait_quiet(100, "uncontended hits");
        probes += 2;
      end
    exact_probe = 0;
    if (read_total != reads_before)
      fail("uncontended hits: warmed lines missed");
    $display("[%0d] phase uncontended hits: %0d quads, each left exactly %0d cycles after it was taken", cycle,
             probes, HIT_LATENCY);
    traffic_defaults();
  endtask

  // ---------------------------------------------------------------------------
  // Workload: sustained hits, then mixed misses for power activity

  task automatic run_workload();
    longint start_quads;
    longint start_cycle;
    longint window;
    longint quads;
    longint reads_before;
    int     figure;

    $display("[%0d] phase warm-up", cycle);
    fill_latency(10, 40);
    warm_hot_lines();
    uncontended_hits();

    $display("[%0d] phase hit: four ports, each on its own bank", cycle);
    credit_every_cycle = 1;
    offer_percent = 100;
    pair_percent = 0;
    hot_percent = 100;
    fresh_percent = 0;
    change_percent = 0;
    reads_before = read_total;
    traffic_on(1);
    step(200);
    start_quads = quads_total();
    start_cycle = cycle;
    step(4096);
    window = cycle - start_cycle;
    quads = quads_total() - start_quads;
    traffic_off();
    figure = int'((quads * 1000) / window);
    $display("[%0d] phase hit: %0d quads in %0d cycles, %0d line reads", cycle, quads, window,
             read_total - reads_before);
    $display("FIGURE hit_quads_per_kcycle %0d", figure);
    if (figure < 3980)
      $display("[%0d] phase hit: below the specification's 3980 quads per 1,000 cycles", cycle);
    if (read_total != reads_before)
      fail("hit phase: warmed lines missed");
    wait_quiet(2000, "hit phase");

    $display("[%0d] phase miss: mixed traffic with misses and pairs", cycle);
    traffic_mix(80, 50, 25);
    pair_percent = 25;
    miss_ready_percent = 90;
    fill_latency(20, 200);
    traffic_on(0);
    step(2500);
    push_config(CONFIG_OP_INVALIDATE, 16'h0);
    step(1000);
    wait_quiet(10000, "miss phase");
    $display("[%0d] phase miss: done, %0d line reads in all", cycle, read_total);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic with configuration packets and resets

  task automatic run_random();
    int segments;
    int reset_segment;
    int second_reset;
    int stall_segment;
    segments = 14;
    reset_segment = random_range(3, segments - 2);
    second_reset = random_below(2) ? random_range(1, segments - 2) : -1;
    stall_segment = random_range(1, segments - 2);

    $display("[%0d] phase warm-up", cycle);
    warm_hot_lines();

    for (int s = 0; s < segments; s++) begin
      traffic_defaults();
      offer_percent = random_range(20, 100);
      pair_percent = random_range(0, 50);
      hot_percent = random_range(20, 90);
      fresh_percent = random_range(0, 100 - hot_percent);
      change_percent = random_range(0, 20);
      pair_same_bank = random_below(3) == 0;
      credit_percent = random_range(3, 100);
      credit_every_cycle = random_below(4) == 0;

      // filter returns nothing for a while, so every port runs out of credits
      if (s == stall_segment) begin
        credit_percent = 0;
        credit_every_cycle = 0;
      end
      miss_ready_percent = random_range(30, 100);
      latency_min = random_range(5, 100);
      latency_max = latency_min + random_range(0, 700);
      traffic_on(random_below(3) == 0);
      $display("[%0d] phase random %0d: offer %0d%% pair %0d%% hot %0d%% fresh %0d%% credit %0d%% fill latency %0d..%0d",
               cycle, s, offer_percent, pair_percent, hot_percent, fresh_percent,
               credit_every_cycle ? 100 : credit_percent, latency_min, latency_max);

      // configuration now and then
      if (random_below(3) == 0)
        push_config(CONFIG_OP_PARTITION, 16'(random32()) | (random_below(3) != 0 ? 16'h8421 : 16'h0));
      if (random_below(3) == 0)
        push_config(CONFIG_OP_INVALIDATE, 16'h0);
      if (random_below(4) == 0)
        push_config(CONFIG_OP_PARTITION, 16'hffff);

      step(random_range(300, 1200));
      if (s == reset_segment || s == second_reset) begin
        $display("[%0d] phase random %0d: reset in mid-traffic", cycle, s);
        hold_reset();
        step(random_range(50, 300));
      end
    end
    traffic_defaults();
    wait_quiet(20000, "random traffic");
    push_config(CONFIG_OP_PARTITION, 16'hffff);
    wait_quiet(3000, "random traffic");
    warm_hot_lines();
    check_hot_hits("random traffic, final hits");
  endtask

  // ---------------------------------------------------------------------------
  // Trilinear pairs: one bank, crossed banks, busy partners, starved joins

  task automatic measure_pairs(string what, int bank_fine [2], int bank_coarse [2], int bound);
    longint start_quads;
    longint start_cycle;
    int     rate;
    for (int k = 0; k < 2; k++) begin
      generate_bank[2 * k] = bank_fine[k];
      generate_bank[2 * k + 1] = bank_coarse[k];
    end
    step(100);
    start_quads = quads_total();
    start_cycle = cycle;
    step(1000);
    rate = int'(((quads_total() - start_quads) * 1000) / (cycle - start_cycle));
    traffic_off();
    wait_quiet(4000, what);
    $display("[%0d] %s: %0d quads per 1,000 cycles (bank limit %0d)", cycle, what, rate, bound);
    if (rate < bound / 2)
      fail($sformatf("%s: %0d quads per 1,000 cycles, under half the bank limit of %0d", what, rate, bound));
  endtask

  // A hit lands on the port in every cycle, so the replay cannot leave until its hold stops
  // new issue. The replay is offered no earlier than the cycle after its fill, so hits taken
  // up to 13 cycles after the fill issue before the hold and keep the 10-cycle limit.
  task automatic replay_aging(int port);
    logic [31:0]     line;
    longint          fill_cycle;
    line = fresh_line((port + 1) % 4);
    hit_traffic();
    park_miss(port, line, 0, 0, 300, "replay aging");
    $display("[%0d] phase replay aging: port %0d streams hits to bank %0d, its replay waits", cycle, port,
             (port + 2) % 4);

    // stream hits, then return the fill
    latency_probe = 10;
    stream_port(port, (port + 2) % 4, 1, 0);
    step(30);
    return_fill(line, texture_id(0), 0, "replay aging", fill_cycle);
    while (cycle < fill_cycle + 13)
      step(1);
    latency_probe = 0;
    step(60);
    traffic_off();
    fabric_hold = 0;
    wait_quiet(2000, "replay aging");
  endtask

  // Credit reserve: with every credit held by the filter, a port sends exactly RSP_CREDITS
  // responses, and each credit released after that lets exactly one more leave.
  localparam int CREDIT_SETTLE = 20;
  localparam int CREDIT_LATENCY = 10;
  longint reserve_latency;

  // wait until the filter has every credit back
  task automatic wait_credits_home(string what);
    longint start;
    start = cycle;
    while (owed[0] + owed[1] + owed[2] + owed[3] > 0) begin
      if (cycle - start > 200)
        fail($sformatf("%s: credits not returned", what));
      step(1);
    end
  endtask

  // wait for the next request taken on a port
  task automatic wait_take(int port, longint count, string what);
    longint start;
    start = cycle;
    while (board.taken_count[port] < count) begin
      if (cycle - start > 100)
        fail($sformatf("%s: request %0d on port %0d not taken while it had credits", what,
                       count, port));
      step(1);
    end
  endtask

  // check the responses sent on held ports against their credits
  function automatic void check_reserve(logic [3:0] ports, longint base [4], longint expected,
                                        string what);
    for (int p = 0; p < 4; p++)
      if (ports[p] && quads_sent[p] - base[p] != expected)
        fail($sformatf("%s: port %0d sent %0d responses, expected exactly %0d", what, p,
                       quads_sent[p] - base[p], expected));
  endfunction

  // return one credit on each port of give, then expect exactly one response on each port of leave
  task automatic release_credit(logic [3:0] give, logic [3:0] leave, string what);
    longint sent_before [4];
    longint left [4];
    longint given;
    for (int p = 0; p < 4; p++) begin
      sent_before[p] = quads_sent[p];
      left[p] = -1;
      if (give[p])
        credit_release[p] = 1;
    end
    step(1);
    given = cycle;

    // watch the window after the credit
    for (int c = 0; c < CREDIT_SETTLE; c++) begin
      step(1);
      for (int p = 0; p < 4; p++) begin
        if (quads_sent[p] - sent_before[p] > (leave[p] ? 1 : 0))
          fail($sformatf("%s: port %0d sent %0d responses after credits on ports %b", what, p,
                         quads_sent[p] - sent_before[p], give));
        if (left[p] < 0 && quads_sent[p] > sent_before[p])
          left[p] = cycle;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (!leave[p])
        continue;
      if (left[p] < 0)
        fail($sformatf("%s: port %0d sent nothing in %0d cycles after a credit came back", what, p,
                       CREDIT_SETTLE));
      if (left[p] - given > CREDIT_LATENCY)
        fail($sformatf("%s: port %0d response left %0d cycles after the credit (limit %0d)", what, p,
                       left[p] - given, CREDIT_LATENCY));
      if (left[p] - given > reserve_latency)
        reserve_latency = left[p] - given;
    end
  endtask

  // announce a credit reserve phase once every credit is home, and note the counts it starts from
  task automatic reserve_start(string what, output longint base [4], output longint reads_before);
    $display("[%0d] phase %s", cycle, what);
    credit_every_cycle = 1;
    reserve_latency = 0;
    wait_credits_home(what);
    for (int p = 0; p < 4; p++)
      base[p] = quads_sent[p];
    reads_before = read_total;
  endtask

  // unpaired hits on one port, taken gap cycles apart while the port has credits
  task automatic credit_reserve_unpaired(int port, int gap);
    string  what;
    longint base [4];
    longint reads_before;
    longint taken_before;
    what = $sformatf("credit reserve, port %0d, gap %0d", port, gap);
    reserve_start(what, base, reads_before);
    taken_before = board.taken_count[port];
    credit_held[port] = 1;

    // spend the credits, then offer four more
    for (int i = 0; i < RSP_CREDITS; i++) begin
      send(port, hot_line((port + i) % 4, 3 * i), i % 6, 4'(i % 2));
      wait_take(port, taken_before + i + 1, what);
      step(gap);
    end
    for (int i = RSP_CREDITS; i < RSP_CREDITS + 4; i++)
      send(port, hot_line((port + i) % 4, 3 * i), i % 6, 4'(i % 2));
    step(CREDIT_SETTLE);
    check_reserve(4'b1 << port, base, RSP_CREDITS, $sformatf("%s, before any credit", what));

    // one response for each credit
    for (int i = 1; i <= 4; i++) begin
      release_credit(4'b1 << port, 4'b1 << port, $sformatf("%s, credit %0d", what, i));
      check_reserve(4'b1 << port, base, RSP_CREDITS + i, $sformatf("%s, credit %0d", what, i));
    end
    credit_held[port] = 0;
    expect_reads(reads_before, 0, 2000, what, "warmed lines missed");
    $display("[%0d] phase %s: %0d responses before the first credit, then one per credit, at most %0d cycles after it",
             cycle, what, RSP_CREDITS, reserve_latency);
  endtask

  // pairs on one port pair, with the credits of both ports held
  task automatic credit_reserve_pairs(int port_pair, int gap);
    string      what;
    longint     base [4];
    longint     reads_before;
    longint     taken_before;
    logic [3:0] ports;
    logic [3:0] fine;
    logic [3:0] coarse;
    what = $sformatf("credit reserve, pairs on ports %0d and %0d, gap %0d", 2 * port_pair,
                     2 * port_pair + 1, gap);
    reserve_start(what, base, reads_before);
    taken_before = board.taken_count[2 * port_pair];
    fine = 4'b1 << (2 * port_pair);
    coarse = 4'b1 << (2 * port_pair + 1);
    ports = fine | coarse;
    credit_held[2 * port_pair] = 1;
    credit_held[2 * port_pair + 1] = 1;

    // spend the credits with pairs in one bank and in two banks, then offer four more
    for (int i = 0; i < RSP_CREDITS + 4; i++) begin
      send_pair(port_pair, hot_line(i % 4, 3 * i), hot_line((i + i % 2) % 4, 3 * i + 1), i % 6, 0, 0, 0);
      if (i < RSP_CREDITS) begin
        wait_take(2 * port_pair, taken_before + i + 1, what);
        step(gap);
      end
    end
    step(CREDIT_SETTLE);
    check_reserve(ports, base, RSP_CREDITS, $sformatf("%s, before any credit", what));

    // a credit on one port alone sends nothing
    release_credit(fine, 4'b0, $sformatf("%s, credit on port %0d only", what, 2 * port_pair));
    release_credit(coarse, ports, $sformatf("%s, credit on port %0d after it", what, 2 * port_pair + 1));
    check_reserve(ports, base, RSP_CREDITS + 1, $sformatf("%s, first credit pair", what));
    release_credit(coarse, 4'b0, $sformatf("%s, credit on port %0d only", what, 2 * port_pair + 1));
    release_credit(fine, ports, $sformatf("%s, credit on port %0d after it", what, 2 * port_pair));
    check_reserve(ports, base, RSP_CREDITS + 2, $sformatf("%s, second credit pair", what));

    // credits on both ports in one cycle
    for (int i = 3; i <= 4; i++) begin
      release_credit(ports, ports, $sformatf("%s, credit pair %0d", what, i));
      check_reserve(ports, base, RSP_CREDITS + i, $sformatf("%s, credit pair %0d", what, i));
    end
    credit_held[2 * port_pair] = 0;
    credit_held[2 * port_pair + 1] = 0;
    expect_reads(reads_before, 0, 2000, what, "warmed lines missed");
    $display("[%0d] phase %s: %0d pairs before the first credit, then one per credit pair, at most %0d cycles after it",
             cycle, what, RSP_CREDITS, reserve_latency);
  endtask

  // An unpaired replay is taken with three credits free, so with three or four left and the
  // filter holding the rest, it still leaves within 8 cycles of its fill. No request issues on
  // the port in the cycles before the fill, because that cycle's take selects other flags.
  task automatic credit_reserve_replay(int port, int spare);
    string           what;
    logic [31:0]     line;
    longint          reads_before;
    longint          start;
    longint          fill_cycle;
    what = $sformatf("credit reserve, replay on port %0d with %0d credits free", port, spare);
    $display("[%0d] phase %s", cycle, what);
    credit_every_cycle = 1;
    wait_credits_home(what);
    reads_before = read_total;

    // park one miss with its fill held
    fabric_hold = 1;
    line = fresh_line((port + 1) % 4);
    send_probe(port, line, 0, 0, 0, 8);
    wait_reads(reads_before + 1, 300, what);

    // spend every credit but the spare ones on hits
    credit_held[port] = 1;
    for (int i = 0; i < RSP_CREDITS - spare; i++)
      send(port, hot_line((port + i) % 4, 3 * i + 1), i % 6, 4'(i % 2));
    start = cycle;
    while (board.outstanding(port) > 1 || owed[port] != RSP_CREDITS - spare) begin
      if (cycle - start > 200)
        fail($sformatf("%s: %0d hits not answered, %0d unreturned", what, RSP_CREDITS - spare, owed[port]));
      step(1);
    end
    step(CREDIT_SETTLE);

    // return the fill, then the replay must leave
    return_fill(line, texture_id(0), 0, what, fill_cycle);
    while (board.outstanding(port) > 0) begin
      if (cycle - fill_cycle > 8)
        fail($sformatf("%s: replay of line %08h not sent within 8 cycles of its fill", what, line));
      step(1);
    end
    $display("[%0d] %s: replay left %0d cycles after its fill", cycle, what, cycle - fill_cycle);
    credit_held[port] = 0;
    fabric_hold = 0;
    expect_reads(reads_before, 1, 2000, what, "warmed lines missed");
  endtask

  // The fine quad of a pair parks in bank 2's queue behind a full miss table, next after an
  // unpaired request on port 1 for the same line, and one fill re-issues both. The port 1
  // response then bounds the fine quad's landing from below. A paired replay is not taken while
  // its partner is in flight, so a coarse replay that comes after the fine quad may have
  // issued holds the pair until 3 cycles after the port 1 response.
  localparam int PARTNER_LEAD = 8;
  localparam int PARTNER_WAIT = 3;
  int partner_rounds;

  task automatic partner_in_flight(int delta);
    string           what;
    logic [31:0]     line_fine;
    logic [31:0]     line_coarse;
    longint unsigned key_coarse;
    longint          reads_before;
    longint          start;
    longint          marker_left;
    longint          pair_left;
    longint          coarse_fill;
    what = $sformatf("partner in flight, coarse fill %0d cycles after the fine fill", delta);
    credit_every_cycle = 1;
    fabric_hold = 1;
    reads_before = read_total;

    // one entry for the fine line, and 22 for lines of other banks
    line_fine = fresh_line(2);
    send(0, line_fine, 0, 0);
    wait_reads(reads_before + 1, 300, what);
    for (int i = 0; i < MISS_ENTRIES - 2; i++)
      send(i % 2, fresh_line((i % 3 == 0) ? 0 : (i % 3 == 1) ? 1 : 3), 0, 0);
    wait_taken(500);
    wait_reads(reads_before + MISS_ENTRIES - 1, 500, what);

    // Turn bank 2's pointer past port 2, so that the coarse quad issues first and takes the
    // last entry. A miss from port 0 then parks as the queue's miss offer, which a marked
    // entry would leave late, and the port 1 request and the fine quad park behind it.
    send(2, hot_line(2, 5), 0, 0);
    wait_taken(50);
    line_coarse = fresh_line(2);
    key_coarse = miss_key(line_coarse, texture_id(0), 4'd1);
    send(0, fresh_line(2), 0, 0);
    send(1, line_fine, 0, 0);
    send_pair(1, line_fine, line_coarse, 0, 0, 0, 0);
    wait_taken(50);
    wait_reads(reads_before + MISS_ENTRIES, 300, what);
    step(30);

    // return the fine line, then the coarse one
    release_fill(line_fine, 0);
    step(delta);
    release_fill(line_coarse, 1);
    start = cycle;
    marker_left = -1;
    pair_left = -1;
    while (marker_left < 0 || pair_left < 0) begin
      if (cycle - start > 200)
        fail($sformatf("%s: port 1 request or pair not answered", what));
      step(1);
      if (marker_left < 0 && waiting_on(1, line_fine) == 0)
        marker_left = cycle;
      if (pair_left < 0 && waiting_on(2, line_fine) == 0)
        pair_left = cycle;
    end
    coarse_fill = last_fill[key_coarse];
    $display("[%0d] %s: port 1 response in cycle %0d, coarse fill in %0d, pair in %0d", cycle, what,
             marker_left, coarse_fill, pair_left);

    // check the pair once the coarse replay cannot come before the fine quad may issue
    if (coarse_fill >= marker_left - PARTNER_LEAD) begin
      partner_rounds++;
      if (pair_left < marker_left + PARTNER_WAIT)
        fail($sformatf("%s: pair left %0d cycles after the port 1 response, before its fine quad could land",
                       what, pair_left - marker_left));
    end
    return_fills(4000, what);
  endtask

  // R2-5: a pair that waits on a miss holds a join slot and a credit on both ports until its
  // fill, so trilinear hits on the same port pair slow down as more pairs wait, and stop once
  // all the port pair's slots are held. The window ends before the fabric's forced fills
  // (940 cycles after a read) would let the waiting pairs go.
  localparam int PAIR_WINDOW = 600;

  task automatic pair_hits_waiting(int waiting);
    string  what;
    longint reads_before;
    longint start_quads;
    longint start_cycle;
    int     rate;
    what = $sformatf("R2-5, %0d pairs waiting", waiting);
    $display("[%0d] phase %s: trilinear hits on ports 0 and 1", cycle, what);
    hold_fills(reads_before);
    for (int i = 0; i < waiting; i++)
      send_pair(0, hot_line(i % 4, i), fresh_line((i + 1) % 4), 0, 0, 0, 0);
    wait_taken(200);
    wait_reads(reads_before + waiting, 300, what);

    // hit pairs on ports 0 and 1, in any bank
    hit_traffic();
    pair_percent = 100;
    for (int p = 0; p < 2; p++)
      stream_port(p, -1, 1, 0);
    step(100);
    start_quads = quads_sent[0] + quads_sent[1];
    start_cycle = cycle;
    step(PAIR_WINDOW);
    rate = int'(((quads_sent[0] + quads_sent[1] - start_quads) * 1000) / (cycle - start_cycle));
    traffic_off();
    $display("[%0d] %s: %0d quads per 1,000 cycles on ports 0 and 1", cycle, what, rate);
    $display("FIGURE r2_5_pair_quads_per_kcycle_%0d_waiting %0d", waiting, rate);
    if (waiting < JOIN_SLOTS && rate == 0)
      fail($sformatf("%s: no trilinear hit left while a join slot was free", what));
    return_fills(4000, what);
  endtask

  task automatic run_pairs();
    int fine [2];
    int coarse [2];

    $display("[%0d] phase warm-up", cycle);
    warm_hot_lines();

    // both quads of every pair in one bank
    $display("[%0d] phase DR-1: every pair in one bank", cycle);
    hit_traffic();
    pair_percent = 100;
    traffic_on(0);
    fine = '{0, 1};
    coarse = '{0, 1};
    measure_pairs("DR-1 own bank per port pair", fine, coarse, 2000);
    traffic_on(0);
    fine = '{2, 2};
    coarse = '{2, 2};
    measure_pairs("DR-1 one bank for both port pairs", fine, coarse, 1000);

    // crossed pairs
    $display("[%0d] phase DR-1: crossed pairs", cycle);
    traffic_on(0);
    fine = '{0, 1};
    coarse = '{1, 0};
    measure_pairs("DR-1 crossed pairs", fine, coarse, 2000);

    // R2-5: trilinear hits while pairs of the same port pair wait on misses
    for (int waiting = 0; waiting <= JOIN_SLOTS; waiting += 2)
      pair_hits_waiting(waiting);

    // pairs while the filter holds its credits
    $display("[%0d] phase pairs with credits held by the filter", cycle);
    traffic_on(0);
    credit_every_cycle = 0;
    credit_percent = 0;
    step(300);
    credit_percent = 10;
    step(300);
    credit_every_cycle = 1;
    wait_quiet(4000, "pairs with credits held");

    // every credit spent before the first comes back, on each port and port pair
    traffic_off();
    for (int gap = 0; gap <= 2; gap += 2) begin
      for (int port = 0; port < 4; port++)
        credit_reserve_unpaired(port, gap);
      for (int k = 0; k < 2; k++)
        credit_reserve_pairs(k, gap);
    end

    // an unpaired replay with three or four credits free
    for (int port = 0; port < 4; port++)
      for (int spare = 3; spare <= 4; spare++)
        credit_reserve_replay(port, spare);

    // pairs with misses, random banks
    $display("[%0d] phase pairs with misses", cycle);
    traffic_mix(70, 60, 20);
    pair_percent = 60;
    fill_latency(10, 300);
    traffic_on(0);
    step(2000);
    wait_quiet(8000, "pairs with misses");

    // second quad's port busy with other hits
    $display("[%0d] phase partner busy: port 1 and port 3 stream hits, pairs arrive behind them", cycle);
    hit_traffic();
    for (int round = 0; round < 40; round++) begin
      stream_port(1, round % 4, 1, 0);
      stream_port(3, (round + 1) % 4, 1, 0);
      step(random_range(1, 6));
      generate_on[1] = 0;
      generate_on[3] = 0;
      send_pair(0, hot_line(round % 4, round), hot_line(round % 4, round + 1), 0, 0, 0, 0);
      send_pair(1, hot_line((round + 2) % 4, round), hot_line((round + 1) % 4, round + 3), 1, 0, 0, 0);
      step(1);
    end
    wait_quiet(4000, "partner busy");

    // pair completed by a fill, quiet: at most 8 cycles after the fill
    $display("[%0d] phase pair latency: one quad hits, one waits on a fill", cycle);
    for (int round = 0; round < 8; round++) begin
      logic [31:0] line;
      line = fresh_line(round % 4);
      if (round % 2 == 0)
        send_pair(round / 4, hot_line((round + 1) % 4, round), line, 0, 0, 0, 8);
      else
        send_pair(round / 4, line, hot_line((round + 1) % 4, round), 0, 0, 8, 0);
      wait_quiet(2000, "pair latency");
    end

    // replay of a pair whose other quad is re-issued
    $display("[%0d] phase partner in flight: a fine quad re-issued while the coarse quad replays", cycle);
    partner_rounds = 0;
    for (int delta = 6; delta <= 14; delta++)
      partner_in_flight(delta);
    if (partner_rounds == 0)
      fail("partner in flight: no round had the coarse replay after the fine quad's earliest issue");
    $display("[%0d] phase partner in flight: %0d of 9 rounds checked", cycle, partner_rounds);

    // joined pair starved by alternating hits on its two ports
    $display("[%0d] phase starved join: alternating hits on ports 2 and 3", cycle);
    hit_traffic();
    for (int round = 0; round < 6; round++) begin
      logic [31:0] line;
      line = fresh_line(3);
      fabric_hold = 1;
      send_pair(1, hot_line(2, round), line, 2, 0, 0, 200);
      wait_taken(100);
      for (int p = 2; p < 4; p++)
        stream_port(p, p - 2, (round < 3) ? 2 : 1, (round < 3) ? p - 2 : 0);
      step(60);
      release_fill(line, 1);
      fabric_hold = 0;
      step(300);
      traffic_off();
      wait_quiet(4000, "starved join");
    end
    $display("[%0d] phase starved join: every pair left", cycle);

    // hold an unpaired replay behind a hit stream on each port
    warm_hot_lines();
    for (int port = 0; port < 4; port++)
      replay_aging(port);

    warm_hot_lines();
    check_hot_hits("pairs, final hits");
  endtask

  // ---------------------------------------------------------------------------
  // Misses: DR-2 parking, DR-3 merge at the fill, DR-4 re-issue, DR-5 aliasing

  // The fabric refuses line reads until the miss table is full, so that every bank holds its
  // miss offer. Bank b offers a second request for a line whose read is already out, and that
  // line's fill comes while the table is still full, so the bank withdraws the offer and
  // re-issues the request as a hit. In round 1 the second requests are the fine quads of pairs.
  task automatic held_offers(int round);
    string       what;
    logic [31:0] first [4];
    logic [31:0] parked [$];
    longint      reads_before;
    longint      start;
    what = $sformatf("held miss offers, round %0d", round);
    $display("[%0d] phase %s: line reads refused until every bank holds its miss offer", cycle, what);
    hold_fills(reads_before);

    // one line per bank with its read out and its fill held
    for (int b = 0; b < 4; b++) begin
      first[b] = fresh_line(b);
      send(b, first[b], 0, 0);
    end
    wait_reads(reads_before + 4, 300, what);

    // fill the rest of the table with reads that the fabric refuses
    miss_ready_percent = 0;
    parked.delete();
    for (int i = 0; i < MISS_ENTRIES - 4; i++) begin
      parked.push_back(fresh_line(i % 4));
      send((i + round) % 4, parked[i], 0, 0);
    end
    wait_taken(500);
    step(60);

    // a second request for each first line becomes its bank's offer, and two misses wait behind it
    for (int b = 0; b < 4; b++)
      if (round == 0)
        send((b + 1) % 4, first[b], 0, 0);
      else
        send_pair(b % 2, first[b], hot_line((b + 1) % 4, b + 8), 0, 0, 0, 0);
    wait_taken(100);
    step(10);
    for (int i = 0; i < 8; i++) begin
      parked.push_back(fresh_line(i % 4));
      send((i + 2) % 4, parked[MISS_ENTRIES - 4 + i], 0, 0);
    end
    wait_taken(100);

    // hits go on while the offers wait
    hit_traffic();
    latency_probe = 10;
    traffic_on(1);
    step(40);
    latency_probe = 0;
    step(12);

    // the first lines fill, and their second requests leave without another read
    for (int b = 0; b < 4; b++)
      release_fill(first[b], 0);
    start = cycle;
    while (waiting_for(first[0]) + waiting_for(first[1]) + waiting_for(first[2]) + waiting_for(first[3]) > 0) begin
      if (cycle - start > 200)
        fail($sformatf("%s: a request for a filled line still waits while the miss table is full", what));
      step(1);
    end
    $display("[%0d] %s: second requests answered %0d cycles after the fills, %0d line reads refused meanwhile",
             cycle, what, cycle - start, MISS_ENTRIES - 4 + 8);
    traffic_off();
    step(20);

    // accept the reads, then every parked miss is read once and answered
    miss_ready_percent = 100;
    release_all();
    fabric_hold = 0;
    expect_reads(reads_before, MISS_ENTRIES + 8, 4000, what, "line reads for as many lines");
    foreach (parked[i])
      if (reads_of(parked[i], 0) != 1)
        fail($sformatf("%s: line %08h read %0d times", what, parked[i], reads_of(parked[i], 0)));
    for (int b = 0; b < 4; b++)
      if (reads_of(first[b], 0) != 1)
        fail($sformatf("%s: line %08h read %0d times", what, first[b], reads_of(first[b], 0)));
    fabric_defaults();
  endtask

  // Queue order: a bank offers its oldest waiting miss (Hit-under-miss queue in the
  // Amarante-TL1 specification). The table is kept full, so each fill let go frees one
  // entry, which takes exactly one offer, and the line reads then leave in the bank's
  // offer order. Second requests for four lines in the table take queue entries 4, 9, 14
  // and 19 and leave them by re-issue, so new misses refill those entries while older
  // neighbours still wait. The other entries then rotate through the queue.
  logic [31:0] order_expected [$];

  // let the oldest held fill go
  function automatic void release_oldest();
    foreach (pending_fills[i])
      if (!pending_fills[i].release_now) begin
        pending_fills[i].release_now = 1;
        return;
      end
    fail("bench: no held fill to let go");
  endfunction

  // queue one more miss behind the others
  function automatic void order_send(int port, int bank, int texture);
    order_expected.push_back(fresh_line(bank));
    send(port, order_expected[$], texture % 6, 0);
  endfunction

  // wait for the one line read that a fill let go allows, and check that it is the oldest miss
  task automatic read_in_order(string what);
    longint count;
    longint start;
    count = read_total + 1;
    start = cycle;
    while (read_total < count) begin
      if (cycle - start > 100)
        fail($sformatf("%s: no line read within 100 cycles of a free miss-table entry, the oldest queued miss is line %08h",
                       what, order_expected[0]));
      step(1);
    end
    if (last_read_line != order_expected[0])
      fail($sformatf("%s: line read for line %08h while line %08h, queued earlier, still waits", what,
                     last_read_line, order_expected[0]));
    void'(order_expected.pop_front());
  endtask

  task automatic queue_order(int bank);
    string       what;
    logic [31:0] first [4];
    logic [31:0] lines [$];
    longint      reads_before;
    longint      start;
    int          texture;
    int          in_order;
    what = $sformatf("queue order, bank %0d", bank);
    $display("[%0d] phase %s: the miss table is full and 24 misses wait in the bank", cycle, what);
    hold_fills(reads_before);

    // fill the table, with four lines of this bank
    for (int k = 0; k < 4; k++) begin
      first[k] = fresh_line(bank);
      send((bank + 1 + k) % 4, first[k], k, 0);
    end
    for (int i = 0; i < MISS_ENTRIES - 4; i++)
      send(i % 4, fresh_line((bank + 1 + i % 3) % 4), i % 6, 0);
    wait_taken(500);
    wait_reads(reads_before + MISS_ENTRIES, 500, what);

    // fill the queue from one port
    order_expected.delete();
    texture = 0;
    for (int i = 0; i < HUM_DEPTH; i++)
      if (i % 5 == 4)
        send(bank, first[i / 5], i / 5, 0);
      else begin
        order_send(bank, bank, texture);
        texture++;
      end
    wait_taken(500);
    step(20);
    lines = order_expected;

    // fill each first line: one offer transfers, the second request re-issues, two misses follow
    in_order = 0;
    for (int k = 0; k < 4; k++) begin
      release_fill(first[k], 0);
      read_in_order(what);
      in_order++;
      start = cycle;
      while (waiting_for(first[k]) > 0) begin
        if (cycle - start > 200)
          fail($sformatf("%s: second request for line %08h not answered after its fill", what, first[k]));
        step(1);
      end
      for (int n = 0; n < 2; n++) begin
        order_send(bank, bank, texture);
        texture++;
        lines.push_back(order_expected[$]);
      end
      wait_taken(100);
    end

    // rotate: each fill let go takes the oldest offer, and a new miss takes its entry
    for (int i = 0; i < 40; i++) begin
      release_oldest();
      read_in_order(what);
      in_order++;
      order_send(bank, bank, texture);
      texture++;
      lines.push_back(order_expected[$]);
      wait_taken(100);
    end
    $display("[%0d] %s: %0d line reads in arrival order", cycle, what, in_order);

    // drain, and every line of the phase is read once
    order_expected.delete();
    release_all();
    fabric_hold = 0;
    wait_quiet(4000, what);
    foreach (lines[i])
      if (reads_of(lines[i], 0) != 1)
        fail($sformatf("%s: line %08h read %0d times", what, lines[i], reads_of(lines[i], 0)));
    for (int k = 0; k < 4; k++)
      if (reads_of(first[k], 0) != 1)
        fail($sformatf("%s: line %08h read %0d times", what, first[k], reads_of(first[k], 0)));
    fabric_defaults();
  endtask

  // Installs behind held fills. Every entry waits on a line of one bank, then the fills
  // of three entries in four come back to back and the rest stay held. The bank takes
  // an install every three cycles, so the later installs are picked after the returned
  // entries have replayed. No filled entry then has a record to replay, the walk reads
  // no staging line, and each install goes ahead at its bank's next pick (Fill and
  // replay and Install scheduling in the Amarante-TL1 specification). A request for each
  // returned line 100 cycles after the last fill must hit. Round r holds the entries
  // whose miss tag is r modulo 4 and uses bank r, so every entry is held once.
  task automatic installs_behind_held(int round);
    string       what;
    logic [31:0] returned [$];
    longint      reads_before;
    longint      start;
    what = $sformatf("installs behind held fills, round %0d", round);
    $display("[%0d] phase %s: fills of miss tags %0d, %0d, ... held", cycle, what, round, round + 4);
    hold_fills(reads_before);

    // take every entry
    for (int i = 0; i < MISS_ENTRIES; i++)
      send(i % 4, fresh_line(round), 0, 0);
    wait_taken(500);
    wait_reads(reads_before + MISS_ENTRIES, 500, what);

    // return the other fills back to back
    returned.delete();
    foreach (pending_fills[i])
      if (pending_fills[i].tag % 4 != round) begin
        pending_fills[i].release_now = 1;
        returned.push_back(pending_fills[i].line);
      end
    start = cycle;
    while (pending_fills.size() > MISS_ENTRIES / 4) begin
      if (cycle - start > 100)
        fail($sformatf("bench: %s, fills not sent", what));
      step(1);
    end
    step(100);

    // probe each returned line from one port
    foreach (returned[i])
      send_probe(round, returned[i], 0, 0, 10, 0);
    wait_taken(200);
    start = cycle;
    while (board.total_outstanding() > MISS_ENTRIES / 4) begin
      if (cycle - start > 200)
        fail($sformatf("%s: a request for a returned line not answered", what));
      step(1);
    end
    $display("[%0d] %s: %0d returned lines hit", cycle, what, returned.size());

    // return the held fills
    release_all();
    fabric_hold = 0;
    expect_reads(reads_before, MISS_ENTRIES, 4000, what, "line reads for as many lines");
    fabric_defaults();
  endtask

  // miss tags as a list for progress lines
  function automatic string tag_list(int tags [$]);
    string text;
    text = "";
    foreach (tags[i])
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", tags[i])};
    return text;
  endfunction

  // first waiting entry above a tag, wrapping from tag 23 to tag 0
  function automatic int next_above(int tag, bit waiting [int]);
    for (int i = 1; i <= MISS_ENTRIES; i++)
      if (waiting.exists((tag + i) % MISS_ENTRIES))
        return (tag + i) % MISS_ENTRIES;
    return -1;
  endfunction

  // One walk round. The fill of first starts a walk at once, and the fills of the waiting
  // entries follow in consecutive cycles while it runs. The walk must run to its tail, and
  // the waiting entries then follow one whole walk at a time, each the first waiting entry
  // above the last one that the pick started (Fill and replay in the Amarante-TL1
  // specification). The walk of first is started by its fill and not by the pick. The
  // order of the waiting entries is returned, as seen in the answers on port 0, and
  // last_pick is -1 while the last pick is not known.
  task automatic walk_round(string what, logic [31:0] line_of_tag [int], int first, int waiting [$],
                            int first_records, int waiting_records, int last_pick, output int walked [$]);
    int              tags [$];
    int              tag_of_line [logic [31:0]];
    bit              left [int];
    bit              done [int];
    longint unsigned key;
    longint          first_fill;
    longint          start;
    int              total;
    int              index;
    tags = {first, waiting};
    foreach (tags[i])
      tag_of_line[line_of_tag[tags[i]]] = tags[i];
    total = first_records + waiting.size() * waiting_records;
    $display("[%0d] %s: fill of miss tag %0d, then of tags %s in consecutive cycles", cycle, what, first,
             tag_list(waiting));

    // send the fills back to back
    answer_trace.delete();
    answer_trace_on = 1;
    start = cycle;
    foreach (tags[i]) begin
      release_fill(line_of_tag[tags[i]], 0);
      step(1);
    end
    while (answer_trace.size() < total) begin
      if (cycle - start > 300)
        fail($sformatf("%s: %0d of the %0d requests on miss tags %0d, %s answered", what, answer_trace.size(),
                       total, first, tag_list(waiting)));
      step(1);
    end
    answer_trace_on = 0;
    first_fill = last_fill[miss_key(line_of_tag[first], texture_id(0), 0)];
    foreach (tags[i]) begin
      key = miss_key(line_of_tag[tags[i]], texture_id(0), 0);
      if (!last_fill.exists(key) || last_fill[key] != first_fill + i)
        fail($sformatf("bench: %s, the fill of miss tag %0d was not sent in its cycle", what, tags[i]));
    end
    foreach (answer_trace[i])
      if (!tag_of_line.exists(answer_trace[i]))
        fail($sformatf("%s: line %08h answered, which no entry of the round holds", what, answer_trace[i]));

    // the walk in progress runs to its tail
    for (int i = 0; i < first_records; i++)
      if (tag_of_line[answer_trace[i]] != first)
        fail($sformatf("%s: a record of miss tag %0d left after %0d of the %0d records of miss tag %0d, so a later fill cut the walk short",
                       what, tag_of_line[answer_trace[i]], i, first_records, first));

    // then one whole walk for each waiting entry
    walked.delete();
    done[first] = 1;
    for (index = first_records; index < total; index += waiting_records) begin
      int tag;
      tag = tag_of_line[answer_trace[index]];
      if (done.exists(tag))
        fail($sformatf("%s: miss tag %0d was walked again after miss tag %0d, so two walks were interleaved", what,
                       tag, walked.size() > 0 ? walked[$] : first));
      for (int i = 1; i < waiting_records; i++)
        if (tag_of_line[answer_trace[index + i]] != tag)
          fail($sformatf("%s: a record of miss tag %0d left after %0d of the %0d records of miss tag %0d, so the walk was cut short",
                         what, tag_of_line[answer_trace[index + i]], i, waiting_records, tag));
      done[tag] = 1;
      walked.push_back(tag);
    end

    // round robin by miss tag from the last pick
    foreach (waiting[i])
      left[waiting[i]] = 1;
    foreach (walked[i]) begin
      int previous;
      int expected;
      previous = (i == 0) ? last_pick : walked[i - 1];
      expected = next_above(previous, left);
      if (previous >= 0 && walked[i] != expected)
        fail($sformatf("%s: miss tag %0d was walked before miss tag %0d, the first waiting entry above miss tag %0d, the last that the pick started",
                       what, walked[i], expected, previous));
      left.delete(walked[i]);
    end
    if (!finished)
      $display("[%0d] %s: tag %0d walked its %0d records, then tags %s, %0d records each", cycle, what, first,
               first_records, tag_list(walked), waiting_records);
  endtask

  // Fills that arrive during a walk wait for the round-robin pick. Every entry is taken,
  // so that the case does not rest on which free entry an allocation takes, and tag 23 is
  // then filled and released, so that the table has room for merges. Round 1 finds where
  // the pick stands. In round 2 the first pick is never the lowest tag, the first fill or
  // the first entry above the walk that the fill started, and round 3 wraps from tag 22
  // to tag 1.
  task automatic walk_order();
    string       what;
    logic [31:0] line_of_tag [int];
    longint      reads_before;
    longint      start;
    longint      fill_cycle;
    int          firsts [3];
    int          waiting [3][$];
    int          walked [$];
    int          last_pick;
    what = "walk order";
    $display("[%0d] phase %s: fills arrive while a walk runs", cycle, what);
    hold_fills(reads_before);
    start = cycle;

    // take every entry from port 0
    for (int i = 0; i < MISS_ENTRIES; i++)
      send(0, fresh_line(i % 4), 0, 0);
    wait_taken(500);
    wait_reads(reads_before + MISS_ENTRIES, 500, what);
    foreach (pending_fills[i])
      line_of_tag[pending_fills[i].tag] = pending_fills[i].line;

    // free tag 23
    return_fill(line_of_tag[MISS_ENTRIES - 1], texture_id(0), 0, what, fill_cycle);
    step(60);
    if (board.total_outstanding() != MISS_ENTRIES - 1)
      fail($sformatf("%s: the request on miss tag %0d was not answered", what, MISS_ENTRIES - 1));

    // eight records on each first entry, two on each waiting one
    firsts = '{10, 0, 7};
    waiting[0] = {19, 4, 15};
    waiting[1] = {2, 21, 12, 17};
    waiting[2] = {22, 1, 9};
    for (int i = 0; i < 7; i++)
      foreach (firsts[r])
        send(0, line_of_tag[firsts[r]], 0, 0);
    foreach (waiting[r])
      foreach (waiting[r][i])
        send(0, line_of_tag[waiting[r][i]], 0, 0);
    wait_taken(1000);
    step(150);
    if (read_total != reads_before + MISS_ENTRIES)
      fail($sformatf("%s: %0d line reads for %0d entries", what, read_total - reads_before, MISS_ENTRIES));

    // three rounds, the last pick known from round 2 on
    last_pick = -1;
    foreach (firsts[r]) begin
      walk_round($sformatf("%s, round %0d", what, r + 1), line_of_tag, firsts[r], waiting[r], 8, 2, last_pick,
                 walked);
      last_pick = walked[$];
      step(100);
    end
    $display("[%0d] %s: %0d cycles from the first line read to the last walk", cycle, what, cycle - start);

    // return the held fills
    release_all();
    fabric_hold = 0;
    expect_reads(reads_before, MISS_ENTRIES, 4000, what, "line reads for as many entries");
    fabric_defaults();
  endtask

  // One stray-fill round on the only free entry. With miss_ready low, a new miss gets its
  // line read offered, a line fill with the read's tag and inverted data follows, the read
  // transfers some cycles later, and then the real fill comes. The request must leave
  // within 8 cycles of the real fill, with its data.
  task automatic stray_round(string what, int tag, int offered_gap, int ready_gap, int fill_gap);
    int          port;
    logic [31:0] line;
    logic [3:0]  mip;
    longint      reads_before;
    longint      offered;
    longint      transfer;
    longint      fill_cycle;
    longint      start;
    port = (tag + 1) % 4;
    line = fresh_line(tag % 4);
    mip = 4'(1 + tag % 15);
    miss_ready_percent = 0;
    reads_before = read_total;
    send_probe(port, line, tag % 6, mip, 0, 8);

    // the line read waits on the miss link
    start = cycle;
    while (!(previous_miss_valid && previous_miss_data[63:62] == MISS_KIND_READ &&
             previous_miss_data[56:25] == line)) begin
      if (cycle - start > 200)
        fail($sformatf("%s: no line read offered for line %08h", what, line));
      step(1);
    end
    offered = cycle;
    stray_tag = int'(previous_miss_data[61:57]);
    stray_line = line;
    stray_mip = mip;
    stray_armed = 1;
    if (stray_tag != tag)
      fail($sformatf("%s: line read for line %08h with miss tag %0d, while only tag %0d was free", what, line,
                     stray_tag, tag));

    // stray fill, then the transfer
    step(offered_gap - 1);
    stray_due = 1;
    step(ready_gap);
    miss_ready_percent = 100;
    wait_reads(reads_before + 1, 10, what);
    transfer = cycle;
    if (stray_cycle <= offered || transfer != stray_cycle + ready_gap || last_read_line != line)
      fail($sformatf("bench: %s, read offered in cycle %0d, stray fill in %0d, transfer in %0d", what, offered,
                     stray_cycle, transfer));

    // the stray fill must not have answered the request
    step(fill_gap - 1);
    if (waiting_on(port, line) != 1)
      fail($sformatf("%s: the request for line %08h left before its real fill", what, line));

    // real fill
    return_fill(line, texture_id(tag % 6), mip, what, fill_cycle);
    if (fill_cycle != transfer + fill_gap)
      fail($sformatf("bench: %s, real fill in cycle %0d, expected %0d", what, fill_cycle, transfer + fill_gap));
    start = cycle;
    while (waiting_on(port, line) > 0) begin
      if (cycle - start > 20)
        fail($sformatf("%s: the request for line %08h not answered after its real fill", what, line));
      step(1);
    end
    stray_armed = 0;
    $display("[%0d] %s: read offered in cycle %0d, stray fill in %0d, transfer in %0d, real fill in %0d, answered",
             cycle, what, offered, stray_cycle, transfer, fill_cycle);
  endtask

  // Stray line fills. A line fill whose miss tag has no line read outstanding is ignored,
  // also while the read for that tag still waits on the miss link (Fill link in the
  // Amarante-TL1 interface document). Every entry is taken with its fill held, and then
  // one entry at a time is freed, so that the round's miss must take it and every miss tag
  // gets a stray fill. A new miss with a held fill then takes the entry again. Half of the
  // rounds return the real fill in the cycle after the transfer, the first in which the
  // table may accept it.
  task automatic stray_fills();
    string       what;
    logic [31:0] line_of_tag [int];
    int          offered_gap [4];
    int          ready_gap [4];
    int          fill_gap [4];
    longint      reads_before;
    longint      fill_cycle;
    what = "stray fill";
    offered_gap = '{1, 2, 1, 5};
    ready_gap = '{1, 2, 4, 6};
    fill_gap = '{1, 12, 1, 12};
    $display("[%0d] phase %s: a line fill for every miss tag while its read still waits on the miss link", cycle,
             what);
    wait_quiet(2000, what);

    // Each pass covers half of the tags, so that the fabric's forced fills, 940 cycles
    // after a read, never free a second entry.
    for (int pass = 0; pass < 2; pass++) begin
      hold_fills(reads_before);

      // take every entry
      for (int i = 0; i < MISS_ENTRIES; i++)
        send(i % 4, fresh_line(i % 4), 0, 0);
      wait_taken(500);
      wait_reads(reads_before + MISS_ENTRIES, 500, what);
      foreach (pending_fills[i])
        line_of_tag[pending_fills[i].tag] = pending_fills[i].line;

      // free one entry for its stray-fill round, then take it again with a held fill
      for (int tag = pass * MISS_ENTRIES / 2; tag < (pass + 1) * MISS_ENTRIES / 2; tag++) begin
        return_fill(line_of_tag[tag], texture_id(0), 0, what, fill_cycle);
        stray_round($sformatf("%s, miss tag %0d", what, tag), tag, offered_gap[tag % 4], ready_gap[tag % 4],
                    fill_gap[tag % 4]);
        park_miss((tag + 2) % 4, fresh_line(tag % 4), 0, 0, 300, what);
      end

      // return the held fills
      release_all();
      fabric_hold = 0;
      expect_reads(reads_before, 2 * MISS_ENTRIES, 4000, what, "line reads for as many lines");
    end
    $display("[%0d] %s: %0d stray fills ignored", cycle, what, MISS_ENTRIES);
    fabric_defaults();
    traffic_defaults();
  endtask

  // send a stray line fill with each miss tag from 24 to 31, one a cycle
  task automatic send_stray_tags(string what);
    stray_line = fresh_line(0);
    stray_mip = 0;
    for (int tag = MISS_ENTRIES; tag < 32; tag++) begin
      stray_tag = tag;
      stray_due = 1;
      step(1);
      if (stray_due)
        fail($sformatf("bench: %s, stray fill with miss tag %0d not sent", what, tag));
    end
  endtask

  // wait for quiet, reset with the peers' defaults, and wait for the resynchronization answer
  task automatic restart(string what, int quiet_cycles);
    longint start;
    wait_quiet(quiet_cycles, what);
    traffic_defaults();
    fabric_defaults();
    hold_reset();
    start = cycle;
    while (!fill_link_open) begin
      if (cycle - start > 200)
        fail("bench: resynchronization answer not sent");
      step(1);
    end
  endtask

  // Line fills whose miss tags name no entry of the table are ignored too. Tags 24 to 31
  // go out one a cycle on an idle block after a reset and its resynchronization answer,
  // and then while every entry waits on its held fill, so that no walk runs when they come.
  task automatic stray_tags();
    string  what;
    longint reads_before;
    longint quads_before;
    what = "stray tags";
    $display("[%0d] phase %s: line fills with miss tags %0d to 31, on an idle block and with reads outstanding",
             cycle, what, MISS_ENTRIES);
    restart(what, 2000);
    stray_tags_armed = 1;

    // idle block, no request taken since the reset
    step(20);
    quads_before = quads_total();
    send_stray_tags(what);
    step(30);
    if (quads_total() != quads_before)
      fail($sformatf("%s: the idle block sent %0d responses after the stray fills", what,
                     quads_total() - quads_before));
    $display("[%0d] %s: idle block, no response in 30 cycles after the last stray fill", cycle, what);

    // every entry waiting on its fill
    hold_fills(reads_before);
    for (int i = 0; i < MISS_ENTRIES; i++)
      send(i % 4, fresh_line(i % 4), 0, 0);
    wait_taken(500);
    wait_reads(reads_before + MISS_ENTRIES, 500, what);
    step(2);
    send_stray_tags(what);
    step(30);
    if (board.total_outstanding() != MISS_ENTRIES)
      fail($sformatf("%s: %0d of %0d requests left before their fills", what,
                     MISS_ENTRIES - board.total_outstanding(), MISS_ENTRIES));
    release_all();
    fabric_hold = 0;
    expect_reads(reads_before, MISS_ENTRIES, 4000, what, "line reads for as many entries");
    stray_tags_armed = 0;
    $display("[%0d] %s: %0d entries waiting, every request answered from its own fill", cycle, what,
             MISS_ENTRIES);
    fabric_defaults();
    traffic_defaults();
  endtask

  // Every request waiting on a fill leaves within 2,900 cycles of that fill (Requests that
  // meet in the Amarante-TL1 interface document).
  localparam int FILL_RESPONSE_BOUND = 2900;
  localparam int STREAM_CYCLES = 4000;
  localparam int STREAM_PAIR_PERCENT = 20;

  int stream_counter;
  int stream_pairs;

  // a line of bank 1 that no request asked for before
  function automatic logic [31:0] stream_line();
    stream_counter++;
    return {24'h580000 + 24'(stream_counter), 6'(random_below(64)), 2'd1};
  endfunction

  // requests of a port offered or queued and not yet taken
  function automatic int untaken(int port);
    int count;
    count = directed_single[port].size() + directed_pair[port / 2].size() / 2;
    if (offer_valid[port] && !offer_taken[port])
      count++;
    return count;
  endfunction

  // a new request for every port with fewer than two untaken
  function automatic void stream_offers();
    for (int k = 0; k < 2; k++) begin
      int id;
      id = -1;
      if (untaken(2 * k) < 2 && untaken(2 * k + 1) < 2 && roll(STREAM_PAIR_PERCENT))
        id = free_pair_id(k);
      if (id >= 0) begin
        request_t    fine;
        request_t    coarse;
        logic [11:0] texture;
        logic [3:0]  mip;
        texture = texture_id(random_below(6));
        mip = 4'(random_below(15));
        fine = new_request(2 * k, stream_line(), texture, mip, {1'b1, 7'(id)});
        coarse = new_request(2 * k + 1, stream_line(), texture, mip + 4'd1, {1'b1, 7'(id)});
        stream_partner[miss_key(fine.line, fine.texture, fine.mip)] = miss_key(coarse.line, coarse.texture, coarse.mip);
        stream_partner[miss_key(coarse.line, coarse.texture, coarse.mip)] = miss_key(fine.line, fine.texture, fine.mip);
        pair_busy[k][id] = 1;
        directed_pair[k].push_back(fine);
        directed_pair[k].push_back(coarse);
        stream_pairs++;
      end else begin
        for (int p = 2 * k; p <= 2 * k + 1; p++)
          if (untaken(p) < 2)
            directed_single[p].push_back(new_request(p, stream_line(), texture_id(random_below(6)),
                                                     4'(random_below(16)), next_unpaired_id()));
      end
    end
  endfunction

  // cycle of the fill that completes a request, the later of a pair's two, or -1 before it
  function automatic longint completing_fill(request_t request);
    longint unsigned key;
    longint          fill;
    key = miss_key(request.line, request.texture, request.mip);
    if (!last_fill.exists(key))
      return -1;
    fill = last_fill[key];
    if (stream_partner.exists(key)) begin
      if (!last_fill.exists(stream_partner[key]))
        return -1;
      if (last_fill[stream_partner[key]] > fill)
        fill = last_fill[stream_partner[key]];
    end
    return fill;
  endfunction

  function automatic void check_stream_answer(int port, request_t request);
    longint fill;
    longint wait_cycles;
    fill = completing_fill(request);
    if (fill < 0)
      fail($sformatf("miss stream: port %0d answered line %08h before the fill that completes it", port,
                     request.line));
    wait_cycles = cycle - fill;
    if (wait_cycles > FILL_RESPONSE_BOUND)
      fail($sformatf("miss stream: port %0d answered line %08h %0d cycles after its fill in cycle %0d (bound %0d)",
                     port, request.line, wait_cycles, fill, FILL_RESPONSE_BOUND));
    if (wait_cycles > stream_worst_wait) begin
      stream_worst_wait = wait_cycles;
      stream_worst_line = request.line;
    end
    stream_answers++;
  endfunction

  // requests still waiting past the bound fail at once
  function automatic void check_stream_waits();
    for (int p = 0; p < 4; p++)
      foreach (board.pending[p][i]) begin
        longint fill;
        fill = completing_fill(board.pending[p][i]);
        if (fill >= 0 && cycle - fill > FILL_RESPONSE_BOUND) begin
          show_outstanding();
          fail($sformatf("miss stream: port %0d request for line %08h, taken in cycle %0d, still waits %0d cycles after its fill in cycle %0d (bound %0d)",
                         p, board.pending[p][i].line, board.pending[p][i].taken, cycle - fill, fill,
                         FILL_RESPONSE_BOUND));
        end
      end
  endfunction

  // every fill two cycles after its read
  function automatic void check_stream_fill();
    if (fill_kind_sent == 1 && cycle - fill_entry_sent.taken != 2)
      fail($sformatf("bench: miss stream, fill of miss tag %0d sent %0d cycles after its read", fill_entry_sent.tag,
                     cycle - fill_entry_sent.taken));
  endfunction

  // Sustained miss stream. After a reset and its resynchronization answer, every port
  // offers a new line of bank 1 whenever fewer than two of its requests wait to be taken,
  // and a port pair sends a trilinear pair instead about one time in five. The fabric
  // takes every message and returns each fill two cycles after its read, and the filter
  // returns every credit in the cycle of its response. Every request is held to the
  // interface's bound from the fill that completes it, the later fill for a pair.
  task automatic miss_stream();
    string  what;
    longint start;
    longint reads_before;
    longint answered_before;
    what = "miss stream";
    $display("[%0d] phase %s: a new line of bank 1 on every port while it can take one, for %0d cycles", cycle,
             what, STREAM_CYCLES);
    restart(what, 4000);

    // stream
    credit_with_response = 1;
    fill_latency(2, 2);
    stream_partner.delete();
    stream_worst_wait = 0;
    stream_answers = 0;
    stream_pairs = 0;
    stream_check_on = 1;
    reads_before = read_total;
    answered_before = answered_total();
    start = cycle;
    while (cycle - start < STREAM_CYCLES) begin
      stream_offers();
      step(1);
      check_stream_fill();
      check_stream_waits();
      if ((cycle - start) % 1000 == 0)
        $display("[%0d] %s: %0d requests taken, %0d answered, worst wait %0d cycles from the fill", cycle, what,
                 answered_total() - answered_before + board.total_outstanding(), stream_answers,
                 stream_worst_wait);
    end

    // drain
    start = cycle;
    while (!offers_idle() || board.total_outstanding() > 0) begin
      if (cycle - start > 4000) begin
        show_outstanding();
        fail($sformatf("%s: not drained after 4000 cycles, %0d requests outstanding", what,
                       board.total_outstanding()));
      end
      step(1);
      check_stream_fill();
      check_stream_waits();
    end
    stream_check_on = 0;
    $display("[%0d] %s: %0d requests answered, %0d of them in pairs, %0d line reads", cycle, what, stream_answers,
             2 * stream_pairs, read_total - reads_before);
    $display("[%0d] %s: worst wait %0d cycles from the fill (line %08h), bound %0d", cycle, what, stream_worst_wait,
             stream_worst_line, FILL_RESPONSE_BOUND);
    $display("FIGURE miss_stream_worst_fill_wait %0d", stream_worst_wait);
    if (stream_answers != read_total - reads_before)
      fail($sformatf("%s: %0d line reads for %0d requests on as many lines", what, read_total - reads_before,
                     stream_answers));
    traffic_defaults();
    fabric_defaults();
  endtask

  task automatic run_misses();
    logic [31:0] lines [$];
    longint      reads_before;
    int          under [4];

    $display("[%0d] phase warm-up", cycle);
    warm_hot_lines();
    traffic_defaults();
    credit_every_cycle = 1;

    // DR-2: more than 8 misses parked per port while hits go on
    $display("[%0d] phase DR-2: 12 misses parked on every port, then hits", cycle);
    fabric_hold = 1;
    reads_before = read_total;
    lines.delete();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        lines.push_back(fresh_line(p));
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 4; i++)
          send(p, lines[4 * p + i], 0, 0);
    wait_taken(500);
    wait_reads(reads_before + 16, 500, "DR-2");
    step(40);
    for (int p = 0; p < 4; p++)
      under[p] = 0;
    hit_traffic();
    latency_probe = 10;
    traffic_on(1);
    for (int c = 0; c < 400; c++) begin
      step(1);
      for (int p = 0; p < 4; p++)
        if (board.outstanding(p) > 8 + 2)
          under[p]++;
    end
    traffic_off();
    latency_probe = 0;
    step(20);
    for (int p = 0; p < 4; p++) begin
      if (board.outstanding(p) != 12)
        fail($sformatf("DR-2: port %0d has %0d requests outstanding, expected its 12 parked misses only",
                       p, board.outstanding(p)));
      $display("[%0d] DR-2: port %0d kept %0d misses parked while it hit for %0d cycles, answered %0d",
               cycle, p, board.outstanding(p), under[p], board.answered_count[p]);
    end
    release_all();
    fabric_hold = 0;
    expect_reads(reads_before, 16, 4000, "DR-2", "line reads for 16 lines");

    // miss offers held by a full table
    for (int round = 0; round < 2; round++)
      held_offers(round);

    // each bank's misses leave oldest first
    for (int b = 0; b < 4; b++)
      queue_order(b);

    // returned lines install while other entries wait on their fills
    for (int round = 0; round < 4; round++)
      installs_behind_held(round);

    // fills during a walk wait for the round-robin pick
    walk_order();

    // park 104 requests on four lines, so that every list record is used
    $display("[%0d] phase list capacity: 104 requests wait on four held fills", cycle);
    fabric_hold = 1;
    reads_before = read_total;
    lines.delete();
    for (int p = 0; p < 4; p++)
      lines.push_back(fresh_line(p));
    for (int i = 0; i < (LIST_RECORDS - MISS_ENTRIES) / 4; i++)
      for (int p = 0; p < 4; p++)
        send(p, lines[p], 0, 0);
    wait_taken(2000);
    wait_reads(reads_before + 4, 500, "list capacity");
    step(100);
    $display("[%0d] list capacity: %0d requests waiting", cycle, board.total_outstanding());
    release_all();
    fabric_hold = 0;
    expect_reads(reads_before, 4, 4000, "list capacity", "line reads for four lines");

    // send line reads with every entry waiting
    for (int round = 0; round < 3; round++) begin
      int first;
      bit sent [MISS_ENTRIES];
      $display("[%0d] phase read order, round %0d: every entry waits to send its line read", cycle, round);
      fabric_hold = 1;
      miss_ready_percent = 0;
      reads_before = read_total;
      for (int i = 0; i < MISS_ENTRIES; i++)
        send(i % 4, fresh_line(i % 4), 0, 0);
      wait_taken(500);
      step(100);
      read_tags.delete();
      miss_ready_percent = 100;
      wait_reads(reads_before + MISS_ENTRIES, 100, "read order");
      first = read_tags[0];
      // The miss link's spare entry picks the second read before every entry waits,
      // so the order is checked from the third read on, past the tags already sent.
      sent = '{default: 1'b0};
      sent[read_tags[0]] = 1'b1;
      sent[read_tags[1]] = 1'b1;
      for (int i = 2; i < MISS_ENTRIES; i++) begin
        int expected;
        expected = read_tags[i - 1];
        do
          expected = (expected + 1) % MISS_ENTRIES;
        while (sent[expected]);
        if (read_tags[i] != expected)
          fail($sformatf("read order: line read %0d has miss tag %0d after tag %0d, not round robin from tag %0d",
                         i, read_tags[i], read_tags[i - 1], first));
        sent[read_tags[i]] = 1'b1;
      end
      $display("[%0d] read order: %0d line reads round robin from miss tag %0d", cycle, MISS_ENTRIES, first);
      return_fills(4000, "read order");
    end
    fabric_defaults();

    // DR-3: requests around the fill and the bank write
    $display("[%0d] phase DR-3: requests merge between a fill and its bank write", cycle);
    for (int lead = 0; lead < 8; lead++) begin
      logic [31:0] line;
      line = fresh_line(lead % 4);
      reads_before = read_total;
      park_miss(0, line, 0, 2, 300, "DR-3");
      step(20 + lead);
      for (int c = 0; c < 24; c++) begin
        if (c == lead)
          release_fill(line, 2);
        for (int p = 1; p < 4; p++)
          if (!offer_valid[p] && directed_single[p].size() == 0)
            send(p, line, 0, 2);
        step(1);
      end
      fabric_hold = 0;
      expect_reads(reads_before, 1, 2000, "DR-3", "line reads for one line");
    end

    // DR-3: back-to-back fills to one column and one bank
    $display("[%0d] phase DR-3: back-to-back fills to one column", cycle);
    for (int round = 0; round < 4; round++) begin
      fabric_hold = 1;
      reads_before = read_total;
      lines.delete();
      for (int i = 0; i < 8; i++)
        lines.push_back(fresh_line((i % 2) * 2 + (round % 2)));
      for (int i = 0; i < 8; i++)
        send(i % 4, lines[i], 0, 0);
      wait_reads(reads_before + 8, 500, "DR-3 column");
      release_all();
      for (int c = 0; c < 20; c++) begin
        for (int p = 0; p < 4; p++)
          if (!offer_valid[p] && directed_single[p].size() == 0)
            send(p, lines[random_below(8)], random_below(6), 0);
        step(1);
      end
      fabric_hold = 0;
      wait_quiet(2000, "DR-3 column");
      reads_before = read_total;
      for (int i = 0; i < 8; i++)
        send(i % 4, lines[i], 3, 0);
      expect_reads(reads_before, 0, 2000, "DR-3 column", "lines written by back-to-back fills missed afterwards");
    end
    $display("[%0d] phase DR-3: done", cycle);

    // DR-4: re-issued hits meet new hits on one port
    $display("[%0d] phase DR-4: re-issued hit and new hit on port 0", cycle);
    for (int round = 0; round < 4; round++) begin
      logic [31:0] target;
      logic [31:0] blocker;
      longint      answered;
      reads_before = read_total;
      target = fresh_line(1);
      park_miss(1, target, 0, 0, 300, "DR-4");

      // fill the miss table
      for (int i = 0; i < MISS_ENTRIES - 1; i++)
        send(2 + (i % 2), fresh_line((i % 3 == 0) ? 0 : (i % 3 == 1) ? 2 : 3), 0, 0);
      wait_taken(500);
      wait_reads(reads_before + MISS_ENTRIES, 500, "DR-4");

      // park requests for the target behind a miss that finds no entry
      blocker = fresh_line(1);
      send(1, blocker, 0, 0);
      wait_taken(100);
      for (int i = 0; i < 4; i++)
        if (round < 2)
          send(0, target, 1, 0);
        else
          send_pair(0, target, hot_line(3, i), 1, 0, 0, 0);
      wait_taken(200);
      step(30);
      answered = board.answered_count[0];

      // stream hits on port 0 and let the target fill
      stream_port(0, 2, 1, 0);
      hot_percent = 100;
      fresh_percent = 0;
      offer_percent = 100;
      pair_percent = 0;
      change_percent = 0;

      // later rounds: paired re-issues meet streaming pairs
      if (round >= 2) begin
        traffic_on(0);
        generate_bank[0] = 2;
        generate_bank[1] = 3;
        pair_percent = 100;
      end
      step(5 + round);
      release_fill(target, 0);
      step(150);
      traffic_off();
      return_fills(4000, "DR-4");
      $display("[%0d] DR-4: round %0d, port 0 answered %0d quads", cycle, round,
               board.answered_count[0] - answered);
    end

    // DR-5: two texture IDs on one line address and level
    $display("[%0d] phase DR-5: two texture IDs on one line", cycle);
    configure(CONFIG_OP_INVALIDATE, 16'h0);
    for (int round = 0; round < 2; round++) begin
      logic [31:0] line;
      logic [31:0] others [3];
      line = fresh_line(3);
      for (int i = 0; i < 3; i++)
        others[i] = {24'h600000 + 24'(fresh_counter * 4 + i), line[7:0]};
      fresh_counter++;
      reads_before = read_total;
      fabric_hold = (round == 1);
      send(0, line, 0, 0);
      send(1, line, 4, 0);
      send(2, line, 1, 0);
      wait_taken(100);
      wait_reads(reads_before + 3, 300, "DR-5");
      if (round == 1) begin
        step(10);
        release_all();
        fabric_hold = 0;
      end
      wait_quiet(2000, "DR-5");
      if (reads_of(line, 0) != 3)
        fail($sformatf("DR-5: %0d line reads for three texture IDs on one line", reads_of(line, 0)));

      // three more lines in the same set fit only if the line is held once
      for (int i = 0; i < 3; i++) begin
        send(i, others[i], 0, 0);
        wait_quiet(2000, "DR-5");
      end
      reads_before = read_total;
      send(0, line, 0, 0);
      send(1, line, 4, 0);
      send(2, line, 1, 0);
      for (int i = 0; i < 3; i++)
        send(3, others[i], 2, 0);
      expect_reads(reads_before, 0, 2000, "DR-5", "the set did not hold the aliased line and three others at once");
    end
    $display("[%0d] phase DR-5: done", cycle);

    // a line fill ahead of its read's transfer is ignored, and so is one with no entry
    stray_fills();
    stray_tags();

    // fills under a sustained stream of misses
    miss_stream();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration: DR-6 invalidate and partition

  // With a one-way mask for its class, a second line of the set evicts the first, which must
  // then miss. The three requests come from ports 0, 1 and 2.
  task automatic expect_evicted(logic [31:0] first, logic [31:0] second, int texture, string what, string reason);
    longint reads_before;
    send(0, first, texture, 0);
    wait_quiet(2000, what);
    send(1, second, texture, 0);
    wait_quiet(2000, what);
    reads_before = read_total;
    send(2, first, texture, 0);
    expect_reads(reads_before, 1, 2000, what, reason);
  endtask

  task automatic run_config();
    longint reads_before;

    $display("[%0d] phase warm-up", cycle);
    warm_hot_lines();

    // invalidate while fills are in flight
    $display("[%0d] phase DR-6: invalidate while fills are in flight", cycle);
    for (int round = 0; round < 4; round++) begin
      traffic_mix(70, 40, 30);
      fill_latency(30, 400);
      traffic_on(0);
      step(random_range(100, 400));
      $display("[%0d] DR-6: invalidate with %0d fills in flight", cycle, pending_fills.size());
      configure(CONFIG_OP_INVALIDATE, 16'h0);
      step(random_range(100, 400));
    end
    wait_quiet(6000, "DR-6 in flight");

    // invalidate while a line is being installed
    $display("[%0d] phase DR-6: invalidate while a line is installed", cycle);
    fabric_defaults();
    for (int lead = 0; lead < 10; lead++) begin
      logic [31:0] line;
      line = fresh_line(lead % 4);
      park_miss(lead % 4, line, 0, 0, 300, "DR-6 install");
      release_fill(line, 0);
      fabric_hold = 0;
      step(lead);
      configure(CONFIG_OP_INVALIDATE, 16'h0);
      wait_quiet(2000, "DR-6 install");
      reads_before = read_total;
      send((lead + 1) % 4, line, 1, 0);
      expect_reads(reads_before, 1, 2000, "DR-6 install", "a line installed around an invalidate was still valid after its answer");
    end

    // warmed lines are gone after an invalidate
    reads_before = read_total;
    send(0, hot_line(0, 5), 0, 0);
    expect_reads(reads_before, 1, 2000, "DR-6 hot", "a line from before the invalidate hit after its answer");

    // empty way mask: class 1 allocates nothing
    $display("[%0d] phase DR-6: empty way mask for class 1", cycle);
    configure(CONFIG_OP_PARTITION, 16'hff0f);
    for (int round = 0; round < 4; round++) begin
      logic [31:0] line;
      line = fresh_line(round);
      reads_before = read_total;
      for (int i = 0; i < 3; i++) begin
        send(round, line, 1, 0);
        wait_quiet(2000, "DR-6 empty mask");
      end
      expect_reads(reads_before, 3, 2000, "DR-6 empty mask", "class with way mask 0000 hit");
      send(round, line, 0, 0);
      wait_quiet(2000, "DR-6 empty mask");
      reads_before = read_total;
      send(round, line, 1, 0);
      send((round + 1) % 4, line, 5, 0);
      expect_reads(reads_before, 0, 2000, "DR-6 empty mask", "class 1 missed on a line installed by class 0");
    end

    // many misses of the empty class at once
    traffic_mix(80, 0, 50);
    traffic_on(0);
    step(800);
    wait_quiet(6000, "DR-6 empty mask traffic");

    // partition: class 2 only in way 0, class 0 never in way 0
    $display("[%0d] phase partition: class 2 in way 0 only", cycle);
    configure(CONFIG_OP_INVALIDATE, 16'h0);
    configure(CONFIG_OP_PARTITION, 16'hf1ee);
    begin
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] others [3];
      first = fresh_line(2);
      second = {24'h700000 + 24'(fresh_counter), first[7:0]};
      for (int i = 0; i < 3; i++)
        others[i] = {24'h710000 + 24'(fresh_counter * 4 + i), first[7:0]};
      expect_evicted(first, second, 2, "partition", "a class 2 line survived another class 2 fill with a one-way mask");
      for (int i = 0; i < 3; i++) begin
        send(3, others[i], 0, 0);
        wait_quiet(2000, "partition");
      end
      reads_before = read_total;
      send(0, first, 2, 0);
      for (int i = 0; i < 3; i++)
        send(1, others[i], 4, 0);
      expect_reads(reads_before, 0, 2000, "partition", "class 0 fills replaced the class 2 way");
    end

    // masks in force when the read was sent
    $display("[%0d] phase partition: packets while reads are in flight", cycle);
    configure(CONFIG_OP_PARTITION, 16'h0fff);
    for (int round = 0; round < 2; round++) begin
      logic [31:0] line;
      line = fresh_line(round);
      park_miss(round, line, 3, 0, 300, "partition in flight");
      configure(CONFIG_OP_PARTITION, (round == 0) ? 16'hffff : 16'h0fff);
      return_fills(2000, "partition in flight");
      reads_before = read_total;
      send(round, line, 3, 0);
      if (round == 0)
        expect_reads(reads_before, 1, 2000, "partition in flight", "a fill read under an empty mask was installed");
      else
        expect_reads(reads_before, 0, 2000, "partition in flight", "a fill read under a full mask was not installed");
    end
    configure(CONFIG_OP_PARTITION, 16'hffff);
    $display("[%0d] phase partition: done", cycle);
    run_replacement();
    run_stale_tags();
    run_tree_forward();
  endtask

  // ---------------------------------------------------------------------------
  // Replacement in every set of every bank

  // line w of a set, never asked for elsewhere
  function automatic logic [31:0] way_line(int bank, int set, int w);
    return {20'h9a000, 4'(w), 6'(set), 2'(bank)};
  endfunction

  // request with texels in all four data columns
  function automatic void send_columns(int port, logic [31:0] line);
    request_t request;
    request = new_request(port, line, texture_id(0), 4'd0, next_unpaired_id());
    request.offsets = 16'hc840;
    directed_single[port].push_back(request);
  endfunction

  // count the reads of one way's lines
  function automatic void check_way_reads(string what, int w, int set_first, int set_last, int expected);
    for (int b = 0; b < 4; b++)
      for (int s = set_first; s <= set_last; s++)
        if (reads_of(way_line(b, s, w), 0) != expected)
          fail($sformatf("replacement: %s, line %08h (set %0d of bank %0d, filled as way %0d) read %0d times, expected %0d",
                         what, way_line(b, s, w), s, b, w, reads_of(way_line(b, s, w), 0), expected));
  endfunction

  // bench model of every set: the line index held by each way (-1 for none) and the tree
  int         model_line [4][SETS][WAYS];
  logic [2:0] model_tree [4][SETS];

  function automatic void model_touch(int bank, int set, int w);
    model_tree[bank][set][0] = (w < 2);
    if (w >= 2)
      model_tree[bank][set][2] = (w == 2);
    else
      model_tree[bank][set][1] = (w == 0);
  endfunction

  function automatic int model_victim(int bank, int set);
    for (int w = 0; w < WAYS; w++)
      if (model_line[bank][set][w] < 0)
        return w;
    if (model_tree[bank][set][0])
      return model_tree[bank][set][2] ? 3 : 2;
    return model_tree[bank][set][1] ? 1 : 0;
  endfunction

  // apply one access to the model, and return 1 for a hit
  function automatic bit model_access(int bank, int set, int index);
    int victim;
    for (int w = 0; w < WAYS; w++)
      if (model_line[bank][set][w] == index) begin
        model_touch(bank, set, w);
        return 1;
      end
    victim = model_victim(bank, set);
    model_line[bank][set][victim] = index;
    model_touch(bank, set, victim);
    return 0;
  endfunction

  // Send one order of line indices to every set of every bank and compare each line's reads
  // with the model. Only the last access of a set may miss, because its fill would otherwise
  // overtake the later hits of the set.
  task automatic replace_round(string what, int order [$]);
    int reads_before [4][SETS][$];
    bit hit [4][SETS][$];

    // predict and send
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < 4; b++)
        foreach (order[i]) begin
          reads_before[b][s].push_back(reads_of(way_line(b, s, order[i]), 0));
          hit[b][s].push_back(model_access(b, s, order[i]));
          if (!hit[b][s][i] && i != order.size() - 1)
            fail($sformatf("bench: replacement order for %s misses before its last access", what));
          send(b, way_line(b, s, order[i]), 0, 0);
        end
    wait_quiet(6000, what);

    // compare
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < 4; b++)
        foreach (order[i]) begin
          int    expected;
          string outcome;
          expected = reads_before[b][s][i] + (hit[b][s][i] ? 0 : 1);
          outcome = hit[b][s][i] ? "hit" : "miss";
          if (reads_of(way_line(b, s, order[i]), 0) != expected)
            fail($sformatf("replacement: %s, line %08h (set %0d of bank %0d) predicted to %s, read %0d times, expected %0d",
                           what, way_line(b, s, order[i]), s, b, outcome,
                           reads_of(way_line(b, s, order[i]), 0), expected));
        end
  endtask

  // send every way's line of every set, in way order, and check the line reads
  task automatic way_order_pass(string step_name, string check_name);
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < SETS; s++)
        for (int b = 0; b < 4; b++)
          send(b, way_line(b, s, w), 0, 0);
      wait_quiet(4000, {"replacement ", step_name});
      check_way_reads(check_name, w, 0, SETS - 1, 1);
    end
  endtask

  // every line invalidated, a credit every cycle and fills that return within a few cycles
  task automatic start_empty();
    configure(CONFIG_OP_INVALIDATE, 16'h0);
    traffic_defaults();
    credit_every_cycle = 1;
    fabric_defaults();
    fill_latency(2, 6);
  endtask

  // Filled and then hit in way order, a set's pseudo-LRU way is way 0, so the fifth line
  // replaces the first. After hits on ways 1 and 3, way 0 is the victim again, and its line
  // is asked for around the beats of the sixth fill, which must never return a half-written
  // line.
  task automatic run_replacement();
    $display("[%0d] phase replacement: four lines in every set, in way order", cycle);
    start_empty();

    // fill each set in way order
    way_order_pass("fill", "fill");

    // hit every way, in way order
    way_order_pass("hits", "hit");
    $display("[%0d] replacement: every set of every bank holds four lines", cycle);

    for (int s = 0; s < SETS; s++) begin
      // replace way 0 with a fifth line, then ask for the line it held
      for (int b = 0; b < 4; b++)
        send(b, way_line(b, s, 4), 0, 0);
      wait_quiet(2000, "replacement");
      for (int b = 0; b < 4; b++)
        send(b, way_line(b, s, 0), 0, 0);
      wait_quiet(2000, "replacement");
      check_way_reads("least recently used way not replaced", 0, s, s, 2);

      // hit ways 1 and 3, which leaves way 0 least recently used
      for (int b = 0; b < 4; b++) begin
        send(b, way_line(b, s, 1), 0, 0);
        send(b, way_line(b, s, 3), 0, 0);
      end
      wait_quiet(2000, "replacement");
      check_way_reads("hit after replacement", 1, s, s, 1);
      check_way_reads("hit after replacement", 3, s, s, 1);

      // ask for the line of way 0 while the sixth line is written over it
      for (int b = 0; b < 4; b++) begin
        longint fill_cycle;
        park_miss(b, way_line(b, s, 5), 0, 0, 200, "replacement");
        return_fill(way_line(b, s, 5), texture_id(0), 0, "replacement", fill_cycle);
        step(1);
        send_columns(b, way_line(b, s, 4));
        step(1);
        send_columns((b + 1) % 4, way_line(b, s, 4));
        fabric_hold = 0;
        wait_quiet(2000, "replacement");
      end
    end

    // Make ways 2, 3, 1 and 0 the victim in turn. Each order hits the four lines held, in an
    // order that leaves the tree on the next victim, and then asks for a line that is not held
    // (a new line first, then the one that the previous order evicted), which must be read
    // and takes the victim's place.
    $display("[%0d] phase replacement: victims 2, 3, 1 and 0 by touch order", cycle);
    configure(CONFIG_OP_INVALIDATE, 16'h0);
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < SETS; s++) begin
        model_tree[b][s] = '0;
        for (int w = 0; w < WAYS; w++)
          model_line[b][s][w] = -1;
      end

    // fill lines 6 to 9 into ways 0 to 3, which sets every tree bit
    for (int w = 0; w < 4; w++)
      replace_round("victim fill", '{6 + w});

    // touch orders, each with its victim
    replace_round("victim way 2", '{8, 9, 6, 7, 10});
    replace_round("victim way 3", '{9, 10, 6, 7, 8});
    replace_round("victim way 1", '{7, 6, 10, 8, 9});
    replace_round("victim way 0", '{6, 9, 10, 8, 7});
    replace_round("line of way 0 evicted", '{7, 9, 10, 8, 6});
    $display("[%0d] phase replacement: done", cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Stale tags after an invalidate, and the tree forwarded to a fill

  // line of the stale-tag rounds, never asked for elsewhere
  function automatic logic [31:0] stale_line(int bank, int set, int round);
    return {20'h9c000, 4'(round), 6'(set), 2'(bank)};
  endfunction

  // An invalidate clears the valid bits and leaves the tags in the tag macros, so a fill that
  // also validated a way of another set would bring back a line from before the invalidate.
  // After each invalidate one line is filled into every set, one set at a time, so that it
  // takes way 0. The sets go downwards in the first round and upwards in the second, so that
  // of any two sets each is filled first once. Then the line that way 0 held before the
  // invalidate is asked for in every set, and it must be read again.
  task automatic run_stale_tags();
    logic [31:0] held [4][SETS];
    int          reads_before [4][SETS];

    // way 0 as the victim rounds left it
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < SETS; s++) begin
        if (model_line[b][s][0] < 0)
          fail("bench: stale tags need way 0 of every set filled");
        held[b][s] = way_line(b, s, model_line[b][s][0]);
      end

    for (int round = 0; round < 2; round++) begin
      string direction;
      direction = "downwards";
      if (round == 1)
        direction = "upwards";
      $display("[%0d] phase stale tags, round %0d: invalidate, then one line per set, sets %s", cycle,
               round, direction);
      configure(CONFIG_OP_INVALIDATE, 16'h0);
      for (int i = 0; i < SETS; i++) begin
        int s;
        s = (round == 0) ? SETS - 1 - i : i;
        for (int b = 0; b < 4; b++)
          send(b, stale_line(b, s, round), 0, 0);
        wait_quiet(2000, "stale tags fill");
      end

      // every line of way 0 from before the invalidate misses
      for (int s = 0; s < SETS; s++)
        for (int b = 0; b < 4; b++) begin
          reads_before[b][s] = reads_of(held[b][s], 0);
          send(b, held[b][s], 0, 0);
        end
      wait_quiet(6000, "stale tags");
      for (int s = 0; s < SETS; s++)
        for (int b = 0; b < 4; b++)
          if (reads_of(held[b][s], 0) != reads_before[b][s] + 1)
            fail($sformatf("stale tags: line %08h (set %0d of bank %0d, way 0 before the invalidate) read %0d times after it, expected once",
                           held[b][s], s, b, reads_of(held[b][s], 0) - reads_before[b][s]));

      // the line just filled is in way 0 for the next round
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < SETS; s++)
          held[b][s] = stale_line(b, s, round);
    end
    $display("[%0d] phase stale tags: done", cycle);
  endtask

  localparam int FORWARD_SET = 44;

  // line of the forwarding sets, never asked for elsewhere
  function automatic logic [31:0] forward_line(int bank, int set, int index);
    return {20'h9d000, 4'(index), 6'(set), 2'(bank)};
  endfunction

  // A hit updates the tree one cycle after its lookup, and a fill whose lookup comes in that
  // cycle sees the update forwarded. A fill held to one half of a full set turns on the tree
  // bit of that half alone, so while one way of the half hits in every cycle, the fill must
  // replace the other way of the half. Set FORWARD_SET takes class 1 in ways 0 and 1 with way
  // 0 hitting, and the next set class 2 in ways 2 and 3 with way 2 hitting.
  task automatic run_tree_forward();
    $display("[%0d] phase tree forward: fills held to one half of a set while a way of that half hits", cycle);
    start_empty();

    // fill lines 0 to 3 into ways 0 to 3
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++)
        for (int half = 0; half < 2; half++)
          send(b, forward_line(b, FORWARD_SET + half, w), 0, 0);
      wait_quiet(2000, "tree forward fill");
    end

    // class 1 in ways 0 and 1, class 2 in ways 2 and 3
    configure(CONFIG_OP_PARTITION, 16'hfc3f);
    for (int b = 0; b < 4; b++)
      for (int half = 0; half < 2; half++) begin
        int          set_number;
        logic [31:0] touched;
        logic [31:0] other;
        logic [31:0] line;
        set_number = FORWARD_SET + half;
        touched = forward_line(b, set_number, 2 * half);
        other = forward_line(b, set_number, 2 * half + 1);
        line = forward_line(b, set_number, 4);
        park_miss((b + 1) % 4, line, 1 + half, 0, 300, "tree forward");

        // hit the touched way in every cycle while the fill is installed
        for (int i = 0; i < 48; i++)
          send(b, touched, 0, 0);
        step(12);
        release_fill(line, 0);
        fabric_hold = 0;
        wait_quiet(2000, "tree forward");
        if (reads_of(touched, 0) != 1)
          fail($sformatf("tree forward: line %08h (way %0d of set %0d in bank %0d) hit in every cycle and was still replaced by a fill held to ways %0d and %0d",
                         touched, 2 * half, set_number, b, 2 * half, 2 * half + 1));

        // the other way of the half was the victim
        send(b, other, 0, 0);
        wait_quiet(2000, "tree forward");
        if (reads_of(other, 0) != 2)
          fail($sformatf("tree forward: line %08h (way %0d of set %0d in bank %0d) kept, so the fill did not replace it",
                         other, 2 * half + 1, set_number, b));
      end
    configure(CONFIG_OP_PARTITION, 16'hffff);
    $display("[%0d] phase tree forward: done", cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: DR-7, lost packets, a reset before the resynchronization answer

  task automatic run_reset();
    $display("[%0d] phase warm-up", cycle);
    warm_hot_lines();
    junk_in_reset = 1;

    // reset in mid-traffic with old fills still coming back
    for (int round = 0; round < 3; round++) begin
      $display("[%0d] phase DR-7 round %0d: reset with fills in flight", cycle, round);
      traffic_mix(80, 50, 30);
      pair_percent = 30;
      fill_latency(300, 940);
      miss_ready_percent = random_range(50, 100);
      traffic_on(0);
      step(random_range(200, 900));
      hold_reset();
      fill_latency(10, 100);
      step(random_range(200, 600));
    end
    wait_quiet(6000, "DR-7");

    // configuration packet lost in reset
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] phase lost packet round %0d", cycle, round);
      traffic_defaults();
      offer_percent = 50;
      traffic_on(0);
      step(100);
      push_config(round % 2 ? CONFIG_OP_PARTITION : CONFIG_OP_INVALIDATE, 16'hf0f0);
      while (config_queue.size() > 0)
        step(1);
      step(round);
      if (!config_outstanding)
        $display("[%0d] lost packet round %0d: answered before the reset", cycle, round);
      hold_reset();
      step(200);
      wait_quiet(6000, "lost packet");
    end
    configure(CONFIG_OP_PARTITION, 16'hffff);

    // packet sent in the first cycles after the reset, before the resynchronization
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] phase packet right after reset, round %0d", cycle, round);
      traffic_on(0);
      step(100);
      reset_level = 0;
      step(RESET_CYCLES);
      reset_level = 1;
      step(2 * round);
      push_config(CONFIG_OP_INVALIDATE, 16'h0);
      $display("[%0d] reset: released, packet offered %0d cycles after the rise", cycle, 2 * round);
      step(300);
      wait_quiet(6000, "packet after reset");
    end

    // second reset before the first resynchronization answer
    $display("[%0d] phase second reset before the resynchronization answer", cycle);
    traffic_mix(80, 30, 40);
    resync_delay_min = 300;
    resync_delay_max = 400;
    traffic_on(0);
    step(300);
    hold_reset();
    step(random_range(60, 200));
    if (!expect_resync && answered_epoch == fabric_epoch)
      fail("bench: resynchronization already answered before the second reset");
    fabric_defaults();
    hold_reset();
    step(400);
    wait_quiet(6000, "second reset");
    check_hot_hits_after_reset();
  endtask

  // after a reset every line misses once, then hits
  task automatic check_hot_hits_after_reset();
    longint reads_before;
    $display("[%0d] phase no line survives a reset", cycle);
    warm_hot_lines();
    check_hot_hits("before reset");

    // keep other lines in flight across the reset
    traffic_mix(80, 0, 100);
    traffic_on(0);
    step(200);
    hold_reset();
    step(200);
    wait_quiet(6000, "reset with fresh lines");
    reads_before = read_total;
    warm_hot_lines();
    if (read_total - reads_before != 8 * HOT_SETS)
      fail($sformatf("%0d of %0d lines held before a reset hit after it",
                     8 * HOT_SETS - (read_total - reads_before), 8 * HOT_SETS));
    check_hot_hits("after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Model counterexamples: closed entry, reads before the answer, packet before the answer

  function automatic int waiting_for(logic [31:0] line);
    int count;
    count = 0;
    for (int p = 0; p < 4; p++)
      count += waiting_on(p, line);
    return count;
  endfunction

  function automatic int waiting_on(int port, logic [31:0] line);
    int count;
    count = 0;
    foreach (board.pending[port][i])
      if (board.pending[port][i].line == line)
        count++;
    return count;
  endfunction

  function automatic longint answered_total();
    return board.answered_count[0] + board.answered_count[1] + board.answered_count[2] +
           board.answered_count[3];
  endfunction

  // send a held resynchronization answer in the next cycle
  function automatic void release_resync();
    resync_hold = 0;
    if (resync_answer_due.size() > 0 && resync_answer_due[0] > cycle + 1)
      resync_answer_due[0] = cycle + 1;
  endfunction

  task automatic run_model();
    logic [31:0]     target;
    longint          reads_before;
    longint          answered_before;
    longint          fill_cycle;
    longint          taken;
    longint          released;
    longint          start;
    longint unsigned key;
    int              held;
    int              answers_before;
    longint          window_packet;
    logic [7:0]      packet_id;

    // let the power-on traffic drain
    wait_quiet(6000, "power-on traffic");

    // closed entry: 23 entries wait on held fills, the 24th is closed by an invalidate
    $display("[%0d] phase closed entry: 23 misses with their fills held", cycle);
    hold_fills(reads_before);
    answered_before = answered_total();
    for (int i = 0; i < MISS_ENTRIES - 1; i++)
      send(i % 4, fresh_line(i % 4), 0, 0);
    wait_taken(500);
    wait_reads(reads_before + MISS_ENTRIES - 1, 500, "closed entry");
    target = fresh_line(1);
    key = miss_key(target, texture_id(0), 4'd0);
    send(1, target, 0, 0);
    wait_reads(reads_before + MISS_ENTRIES, 300, "closed entry");
    $display("[%0d] closed entry: every entry in use, invalidating", cycle);
    configure(CONFIG_OP_INVALIDATE, 16'h0);

    // return the closed entry's fill, then ask for its line again in the next cycle
    // injected fault: the fill stays held, so the closed entry cannot be released
    if (inject != "closed")
      release_fill(target, 0);
    start = cycle;
    while (!last_fill.exists(key) && cycle - start < 10)
      step(1);
    fill_cycle = last_fill.exists(key) ? last_fill[key] : cycle;
    send(2, target, 0, 0);
    $display("[%0d] closed entry: fill for %08h returned, asking for it again on port 2", cycle, target);
    while (reads_of(target, 0) < 2) begin
      if (cycle - fill_cycle > 20)
        fail($sformatf("closed entry: no second line read for %08h within 20 cycles of its fill", target));
      step(1);
    end
    held = 0;
    foreach (pending_fills[i])
      if (pending_fills[i].line != target)
        held++;
    if (held != MISS_ENTRIES - 1)
      fail($sformatf("bench: %0d fills held at the second read, expected %0d", held, MISS_ENTRIES - 1));
    $display("[%0d] closed entry: second line read %0d cycles after the fill, %0d fills still held", cycle,
             cycle - fill_cycle, held);
    while (waiting_on(1, target) > 0 && cycle - fill_cycle <= 8)
      step(1);
    if (waiting_on(1, target) > 0)
      fail($sformatf("closed entry: first request for %08h not answered within 8 cycles of its fill", target));

    // return every held fill
    return_fills(4000, "closed entry");
    if (answered_total() - answered_before != MISS_ENTRIES + 1)
      fail($sformatf("closed entry: %0d responses, expected %0d", answered_total() - answered_before,
                     MISS_ENTRIES + 1));
    $display("[%0d] phase closed entry: %0d responses, %0d line reads", cycle,
             answered_total() - answered_before, read_total - reads_before);

    // reads held: a miss taken in the first ready cycle waits for the resynchronization answer
    $display("[%0d] phase reads held: resynchronization answer held 50 cycles after reset", cycle);
    target = fresh_line(0);
    resync_hold = 1;
    reads_before = read_total;

    // offer the miss from inside the reset, so that it waits for the first ready cycle
    reset_level = 0;
    step(RESET_GRACE + 4);
    send_probe(0, target, 0, 0, 0, (inject == "fill_limit") ? 3 : 8);
    while (cycle < reset_start + RESET_CYCLES - 1)
      step(1);
    reset_level = 1;
    step(1);
    $display("[%0d] reset: released after %0d cycles low, miss offered on port 0", cycle, RESET_CYCLES);
    wait_taken(20);
    if (board.outstanding(0) != 1)
      fail($sformatf("bench: %0d requests outstanding on port 0, expected the probe only", board.outstanding(0)));
    taken = board.pending[0][0].taken;
    if (taken != ready_rise)
      fail($sformatf("bench: probe taken in cycle %0d, not in the first ready cycle %0d", taken, ready_rise));
    $display("[%0d] reads held: miss for %08h taken in the first ready cycle (%0d)", cycle, target, taken);
    while (cycle < taken + 50)
      step(1);
    if (expect_resync)
      fail("bench: resynchronization message not taken");

    // send the answer, then the read must follow
    // injected fault: the fabric refuses the read for longer than the check allows
    if (inject == "late_read")
      miss_ready_percent = 0;
    fabric_hold = 1;
    released = cycle;
    release_resync();
    start = cycle;
    while (resync_answer_cycle <= released) begin
      if (cycle - start > 10)
        fail("bench: resynchronization answer not sent");
      step(1);
    end
    $display("[%0d] reads held: answer sent, %0d line reads before it", cycle, read_total - reads_before);
    wait_reads(reads_before + 1, 20, "reads held, within 20 cycles of the resynchronization answer");
    miss_ready_percent = 100;
    $display("[%0d] reads held: line read %0d cycles after the answer", cycle, cycle - resync_answer_cycle);
    release_fill(target, 0);
    fabric_hold = 0;
    wait_quiet(2000, "reads held");
    $display("[%0d] phase reads held: the miss was answered within 8 cycles of its fill", cycle);

    // packet between the resynchronization message and its answer
    $display("[%0d] phase packet before the answer: partition packet sent while the answer is held", cycle);
    resync_hold = 1;
    hold_reset();
    start = cycle;
    while (expect_resync) begin
      if (cycle - start > 20)
        fail("bench: resynchronization message not taken");
      step(1);
    end
    answers_before = config_answers;

    // injected fault: the packet leaves every way to class 0
    push_config(CONFIG_OP_PARTITION, (inject == "mask") ? 16'hffff : 16'hfff1);
    while (config_queue.size() > 0)
      step(1);
    window_packet = config_sent_cycle;
    packet_id = config_current.packet_id;
    if (fill_link_open)
      fail("bench: the packet left after the resynchronization answer");
    while (cycle < window_packet + 1)
      step(1);
    release_resync();
    start = cycle;
    while (resync_answer_cycle < window_packet) begin
      if (cycle - start > 10)
        fail("bench: resynchronization answer not sent");
      step(1);
    end
    $display("[%0d] packet before the answer: packet %0d sent in cycle %0d, answer in cycle %0d", cycle,
             packet_id, window_packet, resync_answer_cycle);

    // expect one answer, after the resend
    start = cycle;
    while (config_outstanding) begin
      if (cycle - start > 300)
        fail($sformatf("packet %0d not answered within 300 cycles of the resynchronization answer", packet_id));
      step(1);
    end
    if (config_sends != 2 || config_answers != answers_before + 1)
      fail($sformatf("packet %0d: %0d answers after %0d sends, expected 1 after 2", packet_id,
                     config_answers - answers_before, config_sends));
    $display("[%0d] packet before the answer: packet %0d answered after its resend in cycle %0d", cycle,
             packet_id, config_sent_cycle);

    // class 0 now owns way 0 only, so a second class 0 line evicts the first
    begin
      logic [31:0] first;
      logic [31:0] second;
      first = fresh_line(2);
      second = {24'h720000 + 24'(fresh_counter), first[7:0]};
      expect_evicted(first, second, 0, "packet before the answer",
                     $sformatf("line %08h hit after a second class 0 line in its set, so the one-way mask did not take effect", first));
    end
    configure(CONFIG_OP_PARTITION, 16'hffff);
    $display("[%0d] phase packet before the answer: mask took effect", cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Clock and main loop

  initial begin
    clk = 0;
    rst_n = 0;
    cycle = 0;
    finished = 0;
    power_on = 1;
    reset_level = 0;
    previous_rst_n = 0;
    reset_start = 0;
    reset_rise = -100;
    ready_rise = -100;
    reset_total = 0;
    random_state = 64'h243f6a8885a308d3;
    fresh_counter = 0;
    unpaired_id = 0;
    read_total = 0;
    fabric_epoch = 0;
    answered_epoch = 0;
    expect_resync = 1;
    config_outstanding = 0;
    config_resend = 0;
    config_dropped = 0;
    config_sends = 0;
    resync_hold = 0;
    resync_answer_cycle = -1;
    fill_link_open = 0;
    open_at_reset = 0;
    config_version = 0;
    config_sent_cycle = 0;
    config_answer_cycle = -10;
    config_answers = 0;
    invalidate_sent = 0;
    packet_counter = 0;
    fill_kind_sent = 0;
    previous_miss_valid = 0;
    previous_miss_taken = 0;
    previous_miss_data = '0;
    junk_in_reset = 1;
    stray_armed = 0;
    stray_due = 0;
    stray_tags_armed = 0;
    stream_check_on = 0;
    miss_ready = 0;
    fill_valid = 0;
    fill_data = '0;
    for (int p = 0; p < 4; p++) begin
      offer_valid[p] = 0;
      offer_pair[p] = 0;
      offer_directed[p] = 0;
      offer_taken[p] = 0;
      generate_on[p] = 0;
      generate_bank[p] = -1;
      generate_period[p] = 1;
      generate_phase[p] = 0;
      owed[p] = 0;
      quads_sent[p] = 0;
      req_valid[p] = 0;
      req_data[p] = '0;
      rsp_credit[p] = 0;
    end
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 128; i++)
        pair_busy[k][i] = 0;
    for (int t = 0; t < 32; t++)
      tag_busy[t] = 0;
    memory = new();
    board = new();
    traffic_defaults();
    fabric_defaults();

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    random_state = random_state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    void'(random32());
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    max_cycles = 200000;
    $display("tl1_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    if (inject != "")
      $display("tl1_tb: fault injected into the checks: %s", inject);

    fork
      forever begin
        clk = 1;
        #(high_ns);
        clk = 0;
        drive_all();
        #(low_ns - 0.004);
        sample_all();
        #(0.004);
      end
    join_none

    // power-on reset, with noise on every input
    for (int p = 0; p < 4; p++)
      generate_on[p] = 1;
    offer_percent = 50;
    hold_reset();
    traffic_defaults();

    case (test_name)
      "workload": run_workload();
      "random":   run_random();
      "pairs":    run_pairs();
      "misses":   run_misses();
      "config":   run_config();
      "reset":    run_reset();
      "model":    run_model();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    wait_quiet(20000, "final drain");
    step(50);
    if (board.total_outstanding() != 0)
      fail("requests left unanswered at the end");
    $display("[%0d] done: %0d requests, %0d quads, %0d line reads, %0d packets answered, %0d resets",
             cycle,
             board.taken_count[0] + board.taken_count[1] + board.taken_count[2] + board.taken_count[3],
             quads_total(), read_total, config_answers, reset_total);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    finished = 1;
    $finish;
  end

endmodule
