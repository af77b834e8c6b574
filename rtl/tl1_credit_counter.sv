// Response credit counter

module tl1_credit_counter
  import tl1_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       check_enable,
  input  logic       credit_return,
  input  logic       issue_unpaired,
  input  logic       issue_first,
  input  logic       replay_take,
  input  logic       miss_return,
  output logic       has_one,
  output logic       has_two,
  output logic       has_three
);

  localparam int COUNT_W = $clog2(RSP_CREDITS + 1);

  logic               returned_q;
  logic               take_any_q;
  logic               take_two_q;
  logic [1:0]         last_take;
  logic [COUNT_W-1:0] count_q;
  logic [5:1]         at_least_q;
  logic [COUNT_W-1:0] early;
  logic [COUNT_W-1:0] count_next;
  logic [5:1]         at_least_next;

  // register the filter's credit
  always_ff @(posedge clk) begin
    if (!rst_n)
      returned_q <= 1'b0;
    else
      returned_q <= credit_return;
  end

  // The issue's take is decided late in the crossbar's grant, so it is registered
  // and subtracted one cycle later. The flags below take it off the count again,
  // so that they see every credit taken up to the previous cycle. The take is kept
  // as "one or more" and "two", so that the flag select needs no adder and the
  // registers differ from the join's copy of issue_unpaired, which is placed far
  // from the crossbar.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_any_q <= 1'b0;
      take_two_q <= 1'b0;
    end else begin
      take_any_q <= issue_unpaired | issue_first;
      take_two_q <= issue_unpaired & issue_first;
    end
  end

  assign last_take = {take_two_q, take_any_q & !take_two_q};

  // add the terms known early in the cycle
  assign early = count_q - COUNT_W'(last_take) + COUNT_W'(returned_q);

  // apply the late miss return and replay take last
  always_comb begin
    count_next = early;
    for (int k = 1; k <= 5; k++) begin
      at_least_next[k] = early >= COUNT_W'(k);
    end
    if (miss_return && !replay_take) begin
      count_next = early + COUNT_W'(1);
      for (int k = 1; k <= 5; k++) begin
        at_least_next[k] = early >= COUNT_W'(k - 1);
      end
    end else if (replay_take && !miss_return) begin
      count_next = early - COUNT_W'(1);
      for (int k = 1; k <= 5; k++) begin
        at_least_next[k] = early >= COUNT_W'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= COUNT_W'(RSP_CREDITS);
      at_least_q <= '1;
    end else begin
      count_q <= count_next;
      at_least_q <= at_least_next;
    end
  end

  // test the credits free for issue from registered thresholds
  // Each threshold implies the ones below it, so the take select is a single
  // and-or gate on the flip-flops' outputs. The two-level select with its buffer
  // put 200 ps ahead of the crossbar's grant (run top-congestion-7 placement).
  assign {has_three, has_two, has_one} = at_least_q[5:3]
                                       | ({3{!take_two_q}} & at_least_q[4:2])
                                       | ({3{!take_any_q}} & at_least_q[3:1]);

  // check the credit bounds
  // The checks are held off by check_enable, which also takes the rst_n port,
  // because the registered reset is undefined in the first cycles after power-on.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (count_q >= COUNT_W'(last_take));
      assert (count_q - COUNT_W'(last_take) <= COUNT_W'(RSP_CREDITS));
      assert (((at_least_q >> 1) & ~at_least_q) == '0);
    end
  end

endmodule
