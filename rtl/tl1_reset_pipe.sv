// Front reset pipeline

module tl1_reset_pipe
  import tl1_pkg::*;
#(
  parameter int CORE_RESETS = 5,
  parameter int FRONT_RESETS = 5
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic [BANKS-1:0]        bank_rst_n,
  output logic [CORE_RESETS-1:0]  core_rst_n,
  output logic [FRONT_RESETS-1:0] front_rst_n,
  output logic                    port_enable
);

  logic front_source;
  logic enable_rst_n;

  // Give each bank and each unit group its own copy, because one register for the
  // corner banks and the miss path missed setup by up to 257 ps on the routed top
  // (run top-congestion-5). The keep attribute stops synthesis from merging the copies.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= rst_n;
    end
  end

  for (genvar k = 0; k < CORE_RESETS; k++) begin : g_core
    (* keep *)
    always_ff @(posedge clk) begin
      core_rst_n[k] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    front_source <= rst_n;
  end

  // match the banks' own input register
  for (genvar k = 0; k < FRONT_RESETS; k++) begin : g_front
    (* keep *)
    always_ff @(posedge clk) begin
      front_rst_n[k] <= front_source;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    enable_rst_n <= front_source;
  end

  // Ready and valid outputs also take the raw port, so that they fall in the
  // first cycle after rst_n is sampled low rather than two cycles later.
  assign port_enable = rst_n & enable_rst_n;

endmodule
