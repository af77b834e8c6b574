// Response credit counter

module tl1_credit_counter
  import tl1_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_return,
  input  logic [1:0] issue_take,
  input  logic       replay_take,
  input  logic       miss_return,
  output logic       has_one,
  output logic       has_two,
  output logic       has_three
);

  localparam int COUNT_W = $clog2(RSP_CREDITS + 1);

  logic               returned_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;

  // register the filter's credit
  always_ff @(posedge clk) begin
    if (!rst_n)
      returned_q <= 1'b0;
    else
      returned_q <= credit_return;
  end

  // count credits free for issue
  always_comb begin
    count_next = count_q;
    count_next = count_next + COUNT_W'(returned_q);
    count_next = count_next + COUNT_W'(miss_return);
    count_next = count_next - COUNT_W'(issue_take);
    count_next = count_next - COUNT_W'(replay_take);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= COUNT_W'(RSP_CREDITS);
    else
      count_q <= count_next;
  end

  assign has_one = count_q >= COUNT_W'(1);
  assign has_two = count_q >= COUNT_W'(2);
  assign has_three = count_q >= COUNT_W'(3);

  // check the credit bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_q <= COUNT_W'(RSP_CREDITS));
    end
  end

endmodule
