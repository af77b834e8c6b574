// Amarante-TL1 texture L1 top

module tl1_top
  import tl1_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // address unit
  input  logic                req0_valid,
  output logic                req0_ready,
  input  logic [REQ_W-1:0]    req0_data,
  input  logic                req1_valid,
  output logic                req1_ready,
  input  logic [REQ_W-1:0]    req1_data,
  input  logic                req2_valid,
  output logic                req2_ready,
  input  logic [REQ_W-1:0]    req2_data,
  input  logic                req3_valid,
  output logic                req3_ready,
  input  logic [REQ_W-1:0]    req3_data,

  // filter
  output logic                rsp0_valid,
  output logic [RSP_W-1:0]    rsp0_data,
  input  logic                rsp0_credit,
  output logic                rsp1_valid,
  output logic [RSP_W-1:0]    rsp1_data,
  input  logic                rsp1_credit,
  output logic                rsp2_valid,
  output logic [RSP_W-1:0]    rsp2_data,
  input  logic                rsp2_credit,
  output logic                rsp3_valid,
  output logic [RSP_W-1:0]    rsp3_data,
  input  logic                rsp3_credit,

  // L2 fabric
  output logic                miss_valid,
  input  logic                miss_ready,
  output logic [MISS_W-1:0]   miss_data,
  input  logic                fill_valid,
  input  logic [FILL_W-1:0]   fill_data,

  // scan
  input  logic                scan_en,
  input  logic [SCAN_W-1:0]   scan_in,
  output logic [SCAN_W-1:0]   scan_out
);

endmodule
