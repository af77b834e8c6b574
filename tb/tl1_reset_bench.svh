// Four-state reset bench loop

  // The including bench declares TRAFFIC_CYCLES, DRAIN_CYCLES and FIRST_CHECK, and
  // defines check_outputs, drive_inputs, progress_counts, missed_paths and result_counts.
  localparam int RESET_CYCLES = 1024;
  localparam int IDLE_CYCLES = 300;
  localparam real PERIOD_NS = 0.937;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;
  int faults = 0;
  int requests = 0;
  int fills = 0;

  // count an unknown value
  task automatic expect_known(input string name, input logic [255:0] value, input int width);
    logic [255:0] mask;
    mask = (width >= 256) ? '1 : ((256'b1 << width) - 1);
    if (^(value & mask) === 1'bx) begin
      faults++;
      if (faults <= 20) begin
        $display("error: cycle %0d (%s): %s is unknown", cycle, phase_name(), name);
      end
    end
  endtask

  function automatic string phase_name();
    if (cycle < RESET_CYCLES) return "reset";
    if (cycle < RESET_CYCLES + IDLE_CYCLES) return "idle";
    if (cycle < RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES) return "traffic";
    return "drain";
  endfunction

  initial begin
    int total;
    int seed;
    string missed;

    total = RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = $urandom(seed);
    end
    $display("progress: reset held for %0d cycles, every register starting unknown", RESET_CYCLES);
    $fflush();

    while (cycle < total) begin
      @(negedge clk);

      // control outputs in every cycle, data with its valid
      if (cycle >= FIRST_CHECK) begin
        check_outputs();
      end

      // hold reset for its minimum length
      rst_n = cycle >= RESET_CYCLES - 1;

      drive_inputs();

      @(posedge clk);
      cycle++;
      if (cycle % 256 == 0) begin
        $display("progress: cycle %0d (%s), %s, %0d unknown", cycle, phase_name(), progress_counts(), faults);
        $fflush();
      end
    end

    missed = missed_paths();
    if (missed != "") begin
      $display("error: the traffic did not reach every path (%s)", missed);
      faults++;
    end
    if (faults == 0) begin
      $display("result: PASS %0d cycles of reset, %0d idle, %0d with traffic: %s",
               RESET_CYCLES, IDLE_CYCLES, TRAFFIC_CYCLES + DRAIN_CYCLES, result_counts());
    end else begin
      $display("result: FAIL %0d unknown values or faults", faults);
    end
    $finish;
  end
