// Miss path

module tl1_miss_path
  import tl1_pkg::*;
#(
  parameter int CORE_RESETS = 5
)
(
  input  logic                              clk,
  input  logic [CORE_RESETS-1:0]            core_rst_n,
  input  logic                              port_rst_n,
  input  logic                              check_enable,
  input  logic                              scan_en,

  // bank hit-under-miss queues
  input  logic [BANKS-1:0]                  bank_miss_valid,
  input  logic [BANKS-1:0][BANK_REQ_W-1:0]  bank_miss_data,
  output logic [BANKS-1:0]                  bank_miss_ready,

  // bank fill beats
  output logic [BANKS-1:0]                  bank_fill_valid,
  output logic [BANKS-1:0]                  bank_fill_beat,
  output logic [BANKS-1:0][29:0]            bank_fill_line,
  output logic [BANKS-1:0][3:0]             bank_fill_mip,
  output logic [BANKS-1:0][3:0]             bank_fill_ways,
  output logic [1:0][BEAT_W-1:0]            column_fill_data,
  output logic [BANKS-1:0]                  bank_busy,
  output logic                              cfg_invalidate,

  // replayed quads to the join
  output logic                              replay_valid,
  output logic [127:0]                      replay_data,
  output logic [QUAD_INFO_W-1:0]            replay_info,
  input  logic                              replay_ready,

  // L2 fabric
  output logic                              miss_valid,
  input  logic                              miss_ready,
  output logic [MISS_W-1:0]                 miss_data,
  input  logic                              fill_valid,
  input  logic [FILL_W-1:0]                 fill_data
);

  localparam int KEY_W = 48;

  // reset copies
  localparam int TABLE_RESET = 0;
  localparam int RECEIVER_RESET = 1;
  localparam int SENDER_RESET = 2;
  localparam int WALKER_RESET = 3;
  localparam int SEQUENCER_RESET = 4;

  // resynchronization state
  logic                               synced;

  // entry state
  logic [MISS_ENTRIES-1:0][KEY_W-1:0] entry_key;
  logic [MISS_ENTRIES-1:0][3:0]       entry_mask;
  logic [MISS_ENTRIES-1:0][6:0]       entry_head;
  logic [MISS_ENTRIES-1:0][6:0]       entry_tail;
  logic [MISS_ENTRIES-1:0]            entry_empty;
  logic [MISS_ENTRIES-1:0]            entry_filled;
  logic [MISS_ENTRIES-1:0]            entry_read_wait;
  logic [MISS_ENTRIES-1:0]            entry_install_pending;
  logic [MISS_ENTRIES-1:0][1:0]       entry_bank;
  logic [MISS_ENTRIES-1:0][33:0]      entry_line;

  // list appends
  logic                               list_write_enable;
  logic [6:0]                         list_write_addr;
  logic [63:0]                        list_write_data;

  // fill register
  logic                               line_fresh;
  logic                               line_accept;
  logic [MISS_TAG_W-1:0]              line_tag;
  logic [LINE_BITS-1:0]               line_data;

  // replay
  logic                               consume;
  logic [MISS_TAG_W-1:0]              consume_entry;
  logic [6:0]                         consume_addr;
  logic [6:0]                         consume_next;
  logic                               walk_stage_enable;
  logic [MISS_TAG_W-1:0]              walk_stage_entry;

  // miss link
  logic                               read_sent;
  logic                               read_transferred;
  logic [MISS_TAG_W-1:0]              read_transferred_entry;
  logic [MISS_ENTRIES-1:0]            read_grant;
  logic [3:0][3:0]                    class_mask;
  logic                               answer_request;
  logic [1:0]                         answer_op;
  logic [7:0]                         answer_id;
  logic [15:0]                        answer_masks;
  logic                               answer_loaded;

  // installs and configuration
  logic                               install_started;
  logic [MISS_ENTRIES-1:0]            started_grant;
  logic                               install_close;
  logic [MISS_TAG_W-1:0]              close_entry;
  logic                               install_idle;
  logic                               block_installs;
  logic                               invalidate_mark;
  logic                               stage_a_enable;
  logic [MISS_TAG_W-1:0]              stage_a_entry;
  logic                               stage_b_enable;
  logic [MISS_TAG_W-1:0]              stage_b_entry;
  logic [BEAT_W-1:0]                  half_a_data;
  logic [BEAT_W-1:0]                  half_b_data;

  tl1_miss_table #(.KEY_W(KEY_W)) u_table (
    .clk                   (clk),
    .rst_n                 (core_rst_n[TABLE_RESET]),
    .scan_en               (scan_en),
    .bank_miss_valid       (bank_miss_valid),
    .bank_miss_data        (bank_miss_data),
    .bank_miss_ready       (bank_miss_ready),
    .list_write_enable     (list_write_enable),
    .list_write_addr       (list_write_addr),
    .list_write_data       (list_write_data),
    .fill_arrive           (line_fresh),
    .fill_entry            (line_tag),
    .fill_accept           (line_accept),
    .consume               (consume),
    .consume_entry         (consume_entry),
    .consume_addr          (consume_addr),
    .consume_next          (consume_next),
    .read_sent             (read_sent),
    .read_grant            (read_grant),
    .class_mask            (class_mask),
    .read_transferred       (read_transferred),
    .read_transferred_entry (read_transferred_entry),
    .install_started       (install_started),
    .started_grant         (started_grant),
    .install_close         (install_close),
    .close_entry           (close_entry),
    .invalidate_mark       (invalidate_mark),
    .entry_key             (entry_key),
    .entry_mask            (entry_mask),
    .entry_head            (entry_head),
    .entry_tail            (entry_tail),
    .entry_empty           (entry_empty),
    .entry_filled          (entry_filled),
    .entry_read_wait       (entry_read_wait),
    .entry_install_pending (entry_install_pending)
  );

  // split each key into its bank and its {line, level}
  for (genvar k = 0; k < MISS_ENTRIES; k++) begin : g_entry
    assign entry_bank[k] = entry_key[k][1:0];
    assign entry_line[k] = {entry_key[k][31:2], entry_key[k][35:32]};
  end

  tl1_fill_receiver u_receiver (
    .clk             (clk),
    .rst_n           (core_rst_n[RECEIVER_RESET]),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .synced          (synced),
    .line_fresh      (line_fresh),
    .line_tag        (line_tag),
    .line_data       (line_data),
    .invalidate_mark (invalidate_mark),
    .block_installs  (block_installs),
    .install_idle    (install_idle),
    .cfg_invalidate  (cfg_invalidate),
    .answer_request  (answer_request),
    .answer_op       (answer_op),
    .answer_id       (answer_id),
    .answer_masks    (answer_masks),
    .answer_loaded   (answer_loaded)
  );

  tl1_miss_sender #(.KEY_W(KEY_W)) u_sender (
    .clk             (clk),
    .rst_n           (core_rst_n[SENDER_RESET]),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_data       (miss_data),
    .answer_request  (answer_request),
    .answer_op       (answer_op),
    .answer_id       (answer_id),
    .answer_masks    (answer_masks),
    .answer_loaded   (answer_loaded),
    .reads_open      (synced),
    .entry_read_wait (entry_read_wait),
    .entry_key       (entry_key),
    .read_sent       (read_sent),
    .read_grant      (read_grant),
    .read_transferred       (read_transferred),
    .read_transferred_entry (read_transferred_entry),
    .class_mask      (class_mask)
  );

  tl1_staging_buffer u_staging (
    .clk           (clk),
    .write_enable  (line_accept),
    .write_entry   (line_tag),
    .write_data    (line_data),
    .beat_a_enable (stage_a_enable),
    .beat_a_entry  (stage_a_entry),
    .beat_b_enable (stage_b_enable),
    .beat_b_entry  (stage_b_entry),
    .walk_enable   (walk_stage_enable),
    .walk_entry    (walk_stage_entry),
    .half_a_data   (half_a_data),
    .half_b_data   (half_b_data)
  );

  tl1_replay_walker u_walker (
    .clk               (clk),
    .rst_n             (core_rst_n[WALKER_RESET]),
    .check_enable      (check_enable),
    .scan_en           (scan_en),
    .list_write_enable (list_write_enable),
    .list_write_addr   (list_write_addr),
    .list_write_data   (list_write_data),
    .line_accept       (line_accept),
    .line_tag          (line_tag),
    .entry_head        (entry_head),
    .entry_tail        (entry_tail),
    .entry_empty       (entry_empty),
    .entry_filled      (entry_filled),
    .consume           (consume),
    .consume_entry     (consume_entry),
    .consume_addr      (consume_addr),
    .consume_next      (consume_next),
    .stage_a_enable    (stage_a_enable),
    .stage_a_entry     (stage_a_entry),
    .stage_b_enable    (stage_b_enable),
    .stage_b_entry     (stage_b_entry),
    .walk_stage_enable (walk_stage_enable),
    .walk_stage_entry  (walk_stage_entry),
    .half_a_data       (half_a_data),
    .half_b_data       (half_b_data),
    .replay_valid      (replay_valid),
    .replay_data       (replay_data),
    .replay_info       (replay_info),
    .replay_ready      (replay_ready)
  );

  tl1_install_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n[SEQUENCER_RESET]),
    .scan_en               (scan_en),
    .entry_install_pending (entry_install_pending),
    .entry_bank            (entry_bank),
    .entry_line            (entry_line),
    .entry_mask            (entry_mask),
    .block_installs        (block_installs),
    .walk_read_enable      (walk_stage_enable),
    .walk_read_entry       (walk_stage_entry),
    .install_started       (install_started),
    .started_grant         (started_grant),
    .install_close         (install_close),
    .close_entry           (close_entry),
    .install_idle          (install_idle),
    .stage_a_enable        (stage_a_enable),
    .stage_a_entry         (stage_a_entry),
    .stage_b_enable        (stage_b_enable),
    .stage_b_entry         (stage_b_entry),
    .half_a_data           (half_a_data),
    .half_b_data           (half_b_data),
    .bank_fill_valid       (bank_fill_valid),
    .bank_fill_beat        (bank_fill_beat),
    .bank_fill_line        (bank_fill_line),
    .bank_fill_mip         (bank_fill_mip),
    .bank_fill_ways        (bank_fill_ways),
    .column_fill_data      (column_fill_data),
    .bank_busy             (bank_busy)
  );

endmodule
