// Bank install sequencer

module tl1_install_sequencer
  import tl1_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // entries
  input  logic [MISS_ENTRIES-1:0]            entry_install_pending,
  input  logic [MISS_ENTRIES-1:0][1:0]       entry_bank,
  input  logic [MISS_ENTRIES-1:0][33:0]      entry_line,
  input  logic [MISS_ENTRIES-1:0][3:0]       entry_mask,
  input  logic                               block_installs,
  input  logic                               walk_read_enable,
  input  logic [MISS_TAG_W-1:0]              walk_read_entry,
  output logic                               install_started,
  output logic [MISS_ENTRIES-1:0]            started_grant,
  output logic                               install_close,
  output logic [MISS_TAG_W-1:0]              close_entry,
  output logic                               install_idle,

  // staging reads
  output logic                               stage_a_enable,
  output logic [MISS_TAG_W-1:0]              stage_a_entry,
  output logic                               stage_b_enable,
  output logic [MISS_TAG_W-1:0]              stage_b_entry,
  input  logic [BEAT_W-1:0]                  half_a_data,
  input  logic [BEAT_W-1:0]                  half_b_data,

  // banks
  output logic [BANKS-1:0]                   bank_fill_valid,
  output logic [BANKS-1:0]                   bank_fill_beat,
  output logic [BANKS-1:0][29:0]             bank_fill_line,
  output logic [BANKS-1:0][3:0]              bank_fill_mip,
  output logic [BANKS-1:0][3:0]              bank_fill_ways,
  output logic [1:0][BEAT_W-1:0]             column_fill_data,
  output logic [BANKS-1:0]                   bank_busy
);

  // Stage k holds the install picked k cycles ago. The pick is registered before the
  // entry's header is read, so that the arbiter and the 24-to-1 header select fall in
  // separate cycles (run top-signoff-2). Beat 0 is on the bank port in stage 2 and
  // beat 1 in stage 4.
  localparam int STAGES = 8;

  logic [STAGES:1]                  stage_valid;
  logic [STAGES:1][MISS_TAG_W-1:0]  stage_entry;
  logic [3:1][1:0]                  stage_bank;
  logic [BANKS-1:0]                 bank_open;
  logic [MISS_ENTRIES-1:0]          eligible;
  logic                             pick_valid;
  logic [MISS_TAG_W-1:0]            pick_entry;
  logic [MISS_ENTRIES-1:0]          pick_grant;
  logic [MISS_ENTRIES-1:0]          start_grant;
  logic                             install_start;
  logic [1:0]                       pick_bank;
  logic [37:0]                      start_header;
  logic [1:0]                       column_half_b;

  // A bank takes a new install three cycles after the last pick, and a column takes no
  // beat 0 in the cycle of another bank's beat 1. An install of another line waits while
  // the replay walk reads staging, which keeps most walks clear of half A one cycle later.
  // The invalidate's block comes from the configuration state late in the cycle, so it
  // gates the arbiter's result and not its requests.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = !(stage_valid[1] && stage_bank[1] == b[1:0])
                     && !(stage_valid[2] && stage_bank[2][0] == b[0]);
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      eligible[e] = entry_install_pending[e] && bank_open[entry_bank[e]]
                    && !(walk_read_enable && walk_read_entry != e[MISS_TAG_W-1:0]);
    end
  end

  tl1_round_robin #(.WIDTH(MISS_ENTRIES)) u_install_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (install_start),
    .grant_index (pick_entry),
    .grant       (pick_grant),
    .grant_valid (pick_valid)
  );

  assign install_start = pick_valid && !block_installs;

  // The table clears the pending install a cycle after the pick, by the registered
  // one-hot grant. With the arbiter's grant, the keys missed setup through the bank
  // select and the arbiter into the entry status by 170 ps on the routed top (run
  // top-congestion-5). The picked entry cannot be picked again in that cycle,
  // because its bank is not open.
  assign install_started = stage_valid[1];
  assign started_grant = start_grant;

  // select the picked entry's bank by the one-hot grant
  always_comb begin
    pick_bank = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      pick_bank = pick_bank | (entry_bank[e] & {2{pick_grant[e]}});
    end
  end

  // install pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], install_start};
    end
    stage_entry <= {stage_entry[STAGES-1:1], pick_entry};
    stage_bank <= {stage_bank[2:1], pick_bank};
    start_grant <= pick_grant;
  end

  assign install_idle = !(|stage_valid[4:1]);

  // Close the entry to merges in stage 8. Beat 1 is in the bank's B0 in stage 5, and
  // the queue marks its entries for the line at the end of that cycle, so an offer
  // already registered can still transfer in stage 6. The table decides a merge two
  // cycles after the transfer.
  assign install_close = stage_valid[STAGES];
  assign close_entry = stage_entry[STAGES];

  // staging half reads, one cycle ahead of each beat
  assign stage_a_enable = stage_valid[1];
  assign stage_a_entry = stage_entry[1];
  assign stage_b_enable = stage_valid[3];
  assign stage_b_entry = stage_entry[3];

  // Read the header of the registered pick by its one-hot grant. Decoding the stage's
  // entry number ahead of the 24-to-1 select missed setup into the bank fill headers
  // by 142.1 ps at global route (run top-timing-2).
  always_comb begin
    start_header = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      start_header = start_header | ({entry_line[e], entry_mask[e]} & {38{start_grant[e]}});
    end
  end

  // bank beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_valid <= '0;
      bank_fill_beat <= '0;
      column_half_b <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_fill_valid[b] <= (stage_valid[1] && stage_bank[1] == b[1:0])
                              || (stage_valid[3] && stage_bank[3] == b[1:0]);
        bank_fill_beat[b] <= stage_valid[3] && stage_bank[3] == b[1:0];
      end
      for (int c = 0; c < 2; c++) begin
        column_half_b[c] <= stage_valid[3] && stage_bank[3][0] == c[0];
      end
    end
  end

  assign bank_busy = bank_fill_valid;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic        load;
    logic [37:0] header;

    assign load = stage_valid[1] && stage_bank[1] == k;

    tl1_gated_register #(.WIDTH(38)) u_fill_header (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (load),
      .d       (start_header),
      .q       (header)
    );

    assign bank_fill_line[k] = header[37:8];
    assign bank_fill_mip[k] = header[7:4];
    assign bank_fill_ways[k] = header[3:0];
  end

  // column beat buses
  for (genvar k = 0; k < 2; k++) begin : g_column
    assign column_fill_data[k] = column_half_b[k] ? half_b_data : half_a_data;
  end

endmodule
