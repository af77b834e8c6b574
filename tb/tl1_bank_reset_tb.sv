// Bank four-state reset testbench

`timescale 1ns/1ps

module tl1_bank_reset_tb;

  localparam int TRAFFIC_CYCLES = 700;
  localparam int DRAIN_CYCLES = 100;
  // The bank registers rst_n once, so its outputs are low from the second cycle
  // after rst_n is first sampled low.
  localparam int FIRST_CHECK = 1;
  localparam int FILLS = 64;

  `include "tl1_reset_bench.svh"

  logic         req_valid = 1'b0;
  logic [74:0]  req_data = '0;
  logic         req_reissue = 1'b0;
  wire          req_ready;
  wire          reissue_valid;
  wire  [12:0]  reissue_info;
  wire          quad_valid;
  wire          quad_hit;
  wire  [127:0] quad_data;
  wire  [12:0]  quad_info;
  wire          miss_valid;
  wire  [74:0]  miss_data;
  logic         miss_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_beat = 1'b0;
  logic [29:0]  fill_line = '0;
  logic [3:0]   fill_mip = '0;
  logic [3:0]   fill_ways = '0;
  logic [255:0] fill_data = '0;
  logic         cfg_invalidate = 1'b0;

  `include "tl1_bank_dut.svh"

  // fills owed for misses taken
  logic        pending [FILLS];
  logic [29:0] pending_line [FILLS];
  logic [3:0]  pending_mip [FILLS];
  int          pending_due [FILLS];

  int reissues = 0;
  int hits = 0;
  int misses = 0;
  int invalidates = 0;
  int last_beat0 = -100;
  int beat1_due = -1;
  logic [29:0] beat_line;
  logic [3:0]  beat_mip;

  initial begin
    for (int i = 0; i < FILLS; i++) begin
      pending[i] = 1'b0;
    end
  end

  // a request for one of twelve lines in two sets, so that a set overflows its four ways
  function automatic logic [74:0] random_request();
    logic [29:0] line;
    int          choice;
    choice = $urandom_range(11, 0);
    line = '0;
    line[29:12] = 18'h2a5a5;
    line[11:6] = 6'(choice / 2);
    line[5:0] = (choice % 2) ? 6'd17 : 6'd3;
    return {3'($urandom), 2'($urandom), line, 16'($urandom), 12'($urandom), 4'($urandom_range(1, 0)), 8'($urandom)};
  endfunction

  task automatic check_outputs();
    expect_known("req_ready", req_ready, 1);
    expect_known("reissue_valid", reissue_valid, 1);
    expect_known("quad_valid", quad_valid, 1);
    expect_known("quad_hit", quad_hit, 1);
    expect_known("miss_valid", miss_valid, 1);
    if (reissue_valid === 1'b1) expect_known("reissue_info", reissue_info, 13);
    if (quad_valid === 1'b1) expect_known("quad_info", quad_info, 13);
    if (quad_valid === 1'b1 && quad_hit === 1'b1) expect_known("quad_data", quad_data, 128);
    if (miss_valid === 1'b1) expect_known("miss_data", miss_data, 75);
  endtask

  task automatic drive_inputs();
    if (quad_valid === 1'b1 && quad_hit === 1'b1) hits++;
    if (quad_valid === 1'b1 && quad_hit === 1'b0) misses++;

    // inputs for the next edge, at most one of request, re-issue and fill beat
    req_valid = 1'b0;
    req_reissue = 1'b0;
    fill_valid = 1'b0;
    cfg_invalidate = 1'b0;
    miss_ready = 1'b0;
    if (phase_name() == "traffic" || phase_name() == "drain") begin
      miss_ready = 1'($urandom_range(3, 0) != 0);
      if (miss_valid === 1'b1 && miss_ready) begin
        for (int i = 0; i < FILLS; i++) begin
          if (!pending[i]) begin
            pending[i] = 1'b1;
            pending_line[i] = miss_data[69:40];
            pending_mip[i] = miss_data[11:8];
            pending_due[i] = cycle + $urandom_range(40, 8);
            break;
          end
        end
      end

      if (cycle == beat1_due) begin
        fill_valid = 1'b1;
        fill_beat = 1'b1;
        fill_line = beat_line;
        fill_mip = beat_mip;
        fill_data = {8{32'($urandom)}};
        beat1_due = -1;
      end else if (cycle >= last_beat0 + 3) begin
        for (int i = 0; i < FILLS; i++) begin
          if (pending[i] && pending_due[i] <= cycle) begin
            pending[i] = 1'b0;
            fill_valid = 1'b1;
            fill_beat = 1'b0;
            beat_line = pending_line[i];
            beat_mip = pending_mip[i];
            fill_line = beat_line;
            fill_mip = beat_mip;
            fill_ways = ($urandom_range(3, 0) == 0) ? 4'b0011 : 4'b1111;
            fill_data = {8{32'($urandom)}};
            last_beat0 = cycle;
            beat1_due = cycle + 2;
            fills++;
            break;
          end
        end
      end

      // the invalidate waits until no install is between its beats
      if (!fill_valid && beat1_due < 0 && cycle >= last_beat0 + 3 && $urandom_range(199, 0) == 0) begin
        cfg_invalidate = 1'b1;
        invalidates++;
      end

      if (!fill_valid && reissue_valid === 1'b1 && $urandom_range(1, 0) == 0) begin
        req_reissue = 1'b1;
        reissues++;
      end else if (!fill_valid && phase_name() == "traffic" && req_ready === 1'b1
                   && $urandom_range(2, 0) != 0) begin
        req_valid = 1'b1;
        req_data = random_request();
        requests++;
      end
    end
  endtask

  function automatic string progress_counts();
    return $sformatf("%0d requests, %0d hits, %0d misses, %0d fills", requests, hits, misses, fills);
  endfunction

  function automatic string missed_paths();
    if (requests == 0 || hits == 0 || misses == 0 || fills == 0 || reissues == 0)
      return $sformatf("%0d requests, %0d hits, %0d misses, %0d fills, %0d re-issues", requests, hits, misses, fills,
                       reissues);
    return "";
  endfunction

  function automatic string result_counts();
    return $sformatf("%0d requests, %0d hits, %0d misses, %0d fills, %0d re-issues, %0d invalidates", requests, hits,
                     misses, fills, reissues, invalidates);
  endfunction

endmodule
