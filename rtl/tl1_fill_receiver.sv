// Fill link receiver and configuration control

module tl1_fill_receiver
  import tl1_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // L2 fabric
  input  logic                   fill_valid,
  input  logic [FILL_W-1:0]      fill_data,

  // resynchronization answer seen
  output logic                   synced,

  // fill register
  output logic                   line_fresh,
  output logic [MISS_TAG_W-1:0]  line_tag,
  output logic [LINE_BITS-1:0]   line_data,

  // configuration
  output logic                   invalidate_mark,
  output logic                   block_installs,
  input  logic                   install_idle,
  output logic                   cfg_invalidate,
  output logic                   answer_request,
  output logic [1:0]             answer_op,
  output logic [7:0]             answer_id,
  output logic [15:0]            answer_masks,
  input  logic                   answer_loaded
);

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_DRAIN,
    CONFIG_PULSE,
    CONFIG_ANSWER
  } config_state_t;

  logic [1:0]    kind;
  logic          take_line;
  logic          config_seen;
  logic          config_accepting;
  logic          config_fresh;
  logic          config_open;
  config_state_t state;

  assign kind = fill_data[FILL_W-1 -: 2];
  assign take_line = rst_n && fill_valid && synced && kind == FILL_KIND_LINE;

  // Drop fills and packets until the resynchronization answer, because anything before
  // it answers a message sent before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (fill_valid && kind == FILL_KIND_RESYNC_ANSWER) begin
      synced <= 1'b1;
    end
  end

  // The fill register loads in every cycle, because only line_fresh says whether it
  // holds a line, and every reader of the tag waits for line_fresh. The fill link's data
  // then meets its registers through no logic (run top-signoff-2). With fill_valid as
  // the tag's load enable, the port missed setup into the tag by 122.0 ps at SS on the
  // routed top (run top-congestion-9).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_fresh <= 1'b0;
    end else begin
      line_fresh <= take_line;
    end
    line_tag <= fill_data[573:569];
  end

  // The line register loads in every cycle, because the line is read only in the cycle
  // after a fresh fill. Behind a clock gate enabled by fill_valid, the port's 516 ps
  // met 48 gate copies clocked ahead of their registers, 135.4 ps short at global route
  // (run top-timing-2).
  always_ff @(posedge clk) begin
    line_data <= fill_data[LINE_BITS-1:0];
  end

  // The configuration register loads the packet fields in every cycle in which it could
  // take a packet, whatever the link carries, and holds them once a packet is taken.
  // Its enable then comes from registers alone.
  assign config_fresh = config_seen && config_accepting;
  assign config_open = state == CONFIG_IDLE && !config_fresh;

  // Split the packet's take into the link's half and the receiver's half, each in a
  // register of its own, because the link's half arrives 516 ps into the cycle and
  // its register is then placed near the fill pins (run top-synth-3).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_seen <= 1'b0;
      config_accepting <= 1'b0;
    end else begin
      config_seen <= fill_valid && kind == FILL_KIND_CONFIG;
      config_accepting <= synced && config_open;
    end
    if (config_open) begin
      answer_masks <= fill_data[543:528];
      answer_op <= fill_data[521:520];
      answer_id <= fill_data[519:512];
    end
  end

  // An invalidate marks the live entries at once, then waits for the installs that are
  // writing a bank, clears the banks, and answers only after that.
  assign invalidate_mark = state == CONFIG_IDLE && config_fresh && answer_op == CONFIG_OP_INVALIDATE;
  assign block_installs = invalidate_mark || state == CONFIG_DRAIN || state == CONFIG_PULSE;
  assign answer_request = state == CONFIG_ANSWER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONFIG_IDLE;
      cfg_invalidate <= 1'b0;
    end else begin
      cfg_invalidate <= 1'b0;
      case (state)
        CONFIG_IDLE: begin
          if (invalidate_mark) begin
            state <= CONFIG_DRAIN;
          end else if (config_fresh) begin
            state <= CONFIG_ANSWER;
          end
        end
        CONFIG_DRAIN: begin
          if (install_idle) begin
            cfg_invalidate <= 1'b1;
            state <= CONFIG_PULSE;
          end
        end
        CONFIG_PULSE: begin
          state <= CONFIG_ANSWER;
        end
        default: begin
          if (answer_loaded) begin
            state <= CONFIG_IDLE;
          end
        end
      endcase
    end
  end

endmodule
