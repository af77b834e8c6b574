// Request buffers of one port pair

module tl1_request_pair
  import tl1_pkg::*;
#(
  parameter int HEAD_W = BANK_REQ_W - 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_enable,
  input  logic                        scan_en,

  // address unit, side 0 is port 2k and side 1 is port 2k+1
  input  logic [1:0]                  req_valid,
  output logic [1:0]                  req_ready,
  input  logic [1:0][REQ_W-1:0]       req_data,

  // heads to the crossbar
  output logic [1:0]                  head_valid,
  output logic [1:0][HEAD_W-1:0]      head_data,
  output logic [1:0][BANKS-1:0]       head_bank,
  output logic [1:0]                  head_marked,
  output logic [1:0][2:0]             head_slot,

  // issue results from the crossbar
  input  logic [1:0]                  head_issue,
  input  logic [1:0]                  mark_partner,
  input  logic [2:0]                  mark_slot
);

  logic             ready_q;
  logic [1:0]       ready_next;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic              enqueue;
    logic              load_head_from_next;
    logic              load_head_from_port;
    logic              load_next_from_port;
    logic              head_clk;
    logic              next_clk;
    logic              next_valid_q;
    logic              next_marked_q;
    logic [2:0]        next_slot_q;
    logic [HEAD_W-1:0] next_data_q;
    logic [BANKS-1:0]  next_bank_q;
    logic [HEAD_W-1:0] port_data;
    logic [BANKS-1:0]  port_bank;
    logic [HEAD_W-1:0] head_data_q;
    logic [BANKS-1:0]  head_bank_q;
    logic              partner_at_head;
    logic              mark_head;
    logic              mark_next;

    // strip the bank bits and decode them
    assign port_data = {req_data[side][REQ_W-1:REQ_LINE_LSB+2], req_data[side][REQ_LINE_LSB-1:0]};
    assign port_bank = BANKS'(1) << req_data[side][REQ_LINE_LSB+1:REQ_LINE_LSB];

    // steer the shift
    assign enqueue = req_valid[side] & ready_q;
    assign load_head_from_next = head_issue[side] & next_valid_q;
    assign load_head_from_port = enqueue & (head_issue[side] ? !next_valid_q : !head_valid[side]);
    assign load_next_from_port = enqueue & (head_issue[side] ? next_valid_q : head_valid[side]);

    // Pairs enter both buffers in one cycle and keep their order, so the
    // partner of a first quad is the oldest unmarked pair quad on the other side.
    assign partner_at_head = head_valid[side] & head_data[side][7] & !head_marked[side];
    assign mark_head = mark_partner[1 - side] & partner_at_head;
    assign mark_next = mark_partner[1 - side] & !partner_at_head;

    // Open the entry gates from registers and the port alone, and let the late issue
    // select the head's word. With the issue in the gates' enables, the banks' req_ready
    // through the crossbar missed setup into the gates by up to 141.6 ps at SS on the
    // routed top (run top-congestion-9), since a gate checks its enable ahead of the
    // registers behind it.
    tl1_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (next_valid_q | enqueue | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    // A request is taken only while the next entry is empty, so the next entry loads
    // with every request taken, and holds nothing that is lost when the request goes
    // to the head instead.
    tl1_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (enqueue | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge head_clk) begin
      if (load_head_from_next) begin
        head_data_q <= next_data_q;
        head_bank_q <= next_bank_q;
      end else if (load_head_from_port) begin
        head_data_q <= port_data;
        head_bank_q <= port_bank;
      end
    end

    assign head_data[side] = head_data_q;
    assign head_bank[side] = head_bank_q;

    always_ff @(posedge next_clk) begin
      next_data_q <= port_data;
      next_bank_q <= port_bank;
    end

    // update entry state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[side] <= 1'b0;
        head_marked[side] <= 1'b0;
        head_slot[side] <= '0;
        next_valid_q <= 1'b0;
        next_marked_q <= 1'b0;
        next_slot_q <= '0;
      end else begin
        if (load_head_from_next) begin
          head_valid[side] <= 1'b1;
          head_marked[side] <= next_marked_q | mark_next;
          head_slot[side] <= mark_next ? mark_slot : next_slot_q;
        end else if (load_head_from_port) begin
          head_valid[side] <= 1'b1;
          head_marked[side] <= 1'b0;
          head_slot[side] <= '0;
        end else begin
          head_valid[side] <= head_valid[side] & !head_issue[side];
          if (mark_head) begin
            head_marked[side] <= 1'b1;
            head_slot[side] <= mark_slot;
          end
        end

        if (load_next_from_port) begin
          next_valid_q <= 1'b1;
          next_marked_q <= 1'b0;
          next_slot_q <= '0;
        end else begin
          next_valid_q <= next_valid_q & !head_issue[side];
          if (mark_next && !head_issue[side]) begin
            next_marked_q <= 1'b1;
            next_slot_q <= mark_slot;
          end
        end
      end
    end

    // leave room for one more request next cycle
    assign ready_next[side] = head_issue[side] ? !(next_valid_q & enqueue) : !(next_valid_q | (head_valid[side] & enqueue));

    // check that no request is taken over a waiting next entry
    always_ff @(posedge clk) begin
      if (port_enable && enqueue) begin
        assert (!next_valid_q);
      end
    end
  end

  // Both ports of the pair share one ready, so that a pair is taken whole.
  always_ff @(posedge clk) begin
    ready_q <= port_enable & ready_next[0] & ready_next[1];
  end

  assign req_ready = {ready_q, ready_q};

endmodule
