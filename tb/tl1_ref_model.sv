// Amarante-TL1 reference model

package tl1_ref_model;

  // accepted request, as the scoreboard keeps it
  typedef struct {
    logic [31:0]  line;
    logic [15:0]  offsets;
    logic [11:0]  texture;
    logic [3:0]   mip;
    logic [7:0]   pair;
    int           port;
    longint       taken;
    int unsigned  min_version;
    int           latency_limit;
    int           exact_latency;
    int           fill_limit;
    bit           counted;
  } request_t;

  // mix one 32-bit word
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // word of a line at one memory version
  function automatic logic [31:0] line_word(logic [31:0] line, logic [3:0] mip,
                                            int unsigned version, int unsigned word);
    logic [31:0] h;
    h = mix32(line ^ 32'h5bd1e995);
    h = mix32(h ^ {24'h0, mip, 4'h0} ^ (version * 32'h9e3779b9));
    h = mix32(h ^ (word * 32'h85ebca6b) ^ 32'h27d4eb2f);
    return h;
  endfunction

  // whole line, byte k at bits [8k+7:8k]
  function automatic logic [511:0] line_data(logic [31:0] line, logic [3:0] mip, int unsigned version);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = line_word(line, mip, version, w);
    return data;
  endfunction

  // four texels that a request expects
  function automatic logic [127:0] quad_texels(logic [31:0] line, logic [3:0] mip,
                                               int unsigned version, logic [15:0] offsets);
    logic [127:0] texels;
    for (int i = 0; i < 4; i++)
      texels[32*i +: 32] = line_word(line, mip, version, offsets[4*i +: 4]);
    return texels;
  endfunction

  // miss-table key: {texture, level, line}
  function automatic longint unsigned miss_key(logic [31:0] line, logic [11:0] texture, logic [3:0] mip);
    return {16'h0, texture, mip, line};
  endfunction

  // L2 memory contents
  class tl1_memory;
    // version of the data that the fabric sends now
    int unsigned version;
    // oldest version a request taken now may return
    int unsigned settled_version;

    function new();
      version = 0;
      settled_version = 0;
    endfunction

    // rewrite memory, as before an invalidate
    function int unsigned bump();
      version++;
      return version;
    endfunction

    // invalidate answered: older data no longer allowed for new requests
    function void settle(int unsigned packet_version);
      if (packet_version > settled_version)
        settled_version = packet_version;
    endfunction

    // reset: the cache holds nothing, so nothing older is allowed either
    function void reset_all();
      version++;
      settled_version = version;
    endfunction
  endclass

  // expected responses, per port
  class tl1_scoreboard;
    request_t pending[4][$];
    longint   taken_count[4];
    longint   answered_count[4];

    function new();
      for (int p = 0; p < 4; p++) begin
        pending[p].delete();
        taken_count[p] = 0;
        answered_count[p] = 0;
      end
    endfunction

    function void add(request_t request);
      pending[request.port].push_back(request);
      taken_count[request.port]++;
    endfunction

    function int outstanding(int port);
      return pending[port].size();
    endfunction

    function int total_outstanding();
      return pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size();
    endfunction

    // drop every request, as a reset does
    function void clear();
      for (int p = 0; p < 4; p++)
        pending[p].delete();
    endfunction

    // find the oldest request on a port that the response answers
    function int find(int port, logic [7:0] pair, logic [127:0] texels,
                      int unsigned newest_version, output int unsigned version);
      version = 0;
      foreach (pending[port][i]) begin
        if (pending[port][i].pair == pair) begin
          for (int unsigned v = pending[port][i].min_version; v <= newest_version; v++) begin
            if (quad_texels(pending[port][i].line, pending[port][i].mip, v,
                            pending[port][i].offsets) == texels) begin
              version = v;
              return i;
            end
          end
        end
      end
      return -1;
    endfunction

    // count requests on a port with a given pair ID
    function int with_pair(int port, logic [7:0] pair);
      int count;
      count = 0;
      foreach (pending[port][i])
        if (pending[port][i].pair == pair)
          count++;
      return count;
    endfunction

    function request_t take(int port, int index);
      request_t request;
      request = pending[port][index];
      pending[port].delete(index);
      answered_count[port]++;
      return request;
    endfunction

    // oldest request over all ports, for the age watchdog
    function longint oldest_taken();
      longint oldest;
      oldest = -1;
      for (int p = 0; p < 4; p++)
        if (pending[p].size() > 0)
          if (oldest < 0 || pending[p][0].taken < oldest)
            oldest = pending[p][0].taken;
      return oldest;
    endfunction
  endclass

endpackage
