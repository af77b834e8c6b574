// Join and response ports of one port pair

module tl1_join
  import tl1_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_enable,
  input  logic                              scan_en,

  // issue record from the crossbar
  input  logic                              event_valid,
  input  logic [1:0]                        event_kind,
  input  logic                              event_side,
  input  logic [2:0]                        event_slot,
  input  logic [1:0]                        issue_unpaired,
  input  logic [1:0]                        issue_reserve,
  input  logic [1:0][1:0]                   issue_bank,

  // slot state to the crossbar
  output logic                              slot_free,
  output logic [2:0]                        alloc_slot,
  output logic [1:0]                        hold,

  // bank results
  input  logic [BANKS-1:0]                  quad_valid,
  input  logic [BANKS-1:0]                  quad_hit,
  input  logic [BANKS-1:0][127:0]           quad_data,
  input  logic [BANKS-1:0][QUAD_INFO_W-1:0] quad_info,

  // replayed quads from the miss path
  input  logic                              replay_valid,
  input  logic [127:0]                      replay_data,
  input  logic [QUAD_INFO_W-1:0]            replay_info,
  output logic                              replay_take,

  // credits
  input  logic [1:0]                        credit_three,
  output logic [1:0]                        credit_replay,
  output logic [1:0]                        credit_miss,

  // response ports, side 0 is port 2k and side 1 is port 2k+1
  output logic [1:0]                        rsp_valid,
  output logic [1:0][RSP_W-1:0]             rsp_data
);

  // A quad issued in cycle t passes B0 to B3 and shows on the bank outputs in cycle
  // t+5. The join registers the result of each port's bank and uses it in cycle t+6.
  // The banks' outputs reached the join's gates and slot registers through the crossbar
  // select and missed setup by up to 167.8 ps at SS on the routed top (run
  // top-congestion-9).
  localparam int LATENCY = 6;

  localparam logic [1:0] EVENT_FIRST = 2'd0;
  localparam logic [1:0] EVENT_BOTH = 2'd1;
  localparam logic [1:0] EVENT_LATER = 2'd2;

  logic [LATENCY-1:0][1:0]      port_unpaired_q;
  logic [LATENCY-1:0][1:0]      port_reserve_q;
  logic [LATENCY-1:0][1:0][1:0] port_bank_q;
  logic [LATENCY-1:0]           event_valid_q;
  logic [LATENCY-1:0][1:0]      event_kind_q;
  logic [LATENCY-1:0]           event_side_q;
  logic [LATENCY-1:0][2:0]      event_slot_q;

  logic [JOIN_SLOTS-1:0]        busy_q;
  logic [JOIN_SLOTS-1:0][1:0]   flight_q;
  logic [JOIN_SLOTS-1:0][1:0]   held_q;
  logic [JOIN_SLOTS-1:0]        busy_next;
  logic [JOIN_SLOTS-1:0][1:0]   flight_next;
  logic [JOIN_SLOTS-1:0][1:0]   held_next;

  logic                         issued_valid;
  logic [1:0]                   issued_kind;
  logic                         issued_side;
  logic [JOIN_SLOTS-1:0]        issued_slot_one_hot;
  logic [1:0]                   issued_sides;
  logic [JOIN_SLOTS-1:0]        issued_busy;
  logic [JOIN_SLOTS-1:0][1:0]   issued_flight;
  logic [JOIN_SLOTS-1:0]        busy_seen;

  logic [1:0]                   bank_reserve;
  logic [1:0][1:0]              bank_select;
  logic [1:0]                   bank_hit;
  logic [1:0][135:0]            bank_word;
  logic [1:0]                   arrival_hit_q;
  logic [1:0][135:0]            arrival_word_q;

  logic [1:0]                   arrival_unpaired;
  logic [1:0]                   arrival_reserve;
  logic [1:0][1:0]              arrival_bank;
  logic [1:0]                   arrival_hit;
  logic [1:0][127:0]            arrival_texels;
  logic [1:0][7:0]              arrival_pair_id;
  logic                         arrival_event;
  logic [1:0]                   arrival_kind;
  logic                         arrival_side;
  logic [2:0]                   arrival_slot;
  logic                         first_event;
  logic                         both_event;
  logic                         later_event;
  logic                         arrival_partner_held;
  logic                         arrival_leave;
  logic                         arrival_store;
  logic                         arrival_write;
  logic                         store_side;
  logic [1:0]                   arrival_lands;

  logic                         replay_mine;
  logic [2:0]                   replay_slot;
  logic                         replay_side;
  logic                         replay_pair;
  logic                         replay_partner_held;
  logic                         replay_partner_flight;
  logic                         take_unpaired;
  logic                         take_complete;
  logic                         take_store;
  logic                         replay_waiting;
  logic [3:0]                   age_q;
  logic [1:0]                   replay_needs;

  logic [JOIN_SLOTS-1:0]        write_enable;
  logic [127:0]                 write_data;
  logic [2:0]                   read_slot;
  logic [127:0]                 slot_texels;
  logic [1:0]                   valid_next;

  // delay the issue record to the bank outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_unpaired_q <= '0;
      port_reserve_q <= '0;
      event_valid_q <= '0;
    end else begin
      port_unpaired_q <= {port_unpaired_q[LATENCY-2:0], issue_unpaired};
      port_reserve_q <= {port_reserve_q[LATENCY-2:0], issue_reserve};
      event_valid_q <= {event_valid_q[LATENCY-2:0], event_valid};
    end
  end

  // Keep the first stage's slot decoded as well, so that the slot view reads it
  // straight from registers (run top-congestion-7 placement).
  always_ff @(posedge clk) begin
    for (int s = 0; s < JOIN_SLOTS; s++) begin
      issued_slot_one_hot[s] <= event_slot == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    port_bank_q <= {port_bank_q[LATENCY-2:0], issue_bank};
    event_kind_q <= {event_kind_q[LATENCY-2:0], event_kind};
    event_side_q <= {event_side_q[LATENCY-2:0], event_side};
    event_slot_q <= {event_slot_q[LATENCY-2:0], event_slot};
  end

  assign arrival_unpaired = port_unpaired_q[LATENCY-1];
  assign arrival_reserve = port_reserve_q[LATENCY-1];
  assign arrival_bank = port_bank_q[LATENCY-1];
  assign arrival_event = event_valid_q[LATENCY-1];
  assign arrival_kind = event_kind_q[LATENCY-1];
  assign arrival_side = event_side_q[LATENCY-1];
  assign arrival_slot = event_slot_q[LATENCY-1];

  // The crossbar's grant arrives late in the cycle, so the slot state takes an issue one
  // cycle later from the first record stage. The slot view and the replay's flight test
  // add that stage's issue, so they see every issue up to the previous cycle.
  assign issued_valid = event_valid_q[0];
  assign issued_kind = event_kind_q[0];
  assign issued_side = event_side_q[0];
  assign issued_sides = (issued_kind == EVENT_BOTH) ? 2'b11 : (2'b01 << issued_side);

  for (genvar s = 0; s < JOIN_SLOTS; s++) begin : g_issued
    assign issued_busy[s] = issued_valid & (issued_kind != EVENT_LATER) & issued_slot_one_hot[s];
    assign issued_flight[s] = {2{issued_valid & issued_slot_one_hot[s]}} & issued_sides;
  end

  assign busy_seen = busy_q | issued_busy;

  // select each port's bank from the issue record at the bank outputs
  assign bank_reserve = port_reserve_q[LATENCY-2];
  assign bank_select = port_bank_q[LATENCY-2];

  for (genvar side = 0; side < 2; side++) begin : g_arrival
    assign bank_hit[side] = quad_valid[bank_select[side]] & quad_hit[bank_select[side]];
    assign bank_word[side] = {quad_info[bank_select[side]][7:0], quad_data[bank_select[side]]};

    // register the port's result, the word only when a quad lands on the port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_hit_q[side] <= 1'b0;
      end else begin
        arrival_hit_q[side] <= bank_hit[side];
      end
    end

    tl1_gated_register #(.WIDTH(136)) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (bank_reserve[side]),
      .d       (bank_word[side]),
      .q       (arrival_word_q[side])
    );

    assign arrival_hit[side] = arrival_hit_q[side];
    assign arrival_texels[side] = arrival_word_q[side][127:0];
    assign arrival_pair_id[side] = arrival_word_q[side][135:128];
  end

  // decide where arriving pair quads go
  assign first_event = arrival_event & (arrival_kind == EVENT_FIRST);
  assign both_event = arrival_event & (arrival_kind == EVENT_BOTH);
  assign later_event = arrival_event & (arrival_kind == EVENT_LATER);
  assign arrival_partner_held = held_q[arrival_slot][!arrival_side];

  assign arrival_leave = (later_event & arrival_hit[arrival_side] & arrival_partner_held)
                       | (both_event & arrival_hit[0] & arrival_hit[1]);
  assign arrival_store = (first_event & arrival_hit[arrival_side])
                       | (both_event & (arrival_hit[0] ^ arrival_hit[1]))
                       | (later_event & arrival_hit[arrival_side] & !arrival_partner_held);
  assign store_side = both_event ? arrival_hit[1] : arrival_side;
  assign arrival_lands = both_event ? 2'b11 : (2'b01 << arrival_side);

  // decide whether to take the replay
  assign replay_slot = replay_info[12:10];
  assign replay_side = replay_info[8];
  assign replay_pair = replay_info[7];
  assign replay_mine = replay_valid & (replay_info[9] == 1'(PAIR));
  assign replay_partner_held = held_q[replay_slot][!replay_side];
  assign replay_partner_flight = flight_q[replay_slot][!replay_side] | issued_flight[replay_slot][!replay_side];

  // A replay may only use a port on which no issued quad lands this cycle.
  assign take_unpaired = replay_mine & !replay_pair & !arrival_reserve[replay_side] & credit_three[replay_side];
  assign take_complete = replay_mine & replay_pair & replay_partner_held & !arrival_reserve[0] & !arrival_reserve[1];
  // The slots share one write bus, so a replay waits for a cycle in which no
  // pair quad of this port pair lands.
  assign take_store = replay_mine & replay_pair & !replay_partner_held & !replay_partner_flight & !arrival_event;
  assign replay_take = take_unpaired | take_complete | take_store;

  // update the slots
  always_comb begin
    busy_next = busy_q;
    flight_next = flight_q;
    held_next = held_q;

    if (arrival_event) begin
      flight_next[arrival_slot] = flight_next[arrival_slot] & ~arrival_lands;
      if (arrival_store)
        held_next[arrival_slot][store_side] = 1'b1;
    end

    if (take_store)
      held_next[replay_slot][replay_side] = 1'b1;

    if (arrival_leave) begin
      busy_next[arrival_slot] = 1'b0;
      flight_next[arrival_slot] = '0;
      held_next[arrival_slot] = '0;
    end

    if (take_complete) begin
      busy_next[replay_slot] = 1'b0;
      flight_next[replay_slot] = '0;
      held_next[replay_slot] = '0;
    end

    busy_next = busy_next | issued_busy;
    flight_next = flight_next | issued_flight;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      flight_q <= '0;
      held_q <= '0;
    end else begin
      busy_q <= busy_next;
      flight_q <= flight_next;
      held_q <= held_next;
    end
  end

  // find the lowest free slot
  always_comb begin
    alloc_slot = '0;
    for (int s = JOIN_SLOTS - 1; s >= 0; s--) begin
      if (!busy_seen[s])
        alloc_slot = 3'(s);
    end
  end

  assign slot_free = !(&busy_seen);

  // hold the replay's ports after 16 cycles of waiting
  assign replay_waiting = replay_mine & !replay_take;
  assign replay_needs[0] = replay_pair | !replay_side;
  assign replay_needs[1] = replay_pair | replay_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= '0;
      hold <= '0;
    end else begin
      if (!replay_waiting)
        age_q <= '0;
      else if (age_q != 4'd15)
        age_q <= age_q + 4'd1;
      hold <= {2{replay_waiting & (age_q == 4'd15)}} & replay_needs;
    end
  end

  // Open the arriving slot's gate whether or not the quad hit, unless its partner is
  // held there. Bank 0's quad_hit reached these gates' enables from the corner and
  // missed setup by up to 161 ps on the routed top (run top-congestion-5). A slot
  // written without a store holds no side, so its texels are never read.
  assign arrival_write = first_event | both_event | (later_event & !arrival_partner_held);

  // store and read the slot texels
  for (genvar s = 0; s < JOIN_SLOTS; s++) begin : g_write
    assign write_enable[s] = (arrival_write & (arrival_slot == 3'(s))) | (take_store & (replay_slot == 3'(s)));
  end

  assign write_data = take_store ? replay_data : arrival_texels[store_side];

  assign read_slot = later_event ? arrival_slot : replay_slot;

  tl1_join_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .read_slot     (read_slot),
    .read_data     (slot_texels)
  );

  // return credits
  for (genvar side = 0; side < 2; side++) begin : g_credit
    assign credit_replay[side] = take_unpaired & (replay_side == 1'(side));
    assign credit_miss[side] = arrival_unpaired[side] & !arrival_hit[side];
  end

  // register the responses
  for (genvar side = 0; side < 2; side++) begin : g_response
    logic             partner_slot;
    logic             own_replay;
    logic             data_clk;
    logic [RSP_W-1:0] word;
    logic [RSP_W-1:0] word_q;

    assign partner_slot = (later_event & (arrival_side != 1'(side)))
                        | (take_complete & (replay_side != 1'(side)));
    assign own_replay = (take_unpaired | take_complete) & (replay_side == 1'(side));

    assign valid_next[side] = (arrival_unpaired[side] & arrival_hit[side])
                            | arrival_leave
                            | take_complete
                            | (take_unpaired & (replay_side == 1'(side)));

    always_comb begin
      if (partner_slot)
        word = {(later_event ? arrival_pair_id[arrival_side] : replay_info[7:0]), slot_texels};
      else if (own_replay)
        word = {replay_info[7:0], replay_data};
      else
        word = {arrival_pair_id[side], arrival_texels[side]};
    end

    tl1_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (valid_next[side] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word_q <= word;
    end

    assign rsp_data[side] = word_q;

    always_ff @(posedge clk) begin
      rsp_valid[side] <= port_enable & valid_next[side];
    end
  end

  // check that every bank result lands on its issue record
  // The check is held off by port_enable, which also takes the rst_n port,
  // because the registered reset is undefined in the first cycles after power-on.
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    for (genvar side = 0; side < 2; side++) begin : g_side
      always_ff @(posedge clk) begin
        if (port_enable && quad_valid[b] && quad_info[b][9:8] == 2'(2 * PAIR + side)) begin
          assert (bank_reserve[side] && bank_select[side] == 2'(b));
        end
      end
    end
  end

endmodule
