// Top four-state reset testbench

`timescale 1ns/1ps

module tl1_top_reset_tb;

  localparam int TRAFFIC_CYCLES = 900;
  localparam int DRAIN_CYCLES = 300;
  // Ready and valid outputs are low from the first cycle after rst_n is sampled low.
  localparam int FIRST_CHECK = 0;
  localparam int MESSAGES = 64;

  `include "tl1_reset_bench.svh"

  // Stray line fills carry the miss tags above the table's 24 entries, which no line read
  // can have. Eight go out one a cycle on the idle block, from 200 cycles after reset, and
  // eight more during traffic, one every 80 cycles while a line read is outstanding. Line
  // fills are held for 32 cycles before each stray fill in traffic, so that the replay walk
  // is mostly idle when it arrives. A busy walk would hide the stray fill's accept. The
  // stray fill's line is unknown, so that a stray fill taken for some entry shows as
  // unknown response data.
  localparam int MISS_ENTRIES = 24;
  localparam int STRAYS = 32 - MISS_ENTRIES;
  localparam int STRAY_IDLE_START = RESET_CYCLES + 200;
  localparam int STRAY_TRAFFIC_START = RESET_CYCLES + IDLE_CYCLES + 100;
  localparam int STRAY_TRAFFIC_SPACING = 80;
  localparam int STRAY_HOLD = 32;
  localparam int LAST_CYCLE = RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES - 1;

  logic [3:0]        req_valid = '0;
  logic [3:0][71:0]  req_data = '0;
  wire  [3:0]        req_ready;
  wire  [3:0]        rsp_valid;
  wire  [3:0][135:0] rsp_data;
  logic [3:0]        rsp_credit = '0;
  wire               miss_valid;
  logic              miss_ready = 1'b0;
  wire  [63:0]       miss_data;
  logic              fill_valid = 1'b0;
  logic [575:0]      fill_data = '0;

  `include "tl1_top_dut.svh"

  // messages owed by the fabric on the fill link
  logic         owed [MESSAGES];
  int           owed_due [MESSAGES];
  logic [575:0] owed_data [MESSAGES];

  int pairs = 0;
  int responses = 0;
  int reads = 0;
  int answers = 0;
  int packets = 0;
  int pair_id = 0;
  int unreturned [4] = '{0, 0, 0, 0};
  int taken [4] = '{0, 0, 0, 0};
  int answered [4] = '{0, 0, 0, 0};
  int resync_answers = 0;
  int idle_strays = 0;
  int traffic_strays = 0;
  int hold_start = -1;
  logic packet_open = 1'b0;

  initial begin
    for (int i = 0; i < MESSAGES; i++) begin
      owed[i] = 1'b0;
    end
  end

  // a request for one of 96 lines, six in each of two sets of every bank
  function automatic logic [71:0] random_request(input logic [7:0] pair, input logic [3:0] level);
    logic [31:0] line;
    logic [11:0] texture;
    line = {20'h5a5a5, 4'($urandom_range(5, 0)), $urandom_range(1, 0) ? 6'd17 : 6'd3, 2'($urandom)};
    texture = {2'($urandom), 10'h2b};
    return {line, 16'($urandom), texture, level, pair};
  endfunction

  task automatic owe(input int due, input logic [575:0] message);
    for (int i = 0; i < MESSAGES; i++) begin
      if (!owed[i]) begin
        owed[i] = 1'b1;
        owed_due[i] = due;
        owed_data[i] = message;
        return;
      end
    end
    $display("error: cycle %0d: the fabric model holds %0d messages", cycle, MESSAGES);
    faults++;
  endtask

  // miss tag of the stray line fill due in this cycle, or -1
  function automatic int stray_tag();
    if (phase_name() == "idle" && cycle >= STRAY_IDLE_START && resync_answers > 0 && idle_strays < STRAYS)
      return MISS_ENTRIES + idle_strays;
    if (hold_start >= 0 && cycle >= hold_start + STRAY_HOLD)
      return MISS_ENTRIES + traffic_strays;
    return -1;
  endfunction

  task automatic check_answered();
    for (int p = 0; p < 4; p++) begin
      if (answered[p] != taken[p]) begin
        $display("error: cycle %0d (%s): port %0d answered %0d of the %0d requests that it took", cycle,
                 phase_name(), p, answered[p], taken[p]);
        faults++;
      end
    end
  endtask

  task automatic check_outputs();
    for (int p = 0; p < 4; p++) begin
      expect_known($sformatf("req%0d_ready", p), req_ready[p], 1);
      expect_known($sformatf("rsp%0d_valid", p), rsp_valid[p], 1);
      if (rsp_valid[p] === 1'b1) expect_known($sformatf("rsp%0d_data", p), rsp_data[p], 136);
    end
    expect_known("miss_valid", miss_valid, 1);
    if (miss_valid === 1'b1) expect_known("miss_data", miss_data, 64);
  endtask

  task automatic drive_inputs();
    int next;
    int outstanding;
    int tag;
    logic [511:0] line;

    // count responses, each against a request taken on its port
    for (int p = 0; p < 4; p++) begin
      if (rsp_valid[p] === 1'b1) begin
        responses++;
        unreturned[p]++;
        answered[p]++;
        if (answered[p] > taken[p]) begin
          faults++;
          if (faults <= 20) begin
            $display("error: cycle %0d (%s): rsp%0d_valid with no request waiting on port %0d (%0d taken)", cycle,
                     phase_name(), p, p, taken[p]);
          end
        end
      end
    end

    // the filter returns one credit a cycle for what it has received
    for (int p = 0; p < 4; p++) begin
      rsp_credit[p] = unreturned[p] > 0 && $urandom_range(3, 0) != 0;
      if (rsp_credit[p]) unreturned[p]--;
    end

    // Take the reads outstanding before this cycle's transfer, since a read is outstanding
    // only from the cycle after it.
    outstanding = reads - fills;

    // the fabric answers every message that it takes
    miss_ready = phase_name() != "reset" && $urandom_range(3, 0) != 0;
    if (miss_valid === 1'b1 && miss_ready) begin
      case (miss_data[63:62])
        2'd0: begin
          reads++;
          for (int word = 0; word < 16; word++) line[32 * word +: 32] = $urandom;
          owe(cycle + $urandom_range(60, 10), {2'd0, miss_data[61:57], 57'd0, line});
        end
        2'd1: owe(cycle + $urandom_range(40, 20), {2'd1, 574'd0});
        default: begin
          answers++;
          packet_open = 1'b0;
        end
      endcase
    end

    // one configuration packet at a time: invalidates and partitions
    if (phase_name() == "traffic" && !packet_open && $urandom_range(149, 0) == 0) begin
      packet_open = 1'b1;
      packets++;
      if (packets % 2) owe(cycle, {2'd2, 30'd0, 16'hffff, 6'd0, 2'd1, 8'(packets), 512'd0});
      else owe(cycle, {2'd2, 30'd0, 16'h3cf7, 6'd0, 2'd0, 8'(packets), 512'd0});
    end

    // hold the line fills ahead of a stray fill in traffic
    if (phase_name() == "traffic" && hold_start < 0 && traffic_strays < STRAYS && outstanding > 0 &&
        cycle >= STRAY_TRAFFIC_START + STRAY_TRAFFIC_SPACING * traffic_strays)
      hold_start = cycle;

    // the fill link carries the earliest message that is due
    fill_valid = 1'b0;
    next = -1;
    for (int i = 0; i < MESSAGES; i++) begin
      if (owed[i] && owed_due[i] <= cycle && (next < 0 || owed_due[i] < owed_due[next]) &&
          !(hold_start >= 0 && owed_data[i][575:574] == 2'd0))
        next = i;
    end
    if (next >= 0) begin
      owed[next] = 1'b0;
      fill_valid = 1'b1;
      fill_data = owed_data[next];
      if (owed_data[next][575:574] == 2'd0) fills++;
      if (owed_data[next][575:574] == 2'd1) resync_answers++;
    end

    // a stray line fill in a cycle that the fabric leaves free
    tag = stray_tag();
    if (next < 0 && tag >= 0) begin
      fill_valid = 1'b1;
      fill_data = {2'd0, 5'(tag), 57'd0, 512'bx};
      $display("progress: cycle %0d (%s), stray line fill with miss tag %0d, %0d line reads outstanding", cycle,
               phase_name(), tag, outstanding);
      if (hold_start >= 0) begin
        traffic_strays++;
        hold_start = -1;
      end else begin
        idle_strays++;
      end
    end

    // requests on every port, and pairs on each port pair
    req_valid = '0;
    if (phase_name() == "traffic") begin
      for (int k = 0; k < 2; k++) begin
        if ($urandom_range(3, 0) == 0) begin
          pair_id = (pair_id + 1) % 128;
          req_valid[2 * k +: 2] = 2'b11;
          req_data[2 * k] = random_request({1'b1, 7'(pair_id)}, 4'd0);
          req_data[2 * k + 1] = random_request({1'b1, 7'(pair_id)}, 4'd1);
          if (req_ready[2 * k] === 1'b1) pairs++;
        end else begin
          for (int side = 0; side < 2; side++) begin
            req_valid[2 * k + side] = $urandom_range(1, 0);
            req_data[2 * k + side] = random_request({1'b0, 7'($urandom)}, 4'($urandom_range(1, 0)));
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          requests++;
          taken[p]++;
        end
      end
    end

    // every request answered by the end of the drain
    if (cycle == LAST_CYCLE) check_answered();
  endtask

  function automatic string progress_counts();
    return $sformatf("%0d requests, %0d responses, %0d line reads, %0d fills", requests, responses, reads, fills);
  endfunction

  function automatic string missed_paths();
    if (requests == 0 || pairs == 0 || responses == 0 || reads == 0 || fills == 0 || answers == 0 ||
        idle_strays < STRAYS || traffic_strays < STRAYS)
      return $sformatf("%0d requests, %0d pairs, %0d responses, %0d line reads, %0d fills, %0d answers, %0d idle and %0d busy stray fills of %0d each",
                       requests, pairs, responses, reads, fills, answers, idle_strays, traffic_strays, STRAYS);
    return "";
  endfunction

  function automatic string result_counts();
    return $sformatf("%0d requests (%0d pairs), %0d responses, %0d line reads, %0d fills, %0d of %0d packets answered, %0d stray fills",
                     requests, pairs, responses, reads, fills, answers, packets, idle_strays + traffic_strays);
  endfunction

endmodule
