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

  // read the set's state
  assign valid_row = line_valid[lookup_set];
  assign lru_row = lru[lookup_set];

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
  logic [WAYS-2:0]  lru_touched;

  assign touch = lookup_fill || (lookup_request && hit);
  assign touched_way = lookup_fill ? victim_next : hit_way;

  always_comb begin
    lru_touched = lru_row;
    lru_touched[0] = !touched_way[1];
    if (touched_way[1]) begin
      lru_touched[2] = !touched_way[0];
    end else begin
      lru_touched[1] = !touched_way[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!bank_rst_n) begin
        lru[s] <= '0;
      end else if (touch && lookup_set == SET_W'(s)) begin
        lru[s] <= lru_touched;
      end
    end
  end

  // invalidate the victim at beat 0, validate it at beat 1
  logic [WAYS-1:0] victim_next_select;
  logic [WAYS-1:0] victim_way_select;

  always_comb begin
    victim_next_select = '0;
    victim_next_select[victim_next] = 1'b1;
    victim_way_select = '0;
    victim_way_select[victim_way] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!bank_rst_n || invalidate) begin
        line_valid[s] <= '0;
      end else if (install && install_set == SET_W'(s)) begin
        line_valid[s] <= line_valid[s] | victim_way_select;
      end else if (lookup_fill && lookup_set == SET_W'(s)) begin
        line_valid[s] <= line_valid[s] & ~victim_next_select;
      end
    end
  end

endmodule
