// Bank way lookup and replacement

module tl1_bank_lookup
  import tl1_pkg::*;
(
  input  logic                           clk,
  input  logic                           bank_rst_n,

  // B1 lookup
  input  logic                           lookup_request,
  input  logic                           lookup_fill,
  input  logic [$clog2(SETS)-1:0]        lookup_set,
  input  logic [TAG_W-1:0]               lookup_tag,
  input  logic [WAYS-1:0]                lookup_ways,
  input  logic [WAYS-1:0][TAG_W-1:0]     stored_tag,

  // B0 install of fill beat 1
  input  logic                           install,
  input  logic [$clog2(SETS)-1:0]        install_set,

  // B2 of fill beat 0
  input  logic                           clear,
  input  logic [$clog2(SETS)-1:0]        clear_set,

  input  logic                           invalidate,

  output logic                           hit,
  output logic [$clog2(WAYS)-1:0]        hit_way,
  output logic [$clog2(WAYS)-1:0]        victim_next,
  output logic [$clog2(WAYS)-1:0]        victim_way
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int SET_W = $clog2(SETS);

  // Pseudo-LRU tree of a set: bit 0 high sends the victim to ways 2 and 3,
  // bit 1 high picks way 1 over way 0, bit 2 high picks way 3 over way 2.
  logic [WAYS-1:0] line_valid [SETS];
  logic [WAYS-2:0] lru [SETS];
  logic [WAYS-1:0] valid_row;
  logic [WAYS-2:0] lru_row;

  // Beat 0 invalidates its victim and a lookup updates the tree a cycle after B1, so
  // that neither waits for the tag compare. A lookup of the same set in that cycle
  // sees both changes forwarded.
  logic [WAYS-1:0]  victim_way_select;
  logic             lru_write;
  logic [SET_W-1:0] lru_write_set;
  logic [WAY_W-1:0] lru_write_way;
  logic [WAYS-2:0]  lru_stored;
  logic [WAYS-2:0]  lru_forward;

  // read the set's state
  assign valid_row = line_valid[lookup_set] & ~(victim_way_select & {WAYS{clear && clear_set == lookup_set}});
  assign lru_stored = lru[lookup_set];

  always_comb begin
    lru_forward = lru_stored;
    lru_forward[0] = !lru_write_way[1];
    if (lru_write_way[1]) begin
      lru_forward[2] = !lru_write_way[0];
    end else begin
      lru_forward[1] = !lru_write_way[0];
    end
  end

  assign lru_row = (lru_write && lru_write_set == lookup_set) ? lru_forward : lru_stored;

  // compare the ways
  logic [WAYS-1:0] way_match;

  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign way_match[w] = valid_row[w] && stored_tag[w] == lookup_tag;
  end

  assign hit = |way_match;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_match[w]) begin
        hit_way = hit_way | WAY_W'(w);
      end
    end
  end

  // find the first invalid way that the fill may take
  logic [WAYS-1:0]  free_ways;
  logic [WAY_W-1:0] free_way;

  assign free_ways = lookup_ways & ~valid_row;

  always_comb begin
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_ways[w]) begin
        free_way = WAY_W'(w);
      end
    end
  end

  // walk the tree, turning away from a half that the fill may not take
  logic             left_allowed;
  logic             right_allowed;
  logic             go_right;
  logic [WAY_W-1:0] left_way;
  logic [WAY_W-1:0] right_way;
  logic [WAY_W-1:0] lru_way;

  assign left_allowed = lookup_ways[0] || lookup_ways[1];
  assign right_allowed = lookup_ways[2] || lookup_ways[3];
  assign go_right = right_allowed && (lru_row[0] || !left_allowed);
  assign left_way = (lookup_ways[1] && (lru_row[1] || !lookup_ways[0])) ? 2'd1 : 2'd0;
  assign right_way = (lookup_ways[3] && (lru_row[2] || !lookup_ways[2])) ? 2'd3 : 2'd2;
  assign lru_way = go_right ? right_way : left_way;

  // choose the victim: the way already holding the tag, an invalid way, the LRU way
  always_comb begin
    if (hit) begin
      victim_next = hit_way;
    end else if (|free_ways) begin
      victim_next = free_way;
    end else begin
      victim_next = lru_way;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fill) begin
      victim_way <= victim_next;
    end
  end

  // make the touched way most recently used
  logic             touch;
  logic [WAY_W-1:0] touched_way;

  assign touch = lookup_fill || (lookup_request && hit);
  assign touched_way = lookup_fill ? victim_next : hit_way;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      lru_write <= 1'b0;
    end else begin
      lru_write <= touch;
    end
  end

  always_ff @(posedge clk) begin
    lru_write_set <= lookup_set;
    lru_write_way <= touched_way;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!bank_rst_n) begin
        lru[s] <= '0;
      end else if (lru_write && lru_write_set == SET_W'(s)) begin
        lru[s][0] <= !lru_write_way[1];
        if (lru_write_way[1]) begin
          lru[s][2] <= !lru_write_way[0];
        end else begin
          lru[s][1] <= !lru_write_way[0];
        end
      end
    end
  end

  // Validate the victim at beat 1 and invalidate it at beat 0's B2, which is the same
  // cycle, so the set wins. An invalidate wins over both.
  always_comb begin
    victim_way_select = '0;
    victim_way_select[victim_way] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!bank_rst_n || invalidate) begin
        line_valid[s] <= '0;
      end else if (install && install_set == SET_W'(s)) begin
        line_valid[s] <= line_valid[s] | victim_way_select;
      end else if (clear && clear_set == SET_W'(s)) begin
        line_valid[s] <= line_valid[s] & ~victim_way_select;
      end
    end
  end

endmodule
