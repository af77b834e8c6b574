// Staging buffer

module tl1_staging_buffer
  import tl1_pkg::*;
(
  input  logic                   clk,

  // line written from the fill register
  input  logic                   write_enable,
  input  logic [MISS_TAG_W-1:0]  write_entry,
  input  logic [LINE_BITS-1:0]   write_data,

  // bank beats take each half first
  input  logic                   beat_a_enable,
  input  logic [MISS_TAG_W-1:0]  beat_a_entry,
  input  logic                   beat_b_enable,
  input  logic [MISS_TAG_W-1:0]  beat_b_entry,

  // replay walk
  input  logic                   walk_enable,
  input  logic [MISS_TAG_W-1:0]  walk_entry,

  output logic [BEAT_W-1:0]      half_a_data,
  output logic [BEAT_W-1:0]      half_b_data
);

  // Line n of staging belongs to miss entry n, so lines 24 to 63 are not used
  logic [1:0]       read_enable;
  logic [1:0][5:0]  read_addr;

  assign read_enable[0] = beat_a_enable || walk_enable;
  assign read_enable[1] = beat_b_enable || walk_enable;
  assign read_addr[0] = {1'b0, beat_a_enable ? beat_a_entry : walk_entry};
  assign read_addr[1] = {1'b0, beat_b_enable ? beat_b_entry : walk_entry};

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [63:0] read_data;

    tl1_sram_stage u_stage (
      .clk          (clk),
      .read_enable  (read_enable[m / 4]),
      .read_addr    (read_addr[m / 4]),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_addr   ({1'b0, write_entry}),
      .write_data   (write_data[64*m +: 64])
    );

    if (m < 4) begin : g_half_a
      assign half_a_data[64*m +: 64] = read_data;
    end else begin : g_half_b
      assign half_b_data[64*(m-4) +: 64] = read_data;
    end
  end

endmodule
