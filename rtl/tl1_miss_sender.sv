// Miss link sender

module tl1_miss_sender
  import tl1_pkg::*;
#(
  parameter int KEY_W = 48
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_rst_n,
  input  logic                               scan_en,

  // L2 fabric
  output logic                               miss_valid,
  input  logic                               miss_ready,
  output logic [MISS_W-1:0]                  miss_data,

  // configuration answer
  input  logic                               answer_request,
  input  logic [1:0]                         answer_op,
  input  logic [7:0]                         answer_id,
  input  logic [15:0]                        answer_masks,
  output logic                               answer_loaded,

  // line reads
  input  logic                               reads_open,
  input  logic [MISS_ENTRIES-1:0]            entry_read_wait,
  input  logic [MISS_ENTRIES-1:0][KEY_W-1:0] entry_key,
  output logic                               read_sent,
  output logic [MISS_ENTRIES-1:0]            read_grant,
  output logic                               read_transferred,
  output logic [MISS_TAG_W-1:0]              read_transferred_entry,
  output logic [3:0][3:0]                    class_mask
);

  logic                          resync_due;
  logic                          offer;
  logic                          spare_valid;
  logic [MISS_W-1:0]             spare_data;
  logic                          out_free;
  logic                          out_load;
  logic                          load;
  logic [MISS_W-1:0]             message;
  logic                          read_available;
  logic [MISS_TAG_W-1:0]         read_entry;
  logic [KEY_W-1:0]              read_key;
  logic [MISS_ENTRIES-1:0]       read_request;
  logic                          pick_load;
  logic                          next_valid;
  logic [MISS_TAG_W-1:0]         next_entry;
  logic [MISS_ENTRIES-1:0]       next_grant;

  // Pick a waiting read one cycle ahead of its load, and select its key in the load
  // cycle by the registered one-hot pick. With the round robin and the 24-to-1 key
  // select in one cycle, the read pick missed setup into the message and spare
  // registers by 199.6 ps at global route (run top-timing-2). The held pick is left
  // out of the request, because its entry still waits until the load. The grant
  // register is cleared in reset and holds zeros whenever no pick is held, so it
  // masks the request alone. Its AND with read_available missed setup into the
  // arbiter by 228 ps on the routed top (run top-congestion-5).
  assign read_request = entry_read_wait & ~read_grant;
  assign pick_load = !read_available || read_sent;

  tl1_round_robin #(.WIDTH(MISS_ENTRIES)) u_read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (read_request),
    .advance     (pick_load),
    .grant_index (next_entry),
    .grant       (next_grant),
    .grant_valid (next_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_available <= 1'b0;
      read_grant <= '0;
    end else if (pick_load) begin
      read_available <= next_valid;
      read_grant <= next_grant;
    end
    if (pick_load) begin
      read_entry <= next_entry;
    end
  end

  // select the key by the registered pick
  always_comb begin
    read_key = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      read_key = read_key | (entry_key[e] & {KEY_W{read_grant[e]}});
    end
  end

  // A message is loaded whenever the spare entry is empty, so miss_ready reaches only
  // the output and spare registers (run top-signoff-2). The resynchronization goes
  // first after reset, and line reads wait for its answer, because a fill that
  // overtook the answer would be dropped.
  assign load = rst_n && !spare_valid && (resync_due || answer_request || (read_available && reads_open));
  assign answer_loaded = load && !resync_due && answer_request;
  assign read_sent = load && !resync_due && !answer_request;

  // the output register takes the spare first, and holds until it is taken
  assign out_free = !offer || miss_ready;
  assign out_load = out_free && (spare_valid || load);
  assign miss_valid = offer;

  // build the message
  always_comb begin
    if (resync_due) begin
      message = {MISS_KIND_RESYNC, 62'd0};
    end else if (answer_request) begin
      message = {MISS_KIND_CONFIG_ANSWER, 52'd0, answer_op, answer_id};
    end else begin
      message = {MISS_KIND_READ, read_entry, read_key[31:0], read_key[47:36], read_key[35:32], 9'd0};
    end
  end

  // The offer also clears on the rst_n port, so that miss_valid falls in the first
  // cycle of the reset straight from a flip-flop.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      offer <= 1'b0;
    end else if (out_free) begin
      offer <= spare_valid || load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      resync_due <= 1'b1;
    end else begin
      spare_valid <= out_free ? 1'b0 : spare_valid || load;
      if (load) begin
        resync_due <= 1'b0;
      end
    end
  end

  // The spare takes every loaded message, and is marked valid only when the output
  // register cannot take it.
  tl1_gated_register #(.WIDTH(MISS_W)) u_spare (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (load),
    .d       (message),
    .q       (spare_data)
  );

  tl1_gated_register #(.WIDTH(MISS_W)) u_message (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (out_load),
    .d       (spare_valid ? spare_data : message),
    .q       (miss_data)
  );

  // A line read is outstanding from its transfer. Register the transfer and its tag,
  // because a fill reaches the table two cycles after the transfer at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_transferred <= 1'b0;
    end else begin
      read_transferred <= offer && miss_ready && miss_data[MISS_W-1 -: 2] == MISS_KIND_READ;
    end
    read_transferred_entry <= miss_data[MISS_W-3 -: MISS_TAG_W];
  end

  // A partition takes effect in the cycle its answer is loaded. Reads loaded before it
  // leave before the answer and keep the old masks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_mask <= {4{4'b1111}};
    end else if (answer_loaded && answer_op == CONFIG_OP_PARTITION) begin
      class_mask <= answer_masks;
    end
  end

endmodule
