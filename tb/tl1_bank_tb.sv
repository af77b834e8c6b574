// Amarante-TL1 bank testbench

module tl1_bank_tb;
  import tl1_pkg::*;

  localparam int RESET_CYCLES = 1024;
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int DRAIN_LIMIT = 3000;
  localparam int TAGS = 1 << QUAD_INFO_W;

  logic                   clk = 0;
  logic                   rst_n = 0;
  logic                   req_valid = 0;
  logic [BANK_REQ_W-1:0]  req_data = '0;
  logic                   req_reissue = 0;
  logic                   req_ready;
  logic                   reissue_valid;
  logic [QUAD_INFO_W-1:0] reissue_info;
  logic                   quad_valid;
  logic                   quad_hit;
  logic [127:0]           quad_data;
  logic [QUAD_INFO_W-1:0] quad_info;
  logic                   miss_valid;
  logic [BANK_REQ_W-1:0]  miss_data;
  logic                   miss_ready = 0;
  logic                   fill_valid = 0;
  logic                   fill_beat = 0;
  logic [29:0]            fill_line = '0;
  logic [3:0]             fill_mip = '0;
  logic [3:0]             fill_ways = 4'b1111;
  logic [BEAT_W-1:0]      fill_data = '0;
  logic                   cfg_invalidate = 0;

  `include "tl1_bank_dut.svh"

  tl1_bank_miss_check u_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_valid (miss_valid),
    .miss_data  (miss_data),
    .miss_ready (miss_ready),
    .fill_valid (fill_valid),
    .fill_beat  (fill_beat),
    .fill_line  (fill_line),
    .fill_mip   (fill_mip)
  );

  // Run state
  real    period_ns;
  int     seed;
  longint cycle = 0;
  bit     finished = 0;

  // request tags ({slot, port, pair ID}) by state: missed and in the queue, or running again
  bit     queued [TAGS];
  bit     running [TAGS];
  int     queued_count = 0;
  int     next_tag = 0;

  // fills owed for misses taken, one per line and level
  typedef struct {
    logic [29:0] line;
    logic [3:0]  mip;
    longint      due;
  } fill_t;

  fill_t  owed_fills [$];
  longint last_beat0 = -10;
  longint last_invalidate = -10;
  bit     beat1_next = 0;
  fill_t  beat1_fill;

  // Each request's word, its place in the queue's order and the cycles that decide whether
  // it waits: the last request or re-issue on the port, and the last miss on quad_*.
  logic [BANK_REQ_W-1:0] words [TAGS];
  longint arrival [TAGS];
  longint issued [TAGS];
  longint missed [TAGS];
  bit     returning [TAGS];
  longint arrivals = 0;

  // fill beats 1 on the port, with their cycle in due
  fill_t  beats [$];

  bit     offer_before = 0;
  bit     taken_before = 0;
  int     offers_judged = 0;
  int     older_passed = 0;

  int     requests;
  int     hits;
  int     misses;
  int     transfers;
  int     reissues;
  int     fills;
  int     invalidates;
  int     ready_percent = 75;
  bit     traffic = 0;

  function automatic void fail(string reason);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $finish;
  endfunction

  // a request for one of 36 lines and levels in three sets, so that sets overflow their ways
  function automatic logic [BANK_REQ_W-1:0] new_request(int tag);
    logic [29:0] line;
    int          choice;
    choice = $urandom_range(17, 0);
    line = {18'h2a5a5, 6'(choice / 3), 6'(3 + 19 * (choice % 3))};
    return {5'(tag >> 8), line, 16'($urandom), 12'($urandom), 4'($urandom_range(1, 0)),
            8'(tag)};
  endfunction

  // a free tag, so that every request in the bank is told apart by its quad_info
  function automatic int free_tag();
    for (int i = 0; i < TAGS; i++) begin
      int tag;
      tag = (next_tag + i) % TAGS;
      if (!queued[tag] && !running[tag]) begin
        next_tag = (tag + 1) % TAGS;
        return tag;
      end
    end
    fail("bench: no free request tag");
    return 0;
  endfunction

  // marked: a beat 1 of the request's line and level came after its last issue, no later than a cycle
  function automatic bit marked_by(int tag, longint last);
    foreach (beats[i])
      if (beats[i].line == words[tag][BANK_REQ_LINE_LSB +: 30] && beats[i].mip == words[tag][BANK_REQ_MIP_LSB +: 4] &&
          beats[i].due > issued[tag] && beats[i].due <= last)
        return 1;
    return 0;
  endfunction

  // Check the offer on the miss port against the request that it names. A new offer must be
  // the oldest waiting request: every request that missed earlier and still waits, unmarked,
  // since the cycle before must already have left. Its own line may have been installed by a
  // beat 1 up to two cycles before, because the offer was picked before the mark.
  function automatic void check_offer();
    logic [QUAD_INFO_W-1:0] tag;
    bit                     fresh;
    tag = {miss_data[BANK_REQ_W-1:BANK_REQ_PORT_LSB], miss_data[BANK_REQ_PAIR_LSB +: 8]};
    fresh = !offer_before || taken_before;
    if (!queued[tag])
      fail($sformatf("miss port: offer %04h names no request in the queue", tag));
    if (miss_data !== words[tag])
      fail($sformatf("miss port: offer %019h differs from the word %019h of request %04h", miss_data, words[tag],
                     tag));
    if (!fresh)
      return;
    offers_judged++;
    if (marked_by(tag, cycle - 3))
      fail($sformatf("miss port: request %04h offered after a fill installed its line", tag));
    for (int i = 0; i < TAGS; i++)
      if (queued[i] && i != tag && arrival[i] < arrival[tag] && missed[i] < cycle && !marked_by(i, cycle))
        fail($sformatf("miss port: request %04h (miss %0d) offered while request %04h (miss %0d) still waits",
                       tag, arrival[tag], i, arrival[i]));
    for (int i = 0; i < TAGS; i++)
      if (queued[i] && arrival[i] > arrival[tag]) begin
        older_passed++;
        break;
      end
  endfunction

  function automatic bit fill_owed(logic [29:0] line, logic [3:0] mip);
    foreach (owed_fills[i])
      if (owed_fills[i].line == line && owed_fills[i].mip == mip)
        return 1;
    return 0;
  endfunction

  // Sample the outputs of this cycle and drive the inputs of the next edge, at the falling edge.
  // Exactly one of request, re-issue and fill beat owns each cycle, as the top's crossbar and
  // install sequencer give them.
  task automatic falling_edge();
    logic [QUAD_INFO_W-1:0] tag;

    // results leaving B3
    if (quad_valid === 1'b1) begin
      tag = quad_info;
      if (!running[tag])
        fail($sformatf("quad_info %04h names no request in the bank", tag));
      running[tag] = 0;
      if (quad_hit === 1'b1) begin
        hits++;
      end else begin
        misses++;
        queued[tag] = 1;
        queued_count++;
        missed[tag] = cycle;
        if (!returning[tag])
          arrival[tag] = arrivals++;
      end
    end

    req_valid = 0;
    req_reissue = 0;
    fill_valid = 0;
    cfg_invalidate = 0;
    fill_data = {8{32'($urandom)}};
    if (!rst_n) begin
      offer_before = 0;
      return;
    end

    // the offer of this cycle
    if (miss_valid === 1'b1)
      check_offer();

    // the miss table takes the offer, and owes one fill for its line and level
    miss_ready = 1'($urandom_range(99, 0) < ready_percent);
    if (miss_valid === 1'b1 && miss_ready) begin
      fill_t fill;
      tag = {miss_data[BANK_REQ_W-1:BANK_REQ_PORT_LSB], miss_data[BANK_REQ_PAIR_LSB +: 8]};
      if (!queued[tag])
        fail($sformatf("miss offer %04h names no request in the queue", tag));
      if (marked_by(tag, cycle - 3))
        fail($sformatf("miss port: request %04h taken more than two cycles after a fill installed its line", tag));
      queued[tag] = 0;
      queued_count--;
      transfers++;
      fill.line = miss_data[BANK_REQ_LINE_LSB +: 30];
      fill.mip = miss_data[BANK_REQ_MIP_LSB +: 4];
      fill.due = cycle + $urandom_range(80, 6);
      if (!fill_owed(fill.line, fill.mip))
        owed_fills.push_back(fill);
    end
    offer_before = miss_valid === 1'b1;
    taken_before = miss_valid === 1'b1 && miss_ready;

    // beat 1 two cycles after beat 0, and the next beat 0 three cycles after the last
    if (beat1_next && cycle == last_beat0 + 2) begin
      fill_valid = 1;
      fill_beat = 1;
      fill_line = beat1_fill.line;
      fill_mip = beat1_fill.mip;
      beat1_next = 0;
      beats.push_back('{line: beat1_fill.line, mip: beat1_fill.mip, due: cycle});
      return;
    end
    if (cycle >= last_beat0 + 3 && cycle >= last_invalidate + 2)
      foreach (owed_fills[i])
        if (owed_fills[i].due <= cycle) begin
          beat1_fill = owed_fills[i];
          owed_fills.delete(i);
          fill_valid = 1;
          fill_beat = 0;
          fill_line = beat1_fill.line;
          fill_mip = beat1_fill.mip;
          fill_ways = ($urandom_range(3, 0) == 0) ? 4'b0011 : 4'b1111;
          last_beat0 = cycle;
          beat1_next = 1;
          fills++;
          return;
        end

    // an invalidate two cycles after the last beat 1
    if (traffic && !beat1_next && cycle >= last_beat0 + 4 && $urandom_range(499, 0) == 0) begin
      cfg_invalidate = 1;
      last_invalidate = cycle;
      invalidates++;
    end

    // a re-issue before a new request
    if (reissue_valid === 1'b1 && $urandom_range(2, 0) != 0) begin
      tag = reissue_info;
      if (!queued[tag])
        fail($sformatf("re-issue offer %04h names no request in the queue", tag));
      queued[tag] = 0;
      queued_count--;
      running[tag] = 1;
      returning[tag] = 1;
      issued[tag] = cycle;
      req_reissue = 1;
      reissues++;
      return;
    end
    if (traffic && req_ready === 1'b1 && $urandom_range(2, 0) != 0) begin
      int new_tag;
      new_tag = free_tag();
      running[new_tag] = 1;
      returning[new_tag] = 0;
      issued[new_tag] = cycle;
      req_data = new_request(new_tag);
      words[new_tag] = req_data;
      req_valid = 1;
      requests++;
    end
  endtask

  initial begin
    longint start;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < TAGS; i++) begin
      queued[i] = 0;
      running[i] = 0;
      returning[i] = 0;
      words[i] = '0;
      arrival[i] = 0;
      issued[i] = 0;
      missed[i] = 0;
    end
    $display("tl1_bank_tb: seed %0d, clock period %0.3f ns", seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1;
        cycle++;
        #(period_ns / 2.0);
        clk = 0;
        falling_edge();
      end
    join_none

    // reset, then traffic in which the miss table stops taking offers for long stretches
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    repeat (20) @(posedge clk);
    $display("[%0d] reset: released after %0d cycles", cycle, RESET_CYCLES);
    traffic = 1;
    start = cycle;
    while (cycle - start < TRAFFIC_CYCLES) begin
      int length;
      ready_percent = 75;
      repeat ($urandom_range(300, 100)) @(posedge clk);
      length = $urandom_range(120, 30);
      $display("[%0d] traffic: the miss table takes no offer for %0d cycles, %0d requests queued", cycle, length,
               queued_count);
      ready_percent = 0;
      repeat (length) @(posedge clk);
    end

    // drain: every queued request leaves by the miss port or re-issues and hits
    traffic = 0;
    ready_percent = 100;
    start = cycle;
    while (queued_count > 0 || owed_fills.size() > 0 || beat1_next) begin
      if (cycle - start > DRAIN_LIMIT)
        fail($sformatf("%0d requests still queued and %0d fills owed after the drain", queued_count,
                       owed_fills.size()));
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    for (int i = 0; i < TAGS; i++)
      if (queued[i] || running[i])
        fail($sformatf("request %04h never left the bank", i));
    $display("[%0d] done: %0d requests, %0d hits, %0d misses, %0d offers taken, %0d re-issues, %0d fills, %0d invalidates, %0d withdrawals, longest offer %0d cycles",
             cycle, requests, hits, misses, transfers, reissues, fills, invalidates, u_check.withdrawals,
             u_check.held_longest);
    $display("[%0d] done: %0d new offers judged for order, %0d with a younger request waiting", cycle, offers_judged,
             older_passed);
    if (u_check.withdrawals == 0 || u_check.held_longest < 30 || reissues == 0 || invalidates == 0 ||
        older_passed < 100)
      fail("bench: the traffic reached no withdrawal, no long-held offer, no re-issue, no invalidate or too few offers with younger requests waiting");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    finished = 1;
    $finish;
  end

endmodule

// An offer holds miss_data until it is taken, and miss_valid falls before a transfer only
// at a reset or when the offer's line has just been installed by a fill beat 1 (a withdrawal).
module tl1_bank_miss_check
  import tl1_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  miss_valid,
  input logic [BANK_REQ_W-1:0] miss_data,
  input logic                  miss_ready,
  input logic                  fill_valid,
  input logic                  fill_beat,
  input logic [29:0]           fill_line,
  input logic [3:0]            fill_mip
);

  localparam int LINE_W = 30;
  localparam int MIP_W = 4;
  localparam int BEAT_MEMORY = 16;

  // A withdrawn offer was made at most a few cycles before its beat 1, so a beat 1 earlier
  // than this many cycles before the offer's first cycle never excuses it.
  localparam int MARK_LEAD = 4;

  typedef struct {
    logic [LINE_W-1:0] line;
    logic [MIP_W-1:0]  mip;
    longint            cycle;
  } beat_t;

  longint                cycle = 0;
  bit                    seen_reset = 0;
  int                    high_run = 0;
  bit                    last_valid = 0;
  bit                    last_taken = 0;
  logic [BANK_REQ_W-1:0] last_data = '0;
  longint                offer_start = 0;
  longint                held_longest = 0;
  int                    withdrawals = 0;
  beat_t                 beats [$];
  bit                    verbose;
  string                 where;

  initial begin
    where = $sformatf("%m");
    verbose = $test$plusargs("verbose");
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", where, reason, cycle);
    $finish;
  endfunction

  function automatic bit beat_excuses(logic [BANK_REQ_W-1:0] offer, longint first_cycle);
    foreach (beats[i])
      if (beats[i].line == offer[BANK_REQ_LINE_LSB +: LINE_W] && beats[i].mip == offer[BANK_REQ_MIP_LSB +: MIP_W] &&
          beats[i].cycle >= first_cycle - MARK_LEAD)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    bit live;
    cycle++;

    // judge only cycles whose offer and whose update both follow a finished reset
    live = seen_reset && high_run >= 3;
    if (rst_n === 1'b0)
      seen_reset = 1;
    high_run = (rst_n === 1'b1) ? high_run + 1 : 0;

    if (live) begin
      if ($isunknown(miss_valid))
        fail("miss_valid unknown");

      // an untaken offer holds its data, or falls only as a withdrawal
      if (last_valid && !last_taken) begin
        if (miss_valid && miss_data !== last_data)
          fail($sformatf("miss_data changed from %019h to %019h while its offer waited", last_data, miss_data));
        if (!miss_valid) begin
          if (!beat_excuses(last_data, offer_start))
            fail($sformatf("miss_valid fell before the offer for line [31:2] %08h level %0d was taken, with no fill of that line",
                           last_data[BANK_REQ_LINE_LSB +: LINE_W], last_data[BANK_REQ_MIP_LSB +: MIP_W]));
          withdrawals++;
          if (verbose || withdrawals <= 4)
            $display("[%0d] %s: offer for line [31:2] %08h level %0d withdrawn after its fill, %0d withdrawals",
                     cycle, where, last_data[BANK_REQ_LINE_LSB +: LINE_W], last_data[BANK_REQ_MIP_LSB +: MIP_W],
                     withdrawals);
        end
      end

      // report each new longest wait once its offer ends
      if (last_valid && (last_taken || !miss_valid) && cycle - 1 - offer_start > held_longest) begin
        held_longest = cycle - 1 - offer_start;
        if (verbose || held_longest >= 32)
          $display("[%0d] %s: offer for line [31:2] %08h left after waiting %0d cycles", cycle, where,
                   last_data[BANK_REQ_LINE_LSB +: LINE_W], held_longest);
      end

      // a new offer starts after a transfer, a withdrawal or an idle cycle
      if (miss_valid && !(last_valid && !last_taken))
        offer_start = cycle;
    end

    // fill beats 1 seen on the port
    while (beats.size() > 0 && beats[0].cycle < cycle - BEAT_MEMORY)
      void'(beats.pop_front());
    if (rst_n === 1'b1 && fill_valid === 1'b1 && fill_beat === 1'b1)
      beats.push_back('{line: fill_line, mip: fill_mip, cycle: cycle});

    last_valid = live && miss_valid === 1'b1;
    last_taken = miss_valid === 1'b1 && miss_ready === 1'b1;
    last_data = miss_data;
  end

endmodule

