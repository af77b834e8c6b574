// Join slot texel store

module tl1_join_store
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [JOIN_SLOTS-1:0] write_enable,
  input  logic [127:0]          write_data,
  input  logic [2:0]            read_slot,
  output logic [127:0]          read_data
);

  logic [JOIN_SLOTS-1:0][127:0] texels_q;

  for (genvar s = 0; s < JOIN_SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_q;

    // gate each slot
    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[s] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= write_data;
    end

    assign texels_q[s] = slot_q;
  end

  assign read_data = texels_q[read_slot];

endmodule
