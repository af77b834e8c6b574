// Texture L1 bank

module tl1_bank
  import tl1_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // requests from the crossbar
  input  logic                   req_valid,
  input  logic [BANK_REQ_W-1:0]  req_data,
  input  logic                   req_reissue,
  output logic                   req_ready,
  output logic                   reissue_valid,
  output logic [QUAD_INFO_W-1:0] reissue_info,

  // results to the join
  output logic                   quad_valid,
  output logic                   quad_hit,
  output logic [127:0]           quad_data,
  output logic [QUAD_INFO_W-1:0] quad_info,

  // misses to the miss table
  output logic                   miss_valid,
  output logic [BANK_REQ_W-1:0]  miss_data,
  input  logic                   miss_ready,

  // fill beats from staging
  input  logic                   fill_valid,
  input  logic                   fill_beat,
  input  logic [29:0]            fill_line,
  input  logic [3:0]             fill_mip,
  input  logic [3:0]             fill_ways,
  input  logic [BEAT_W-1:0]      fill_data,

  // configuration
  input  logic                   cfg_invalidate,

  // scan
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

endmodule
