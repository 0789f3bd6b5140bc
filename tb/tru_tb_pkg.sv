// =============================================================================
// tru_tb_pkg.sv  Testbench field layouts and address functions
// =============================================================================

`timescale 1ns/1ps

package tru_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int  LANES         = 4;
  localparam int  BANKS         = 8;
  localparam int  SETS          = 256;
  localparam int  REGION_WORDS  = 256;
  localparam int  FORMATS       = 16;
  localparam int  MISS_DEPTH    = 4;
  localparam int  FILL_DEPTH    = 4;
  localparam int  SLOTS         = 64;
  localparam int  MISS_ENTRIES  = 16;

  // A transfer at the first or second clock edge after a reset pin falls is
  // taken by logic that is then reset
  localparam int  RESET_WINDOW  = 2;

  // rst_n as sampled at the last three clk edges, bit 0 at this edge. The two
  // synchronizer flops make the unit follow the pin two edges later, also for a
  // pulse shorter than the three edges that the interface asks for.
  function automatic bit [2:0] sample_reset(bit [2:0] history, logic pin);
    return {history[1:0], pin === 1'b1};
  endfunction

  // This edge is the first or second after the pin fell
  function automatic bit in_reset_window(bit [2:0] history);
    return (!history[0] && history[1]) || (!history[1] && history[2]);
  endfunction

  // The unit was held in reset in the cycle that ends at this edge
  function automatic bit unit_was_held(bit [2:0] history);
    return !history[2];
  endfunction

  localparam bit [2:0] STATUS_RESIDENT    = 3'd0;
  localparam bit [2:0] STATUS_COARSER     = 3'd1;
  localparam bit [2:0] STATUS_TAIL        = 3'd2;
  localparam bit [2:0] STATUS_NONRESIDENT = 3'd3;
  localparam bit [2:0] STATUS_FAULT       = 3'd4;

  localparam bit [3:0] OPCODE_FILL           = 4'd1;
  localparam bit [3:0] OPCODE_MAP_WRITE      = 4'd2;
  localparam bit [3:0] OPCODE_INVALIDATE     = 4'd3;
  localparam bit [3:0] OPCODE_INVALIDATE_ALL = 4'd4;
  localparam bit [3:0] OPCODE_REGION_WRITE   = 4'd5;

  localparam bit [6:0] REG_SHAPE         = 7'h00;
  localparam bit [6:0] REG_REISSUE_LIMIT = 7'h10;
  localparam bit [6:0] REG_CONTROL       = 7'h11;
  localparam bit [6:0] REG_STATUS        = 7'h12;
  localparam bit [6:0] REG_COUNT         = 7'h20;

  localparam bit [7:0] CONTROL_COMMIT      = 8'h01;
  localparam bit [7:0] CONTROL_SNAPSHOT    = 8'h02;
  localparam bit [7:0] CONTROL_CLEAR       = 8'h04;
  localparam bit [7:0] CONTROL_CLEAR_FAULT = 8'h08;

  localparam int STATUS_BIT_COMMIT   = 0;
  localparam int STATUS_BIT_SNAPSHOT = 1;
  localparam int STATUS_BIT_READBACK = 2;
  localparam int STATUS_BIT_LOST     = 3;
  localparam int STATUS_BIT_FAULT    = 4;

  localparam int COUNT_QUADS     = 0;
  localparam int COUNT_PASSES    = 1;
  localparam int COUNT_HITS      = 2;
  localparam int COUNT_MISSES    = 3;
  localparam int COUNT_REISSUES  = 4;
  localparam int COUNT_REPLAYS   = 5;
  localparam int COUNT_CONFLICTS = 6;
  localparam int COUNT_FILLS     = 7;

  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  // Inputs on clk change this long after the edge, so an output that follows an
  // input without a flop shows up between edges
  localparam realtime INPUT_DELAY = 0.2ns;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit [7:0]  lod;
    bit [8:0]  layer;
    bit [13:0] v;
    bit [13:0] u;
  } tap_t;

  typedef struct packed {
    bit          resident;
    bit [27:0]   tile;
  } translation_t;

  typedef struct packed {
    bit [2:0]  reissues;
    bit [2:0]  status;
    bit [7:0]  lod;
    bit [27:0] tile;
  } lane_result_t;

  typedef struct {
    bit [7:0] shape [FORMATS];
    bit [2:0] reissue_limit;
  } config_t;

  typedef struct {
    tap_t      tap [LANES];
    bit [11:0] handle;
    bit [3:0]  format;
    bit [3:0]  tail_lod;
  } quad_t;

  typedef struct {
    quad_t  quad;
    longint accepted;
    longint id;
  } quad_record_t;

  typedef struct {
    bit [40:0] key;
    bit        tail;
  } key_t;

  // Register ring operations of the ring controller
  typedef enum int {
    RING_READ,
    RING_WRITE,
    RING_PASS,
    RING_PARTIAL,
    RING_LOSSY,
    RING_COMMIT,
    RING_SNAPSHOT,
    RING_WAIT_STATUS
  } ring_kind_t;

  typedef struct {
    ring_kind_t kind;
    bit [7:0]   header;
    bit [7:0]   command;
    bit [7:0]   data;
    bit         check;
    string      what;
  } ring_request_t;

  // ---------------------------------------------------------------------------
  // Port layouts
  // ---------------------------------------------------------------------------

  function automatic bit [255:0] pack_quad(quad_t quad);
    bit [255:0] bits;
    bits = '0;
    for (int lane = 0; lane < LANES; lane++)
      bits[45*lane +: 45] = quad.tap[lane];
    bits[191:180] = quad.handle;
    bits[195:192] = quad.format;
    bits[199:196] = quad.tail_lod;
    return bits;
  endfunction

  function automatic quad_t unpack_quad(bit [255:0] bits);
    quad_t quad;
    for (int lane = 0; lane < LANES; lane++)
      quad.tap[lane] = bits[45*lane +: 45];
    quad.handle   = bits[191:180];
    quad.format   = bits[195:192];
    quad.tail_lod = bits[199:196];
    return quad;
  endfunction

  function automatic lane_result_t result_lane(bit [191:0] bits, int lane);
    return bits[48*lane +: 42];
  endfunction

  function automatic bit has_fault_lane(bit [191:0] bits);
    for (int lane = 0; lane < LANES; lane++)
      if (bits[48*lane+36 +: 3] == STATUS_FAULT)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [5:0] result_zero(bit [191:0] bits, int lane);
    return bits[48*lane+42 +: 6];
  endfunction

  function automatic bit [127:0] fill_message(bit [3:0] opcode, bit [40:0] key, translation_t translation);
    bit [127:0] data;
    data = '0;
    data[127:124] = opcode;
    data[40:0]    = key;
    data[68:41]   = translation.tile;
    data[69]      = translation.resident;
    return data;
  endfunction

  function automatic bit is_completion(bit [63:0] data);
    return data[63];
  endfunction

  function automatic bit [15:0] completion_number(bit [63:0] data);
    return data[15:0];
  endfunction

  function automatic bit is_change(bit [3:0] opcode);
    return opcode inside {OPCODE_MAP_WRITE, OPCODE_INVALIDATE, OPCODE_INVALIDATE_ALL};
  endfunction

  function automatic bit [127:0] region_message(bit [7:0] address, bit [31:0] word);
    bit [127:0] data;
    data = '0;
    data[127:124] = OPCODE_REGION_WRITE;
    data[7:0]     = address;
    data[39:8]    = word;
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Region stage
  // ---------------------------------------------------------------------------

  function automatic bit [10:0] region_index(bit [11:0] handle, tap_t tap);
    return {handle[2:0] ^ tap.layer[2:0], tap.v[13:10], tap.u[13:10]};
  endfunction

  function automatic bit [7:0] region_address(bit [11:0] handle, tap_t tap);
    bit [10:0] index;
    index = region_index(handle, tap);
    return index[10:3];
  endfunction

  function automatic bit [7:0] clamp_lod(bit [11:0] handle, tap_t tap, bit [31:0] word);
    bit [10:0] index;
    bit [3:0]  minimum;
    index   = region_index(handle, tap);
    minimum = word[4*index[2:0] +: 4];
    return (tap.lod > {minimum, 4'h0}) ? tap.lod : {minimum, 4'h0};
  endfunction

  // ---------------------------------------------------------------------------
  // Tile key, bank and set
  // ---------------------------------------------------------------------------

  function automatic key_t tile_key(bit [11:0] handle, bit [3:0] tail_lod, bit [7:0] shape,
                                    bit [13:0] u, bit [13:0] v, bit [8:0] layer, bit [7:0] lod);
    key_t      result;
    bit [3:0]  level;
    bit [13:0] column;
    bit [13:0] row;
    level = lod[7:4];
    if (level >= tail_lod) begin
      result.key  = {handle, layer, tail_lod, 8'h00, 8'h00};
      result.tail = 1'b1;
    end else begin
      column = (u >> level) >> shape[3:0];
      row    = (v >> level) >> shape[7:4];
      result.key  = {handle, layer, level, row[7:0], column[7:0]};
      result.tail = 1'b0;
    end
    return result;
  endfunction

  function automatic bit [7:0] key_column(bit [40:0] key);
    return key[7:0];
  endfunction

  function automatic bit [7:0] key_row(bit [40:0] key);
    return key[15:8];
  endfunction

  function automatic bit [3:0] key_level(bit [40:0] key);
    return key[19:16];
  endfunction

  function automatic bit [11:0] key_handle(bit [40:0] key);
    return key[40:29];
  endfunction

  function automatic bit [2:0] key_bank(bit [40:0] key);
    bit [7:0] x;
    bit [7:0] y;
    x = key_column(key);
    y = key_row(key);
    return {x[1] ^ y[1], y[0], x[0]};
  endfunction

  function automatic bit [7:0] key_set(bit [40:0] key);
    bit [7:0] x;
    bit [7:0] y;
    bit [3:0] level;
    x     = key_column(key);
    y     = key_row(key);
    level = key_level(key);
    return {y[4:2], x[4:2], level[1:0]} ^ key_handle(key)[7:0];
  endfunction

  // Tag of a key in its set, with the handle bits the set index also uses
  function automatic bit [30:0] key_tag(bit [40:0] key);
    bit [7:0] x;
    bit [7:0] y;
    bit [3:0] level;
    x     = key_column(key);
    y     = key_row(key);
    level = key_level(key);
    return {key_handle(key), key[28:20], level[3:2], y[7:5], y[1], x[7:5], x[1]};
  endfunction

  // Passes a hit quad takes: a leader's pass is the count of lower leaders in its bank
  function automatic int quad_passes(bit [40:0] keys [LANES]);
    int passes;
    int order;
    bit leader;
    passes = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      leader = 1'b1;
      for (int other = 0; other < lane; other++)
        if (keys[other] == keys[lane])
          leader = 1'b0;
      if (leader) begin
        order = 0;
        for (int other = 0; other < lane; other++) begin
          bit other_leader;
          other_leader = 1'b1;
          for (int earlier = 0; earlier < other; earlier++)
            if (keys[earlier] == keys[other])
              other_leader = 1'b0;
          if (other_leader && keys[other] != keys[lane] && key_bank(keys[other]) == key_bank(keys[lane]))
            order++;
        end
        if (order + 1 > passes)
          passes = order + 1;
      end
    end
    return passes;
  endfunction

  // ---------------------------------------------------------------------------
  // Page table hash
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] mix(bit [63:0] value);
    bit [63:0] x;
    x = value ^ 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [27:0] tile_of(bit [40:0] key, int generation);
    bit [63:0] hashed;
    hashed = mix({23'd0, key} + 64'(generation) * 64'h1_0000_0000_0000);
    if (hashed[27:0] == 28'd0)
      return 28'd1;
    return hashed[27:0];
  endfunction

endpackage
