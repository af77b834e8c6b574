// Front reset pipeline

module tl1_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic front_rst_n,
  output logic port_enable
);

  // register the port, then match the banks' own input register
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    front_rst_n <= core_rst_n;
  end

  // Ready and valid outputs also take the raw port, so that they fall in the
  // first cycle after rst_n is sampled low rather than two cycles later.
  assign port_enable = rst_n & front_rst_n;

endmodule
