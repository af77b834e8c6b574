// Clock-gated data register

module tl1_gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // keep the gate open in reset
  tl1_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
