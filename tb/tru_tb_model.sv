// =============================================================================
// tru_tb_model.sv  Reference model and scoreboard of the testbench
// =============================================================================

`timescale 1ns/1ps

package tru_tb_model;

  import tru_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Tolerances
  // ---------------------------------------------------------------------------

  // A quad accepted after the fill_credit pulse of an INVALIDATE, INVALIDATE_ALL
  // or MAP_WRITE sees the new translation. For a REGION_WRITE only the order
  // against its bubble is given, so the old word stays acceptable for a few
  // cycles after its credit.
  localparam longint TRANSLATION_SLACK = 0;
  localparam longint REGION_SLACK      = 8;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint cycle        = 0;
  int     errors       = 0;
  int     error_limit  = 20;
  bit     finished     = 1'b0;
  bit     abort        = 1'b0;
  string  test_name    = "";
  bit     verbose      = 1'b0;

  // ---------------------------------------------------------------------------
  // Page table policy
  // ---------------------------------------------------------------------------

  typedef enum int { POLICY_WORKLOAD, POLICY_SCATTER, POLICY_LEVELS } policy_t;

  policy_t  policy            = POLICY_WORKLOAD;
  int       scatter_modulus   = 4;
  int       scatter_levels    = 3;
  bit [3:0] tail_lod_of       [bit [11:0]];
  bit       tail_resident_of  [bit [11:0]];
  int       resident_from_of  [bit [11:0]];

  typedef struct {
    translation_t value;
    longint       start;
    longint       stop;
    longint       message;
  } span_t;

  typedef struct {
    bit [31:0] word;
    longint    start;
    longint    stop;
    longint    message;
  } region_span_t;

  typedef struct {
    config_t cfg;
    longint  start;
    longint  stop;
  } config_span_t;

  span_t          page_spans   [bit [40:0]][$];
  region_span_t   region_spans [REGION_WORDS][$];
  config_span_t   config_spans [$];
  bit [40:0]      retiring_keys    [longint][$];
  bit [68:0]      retired_tiles    [longint][$];
  longint         freed_at         [bit [68:0]];
  bit [7:0]       retiring_regions [longint][$];
  bit             config_retiring  = 1'b0;

  // Working and committed ring register sets
  config_t        ring_registers;
  config_t        committed;
  bit             commit_pending = 1'b0;
  int             generation = 0;

  // STATUS bit 3, and whether the core has loaded a configuration since rst_n
  bit             config_lost = 1'b0;
  bit             core_loaded = 1'b0;

  // Macro contents planted before the power-on reset ends, for a testbench
  // build that holds the macro scrambler
  bit             scramble_request = 1'b0;
  int             macros_scrambled = 0;
  bit [40:0]      planted_keys [$];

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------

  quad_record_t   expected [$];
  longint         next_id          = 0;
  longint         accepted_total   = 0;
  longint         returned_total   = 0;
  longint         dropped_by_reset = 0;
  longint         first_accept     = -1;
  longint         last_accept      = -1;
  longint         last_result      = -1;
  longint         last_result_accepted = -1;
  longint         dropped_in_window = 0;
  longint         last_latency     = -1;
  int             last_config      = 0;

  longint         quads_since_reset    = 0;
  longint         fills_since_reset    = 0;
  longint         reissues_since_reset = 0;
  longint         status_count [8];
  longint         race_lanes        = 0;
  longint         race_older        = 0;
  longint         race_newer        = 0;
  longint         config_either     = 0;
  int             value_uses [bit [69:0]];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  function automatic config_t default_config();
    config_t cfg;
    foreach (cfg.shape[f])
      cfg.shape[f] = 8'h77;
    cfg.reissue_limit = 3'd3;
    return cfg;
  endfunction

  function automatic config_t current_config();
    return config_spans[config_spans.size() - 1].cfg;
  endfunction

  // The core's copy as the unit leaves a core reset: loaded from the committed set
  function automatic void core_reset_config();
    config_span_t span;
    foreach (config_spans[index])
      if (config_spans[index].stop == FOREVER)
        config_spans[index].stop = cycle;
    commit_pending = 1'b0;
    span.cfg   = committed;
    span.start = cycle;
    span.stop  = FOREVER;
    config_spans.push_back(span);
    config_retiring = 1'b0;
    last_config = config_spans.size() - 1;
  endfunction

  // Both ring register sets at their reset values, after both resets
  function automatic void reset_registers();
    ring_registers = default_config();
    committed      = ring_registers;
    commit_pending = 1'b0;
  endfunction

  // A ring reset alone: both sets take the configuration in force in the core.
  // A pending commit is cancelled and sets the lost bit, and the core may have
  // taken it in its last cycles, so both copies stay open until the read-back
  // is read. A core that has not loaded since rst_n answers with the reset
  // values, which acts as a reset of both domains.
  function automatic void ring_reset_registers();
    if (!core_loaded) begin
      reset_registers();
      config_lost = 1'b0;
      return;
    end
    if (commit_pending) begin
      config_lost = 1'b1;
      commit_unresolved();
    end
    ring_registers = current_config();
    committed      = ring_registers;
  endfunction

  function automatic bit same_config(config_t first, config_t second);
    if (first.reissue_limit != second.reissue_limit)
      return 1'b0;
    foreach (first.shape[format])
      if (first.shape[format] != second.shape[format])
        return 1'b0;
    return 1'b1;
  endfunction

  // The registers read back after a ring reset are the core's copy, which
  // serves every quad from here on
  function automatic void settle_config(config_t cfg, string what);
    config_span_t span;
    bit           found;
    found = 1'b0;
    foreach (config_spans[index])
      if (config_spans[index].stop == FOREVER) begin
        if (same_config(config_spans[index].cfg, cfg))
          found = 1'b1;
        config_spans[index].stop = cycle;
      end
    if (!found)
      fail($sformatf("%s: the registers read back a configuration that the core never had", what));
    span.cfg   = cfg;
    span.start = cycle;
    span.stop  = FOREVER;
    config_spans.push_back(span);
    config_retiring = 1'b0;
    commit_pending  = 1'b0;
    ring_registers  = cfg;
    committed       = cfg;
  endfunction

  function automatic void write_refused();
    config_lost = 1'b1;
  endfunction

  function automatic void clear_lost();
    config_lost = 1'b0;
  endfunction

  // A commit was written: quads accepted from now on may see either copy. A
  // COMMIT written while one is pending is ignored.
  function automatic void commit_started();
    config_span_t span;
    if (commit_pending)
      return;
    commit_pending = 1'b1;
    committed  = ring_registers;
    span.cfg   = committed;
    span.start = cycle;
    span.stop  = FOREVER;
    config_spans.push_back(span);
    config_retiring = 1'b1;
  endfunction

  // The commit was seen complete: the older copy serves no later quad
  function automatic void commit_finished();
    for (int index = 0; index < config_spans.size() - 1; index++)
      if (config_spans[index].stop == FOREVER)
        config_spans[index].stop = cycle;
    config_retiring = 1'b0;
    commit_pending  = 1'b0;
  endfunction

  // A commit whose outcome stays unknown (racing a ring reset) leaves both copies open
  function automatic void commit_unresolved();
    config_retiring = 1'b0;
    commit_pending  = 1'b0;
  endfunction

  // Quads accepted from a cycle on must use the newest configuration
  longint strict_from  = FOREVER;
  int     strict_index = 0;

  function automatic void require_newest_from(longint from);
    strict_from  = from;
    strict_index = config_spans.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Page table
  // ---------------------------------------------------------------------------

  function automatic bit [3:0] tail_lod(bit [11:0] handle);
    return tail_lod_of.exists(handle) ? tail_lod_of[handle] : 4'd8;
  endfunction

  function automatic bit is_tail_key(bit [40:0] key);
    return key_level(key) == tail_lod(key_handle(key)) && key[15:0] == 16'h0;
  endfunction

  function automatic translation_t base_translation(bit [40:0] key);
    translation_t value;
    bit [11:0]    handle;
    bit [7:0]     x;
    bit [7:0]     y;
    bit [3:0]     level;
    bit [63:0]    hashed;
    handle = key_handle(key);
    x      = key_column(key);
    y      = key_row(key);
    level  = key_level(key);
    value.tile     = tile_of(key, 0);
    value.resident = 1'b1;
    if (is_tail_key(key)) begin
      value.resident = tail_resident_of.exists(handle) ? tail_resident_of[handle] : 1'b1;
    end else begin
      case (policy)
        POLICY_WORKLOAD:
          if ((int'(x) + int'(y)) % 32 == 31 && level < 2)
            value.resident = 1'b0;
        POLICY_SCATTER: begin
          hashed = mix({23'd0, key} ^ 64'h5555);
          if (scatter_modulus > 0 && int'(level) < scatter_levels && hashed[15:0] % scatter_modulus == 0)
            value.resident = 1'b0;
        end
        POLICY_LEVELS:
          if (resident_from_of.exists(handle) && int'(level) < resident_from_of[handle])
            value.resident = 1'b0;
      endcase
    end
    return value;
  endfunction

  function automatic translation_t translation(bit [40:0] key);
    if (page_spans.exists(key))
      return page_spans[key][page_spans[key].size() - 1].value;
    return base_translation(key);
  endfunction

  function automatic void open_history(bit [40:0] key);
    span_t span;
    if (page_spans.exists(key))
      return;
    span.value   = base_translation(key);
    span.start   = 0;
    span.stop    = FOREVER;
    span.message = -1;
    page_spans[key].push_back(span);
  endfunction

  // The MMU changes a key's translation and announces it with message number message
  function automatic void change_translation(bit [40:0] key, translation_t value, longint message);
    span_t span;
    int    last;
    open_history(key);
    last = page_spans[key].size() - 1;
    if (page_spans[key][last].message < 0)
      page_spans[key][last].message = message;
    if (page_spans[key][last].value.resident && page_spans[key][last].value != value)
      retired_tiles[message].push_back({key, page_spans[key][last].value.tile});
    span.value   = value;
    span.start   = cycle;
    span.stop    = FOREVER;
    span.message = -1;
    page_spans[key].push_back(span);
    retiring_keys[message].push_back(key);
  endfunction

  // The MMU changes its page table with no message, for a key that no quad in
  // the unit uses and the unit does not hold (after a core reset, or never looked up)
  function automatic void set_translation(bit [40:0] key, translation_t value);
    span_t span;
    open_history(key);
    for (int index = 0; index < page_spans[key].size(); index++)
      if (page_spans[key][index].stop == FOREVER)
        page_spans[key][index].stop = cycle;
    span.value   = value;
    span.start   = cycle;
    span.stop    = FOREVER;
    span.message = -1;
    page_spans[key].push_back(span);
  endfunction

  function automatic translation_t fresh_translation(bit [40:0] key, bit resident);
    translation_t value;
    generation++;
    value.tile     = tile_of(key, generation);
    value.resident = resident;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Region map
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] region_word(bit [7:0] address);
    int last;
    last = region_spans[address].size() - 1;
    if (last < 0)
      return 32'h0;
    return region_spans[address][last].word;
  endfunction

  // The reset sweep leaves every word of the map at zero
  function automatic void clear_regions();
    region_span_t span;
    for (int address = 0; address < REGION_WORDS; address++) begin
      for (int index = 0; index < region_spans[address].size(); index++)
        if (region_spans[address][index].stop == FOREVER)
          region_spans[address][index].stop = cycle;
      span.word    = 32'h0;
      span.start   = cycle;
      span.stop    = FOREVER;
      span.message = -1;
      region_spans[address].push_back(span);
    end
  endfunction

  function automatic void change_region(bit [7:0] address, bit [31:0] word, longint message);
    region_span_t span;
    int           last;
    last = region_spans[address].size() - 1;
    if (last >= 0 && region_spans[address][last].message < 0)
      region_spans[address][last].message = message;
    span.word    = word;
    span.start   = cycle;
    span.stop    = FOREVER;
    span.message = -1;
    region_spans[address].push_back(span);
    retiring_regions[message].push_back(address);
  endfunction

  // ---------------------------------------------------------------------------
  // Messages taken by the unit
  // ---------------------------------------------------------------------------

  function automatic void message_taken(longint message, bit [3:0] opcode);
    if (opcode == OPCODE_FILL)
      fills_since_reset++;
    if (retiring_keys.exists(message)) begin
      for (int i = 0; i < retiring_keys[message].size(); i++) begin
        bit [40:0] key;
        key = retiring_keys[message][i];
        for (int j = 0; j < page_spans[key].size(); j++)
          if (page_spans[key][j].message == message && page_spans[key][j].stop == FOREVER)
            page_spans[key][j].stop = cycle + TRANSLATION_SLACK;
      end
      retiring_keys.delete(message);
    end
    if (retiring_regions.exists(message)) begin
      for (int i = 0; i < retiring_regions[message].size(); i++) begin
        bit [7:0] address;
        address = retiring_regions[message][i];
        for (int j = 0; j < region_spans[address].size(); j++)
          if (region_spans[address][j].message == message && region_spans[address][j].stop == FOREVER)
            region_spans[address][j].stop = cycle + REGION_SLACK;
      end
      retiring_regions.delete(message);
    end
  endfunction

  // Messages lost in a core reset never retire what they replace, so the
  // older values stay acceptable.
  function automatic void messages_lost();
    retiring_keys.delete();
    retiring_regions.delete();
    retired_tiles.delete();
  endfunction

  // A completion covers the change of this message: the MMU may give the tiles it
  // took from their keys to other keys, so no later result may show them for those keys
  function automatic void change_completed(longint message);
    if (!retired_tiles.exists(message))
      return;
    foreach (retired_tiles[message][index])
      freed_at[retired_tiles[message][index]] = cycle;
    retired_tiles.delete(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Tail fault flag
  // ---------------------------------------------------------------------------

  // STATUS bit 4 returns the flag as a ring_clk edge sampled it. A change closer
  // than this to that edge may be read either way, as a synchronizer flop may
  // resolve it either way.
  localparam realtime SAMPLE_MARGIN = 0.3;
  localparam realtime NEVER         = 1.0e15;

  // Kinds in their order of precedence at one edge: a fault result at the clear
  // edge sets the flag again, and the core reset wins over a result at its edge
  typedef enum int { FLAG_CLEAR, FLAG_SET, FLAG_RESET } flag_kind_t;

  // A change of the flag at one of its possible edges. A clear takes the third
  // or fourth clk edge after its request, a core reset the second or third
  // after rst_n falls.
  typedef struct {
    flag_kind_t kind;
    realtime    from;
    realtime    at [2];
    int         choices;
    int         edges;
    bit         optional;
    bit         held;
  } flag_event_t;

  flag_event_t flag_events [$];
  bit [1:0]    flag_settled    = 2'b11;
  realtime     ring_period     = 10.0;
  realtime     handshake_start = -NEVER;
  realtime     held_send       = -NEVER;
  realtime     clear_guard     = -NEVER;
  longint      fault_results   = 0;
  realtime     last_fault_at   = -1.0;
  longint      clears_written  = 0;
  longint      fault_reads [3];

  function automatic void add_flag_event(flag_kind_t kind, realtime from, int choices, bit held);
    flag_event_t change;
    change.kind     = kind;
    change.from     = from;
    change.at[0]    = (kind == FLAG_CLEAR) ? NEVER : from;
    change.at[1]    = NEVER;
    change.choices  = choices;
    change.edges    = 0;
    change.optional = 1'b0;
    change.held     = held;
    flag_events.push_back(change);
  endfunction

  function automatic void flag_fault_result(realtime at_edge);
    fault_results++;
    last_fault_at = at_edge;
    add_flag_event(FLAG_SET, at_edge, 1, 1'b0);
  endfunction

  // The core enters reset at the edge given, the second after rst_n fell
  function automatic void flag_core_reset(realtime at_edge);
    add_flag_event(FLAG_RESET, at_edge, 2, 1'b0);
  endfunction

  // Each clk edge places the clears and resets that wait for it
  function automatic void flag_clk_edge(realtime at_edge);
    foreach (flag_events[index]) begin
      if (at_edge <= flag_events[index].from + 0.001)
        continue;
      if (flag_events[index].kind == FLAG_CLEAR && flag_events[index].edges < 4) begin
        flag_events[index].edges++;
        if (flag_events[index].edges == 3)
          flag_events[index].at[0] = at_edge;
        if (flag_events[index].edges == 4)
          flag_events[index].at[1] = at_edge;
      end
      if (flag_events[index].kind == FLAG_RESET && flag_events[index].edges < 1) begin
        flag_events[index].edges++;
        flag_events[index].at[1] = at_edge;
      end
    end
  endfunction

  // A write of 1 to CONTROL bit 3 taken at a ring_clk edge. The request rises
  // there unless a handshake is in flight, which holds one clear for the edge
  // six after the handshake's own.
  function automatic void clear_fault_written(realtime at_edge);
    clears_written++;
    if (at_edge < clear_guard)
      fail("bench error: CLEAR_FAULT written before an acknowledge from before the ring reset is known to have fallen");
    if (held_send > at_edge - ring_period / 2.0)
      return;
    if (at_edge < handshake_start + 5.5 * ring_period) begin
      held_send       = handshake_start + 6.0 * ring_period;
      handshake_start = held_send;
      add_flag_event(FLAG_CLEAR, held_send, 2, 1'b1);
    end else begin
      handshake_start = at_edge;
      add_flag_event(FLAG_CLEAR, at_edge, 2, 1'b0);
    end
  endfunction

  // ring_rst_n was low at this ring_clk edge and the node is in reset from the
  // next. A request that has risen is served, and a held clear not yet sent is
  // dropped; one due at this very edge may go either way.
  function automatic void flag_ring_reset(realtime at_edge);
    for (int index = flag_events.size() - 1; index >= 0; index--) begin
      if (flag_events[index].kind != FLAG_CLEAR || !flag_events[index].held)
        continue;
      if (flag_events[index].from > at_edge + ring_period / 2.0)
        flag_events.delete(index);
      else if (flag_events[index].from > at_edge - ring_period / 2.0)
        flag_events[index].optional = 1'b1;
    end
    handshake_start = -NEVER;
    held_send       = -NEVER;
    clear_guard     = at_edge + 4.0 * ring_period;
  endfunction

  function automatic realtime event_time(flag_event_t change, int choice);
    return change.at[choice];
  endfunction

  function automatic realtime latest_time(flag_event_t change);
    return change.at[change.choices - 1];
  endfunction

  // Options of an event: each of its edges, and none if it may not happen
  function automatic int options(flag_event_t change);
    return change.choices + (change.optional ? 1 : 0);
  endfunction

  // Values the flag can take between two times over every placement of the
  // events with a choice; before is the settled set of values at the start
  function automatic bit [1:0] flag_range(flag_event_t changes [$], bit [1:0] start_values, realtime low, realtime high);
    int       open [$];
    int       pick [$];
    int       combinations;
    bit [1:0] result;
    foreach (changes[index])
      if (options(changes[index]) > 1)
        open.push_back(index);
    if (open.size() > 14) begin
      fail($sformatf("bench error: %0d tail fault flag events with a choice at once", open.size()));
      return 2'b11;
    end
    combinations = 1;
    foreach (open[index])
      combinations *= options(changes[open[index]]);
    result = 2'b00;
    for (int combination = 0; combination < combinations; combination++) begin
      int      rest;
      int      choice [$];
      realtime last_time;
      int      last_kind;
      bit      found;
      bit [1:0] seen;
      rest = combination;
      choice.delete();
      foreach (changes[index])
        choice.push_back(0);
      foreach (open[index]) begin
        choice[open[index]] = rest % options(changes[open[index]]);
        rest = rest / options(changes[open[index]]);
      end
      found = 1'b0;
      last_time = -NEVER;
      last_kind = 0;
      seen = 2'b00;
      foreach (changes[index]) begin
        realtime time_of;
        if (choice[index] >= changes[index].choices)
          continue;
        time_of = event_time(changes[index], choice[index]);
        if (time_of <= low) begin
          if (!found || time_of > last_time || (time_of == last_time && int'(changes[index].kind) > last_kind)) begin
            found     = 1'b1;
            last_time = time_of;
            last_kind = int'(changes[index].kind);
          end
        end else if (time_of <= high) begin
          seen[(changes[index].kind == FLAG_SET) ? 1 : 0] = 1'b1;
        end
      end
      if (found)
        seen[(flag_kind_t'(last_kind) == FLAG_SET) ? 1 : 0] = 1'b1;
      else
        seen |= start_values;
      result |= seen;
    end
    return result;
  endfunction

  // Fold the events that lie wholly before every later one into the settled set
  function automatic void flag_settle(realtime horizon);
    realtime        limit;
    flag_event_t    old [$];
    flag_event_t    kept [$];
    limit = horizon;
    foreach (flag_events[index])
      if (latest_time(flag_events[index]) >= limit && flag_events[index].from < limit)
        limit = flag_events[index].from;
    foreach (flag_events[index])
      if (latest_time(flag_events[index]) < limit)
        old.push_back(flag_events[index]);
      else
        kept.push_back(flag_events[index]);
    if (old.size() == 0)
      return;
    flag_settled = flag_range(old, flag_settled, limit, limit);
    flag_events  = kept;
  endfunction

  // Values a STATUS read may return in bit 4, from the ring_clk edge that
  // sampled the flag, two before the edge that took the data byte
  function automatic bit [1:0] fault_bit_values(realtime sample);
    flag_settle(sample - 100.0);
    return flag_range(flag_events, flag_settled, sample - SAMPLE_MARGIN, sample + SAMPLE_MARGIN);
  endfunction

  function automatic bit [1:0] check_fault_bit(bit value, realtime data_edge);
    bit [1:0] allowed;
    allowed = fault_bit_values(data_edge - 2.0 * ring_period);
    if (allowed == 2'b11)
      fault_reads[2]++;
    else
      fault_reads[value]++;
    if (!allowed[value])
      fail($sformatf("STATUS bit 4 reads %0d at the ring_clk edge at %0.3f ns, where the tail fault flag is %0d",
                     value, data_edge, !value));
    return allowed;
  endfunction

  // ---------------------------------------------------------------------------
  // Snapshot pending bit
  // ---------------------------------------------------------------------------

  // With clk at its functional period, STATUS bit 1 clears at the third
  // ring_clk edge after the edge that takes a SNAPSHOT, or at the fifth when
  // the snapshot before it cleared within the two edges before that edge, and
  // a core reset delays neither. The fifth edge is held as the latest, because
  // a snapshot whose predecessor cleared two edges before it clears earlier.
  localparam realtime FUNCTIONAL_CLK = 1.25;

  // A snapshot as the node should take it, with its earliest and latest clear
  // edges. An open one has no known clear edge: a ring reset met it in flight,
  // clk ran slower, or the write fell where the one before may have cleared.
  // A read that finds bit 1 clear closes it.
  typedef struct {
    realtime taken;
    realtime clear_first;
    realtime clear_last;
    bit      open;
  } snapshot_t;

  snapshot_t snapshots [$];
  realtime   last_clk_edge      = -NEVER;
  realtime   clk_spacing        = 0.0;
  longint    snapshots_taken    = 0;
  longint    snapshots_ignored  = 0;
  longint    snapshot_reads [3];
  longint    snapshot_misses    = 0;
  string     snapshot_context   = "";

  function automatic void snapshot_clk_edge(realtime at_edge);
    clk_spacing   = at_edge - last_clk_edge;
    last_clk_edge = at_edge;
  endfunction

  // Whole ring_clk periods from one edge to a later one, at most 100
  function automatic int ring_edges(realtime from, realtime to);
    if (to - from > 100.0 * ring_period)
      return 100;
    return $rtoi((to - from) / ring_period + 0.5);
  endfunction

  // The last snapshot taken before an edge, or -1
  function automatic int snapshot_before(realtime at_edge);
    for (int index = snapshots.size() - 1; index >= 0; index--)
      if (snapshots[index].taken < at_edge - ring_period / 2.0)
        return index;
    return -1;
  endfunction

  function automatic void add_snapshot(realtime taken, int first, int last, bit open);
    snapshot_t entry;
    entry.taken       = taken;
    entry.clear_first = open ? NEVER : taken + first * ring_period;
    entry.clear_last  = open ? NEVER : taken + last * ring_period;
    entry.open        = open;
    snapshots.push_back(entry);
  endfunction

  // A write of 1 to CONTROL bit 1 taken at a ring_clk edge
  function automatic void snapshot_written(realtime at_edge);
    int last;
    last = snapshot_before(at_edge);
    if (last >= 0 && !snapshots[last].open && at_edge < snapshots[last].clear_first - ring_period / 2.0) begin
      snapshots_ignored++;
      return;
    end
    if (clk_spacing > FUNCTIONAL_CLK + 0.001 ||
        (last >= 0 && (snapshots[last].open || at_edge < snapshots[last].clear_last + ring_period / 2.0))) begin
      add_snapshot(at_edge, 0, 0, 1'b1);
      return;
    end
    if (last >= 0 && ring_edges(snapshots[last].clear_last, at_edge) <= 2)
      add_snapshot(at_edge, 3, 5, 1'b0);
    else
      add_snapshot(at_edge, 3, 3, 1'b0);
    snapshots_taken++;
  endfunction

  // ring_rst_n was low at this edge. The bit clears, and a snapshot in flight
  // or just finished leaves the next one open.
  function automatic void snapshot_ring_reset(realtime at_edge);
    int last;
    last = snapshot_before(at_edge + ring_period);
    if (last >= 0 && (snapshots[last].open || at_edge < snapshots[last].clear_last + 2.5 * ring_period))
      add_snapshot(at_edge, 0, 0, 1'b1);
  endfunction

  // A STATUS read returns bit 1 as it stood before the edge that took its data
  // byte: set up to the earliest clear edge and clear after the latest
  function automatic void check_snapshot_bit(bit value, realtime data_edge);
    int last;
    bit expected;
    last = snapshot_before(data_edge);
    if (last >= 0 && snapshots[last].open) begin
      snapshot_reads[2]++;
      if (!value) begin
        snapshots[last].open        = 1'b0;
        snapshots[last].clear_first = data_edge - ring_period;
        snapshots[last].clear_last  = data_edge - ring_period;
      end
      return;
    end
    if (last < 0) begin
      expected = 1'b0;
    end else if (data_edge < snapshots[last].clear_first + ring_period / 2.0) begin
      expected = 1'b1;
      if (clk_spacing > FUNCTIONAL_CLK + 0.001) begin
        snapshot_reads[2]++;
        return;
      end
    end else if (data_edge > snapshots[last].clear_last + ring_period / 2.0) begin
      expected = 1'b0;
    end else begin
      snapshot_reads[2]++;
      return;
    end
    snapshot_reads[expected]++;
    if (value == expected)
      return;
    snapshot_misses++;
    if (last < 0)
      fail($sformatf("STATUS bit 1 reads 1 at the ring_clk edge at %0.3f ns, and no SNAPSHOT was taken%s",
                     data_edge, snapshot_context));
    else
      fail($sformatf("STATUS bit 1 reads %0d at ring_clk edge %0d after the SNAPSHOT taken at %0.3f ns, which clears it at edge %0d%s%s",
                     value, ring_edges(snapshots[last].taken, data_edge), snapshots[last].taken,
                     ring_edges(snapshots[last].taken, snapshots[last].clear_first),
                     (snapshots[last].clear_last > snapshots[last].clear_first)
                       ? $sformatf(" to %0d", ring_edges(snapshots[last].taken, snapshots[last].clear_last)) : "",
                     snapshot_context));
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function automatic void note_accept(bit [255:0] bits);
    quad_record_t record;
    record.quad     = unpack_quad(bits);
    record.accepted = cycle;
    record.id       = next_id++;
    expected.push_back(record);
    if (verbose)
      note($sformatf("accept quad %0d handle %03h format %0d tail %0d: %011h %011h %011h %011h", record.id,
                     record.quad.handle, record.quad.format, record.quad.tail_lod, bits[44:0], bits[89:45],
                     bits[134:90], bits[179:135]));
    accepted_total++;
    quads_since_reset++;
    if (first_accept < 0)
      first_accept = cycle;
    last_accept = cycle;
  endfunction

  // The unit enters reset at the second edge after rst_n falls: quads still in
  // it are dropped, and the sweep will clear the cache and the region map
  function automatic void core_reset();
    core_loaded = 1'b0;
    dropped_by_reset += expected.size();
    expected.delete();
    quads_since_reset    = 0;
    fills_since_reset    = 0;
    reissues_since_reset = 0;
    messages_lost();
    clear_regions();
  endfunction

  // A quad taken at the first or second edge after rst_n falls is lost
  function automatic void note_dropped();
    dropped_in_window++;
    dropped_by_reset++;
    accepted_total++;
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  // Translations the key held at some time between accept and result
  function automatic void candidates(bit [40:0] key, longint from, longint to,
                                     ref translation_t values [$]);
    values.delete();
    if (!page_spans.exists(key)) begin
      values.push_back(base_translation(key));
      return;
    end
    for (int i = 0; i < page_spans[key].size(); i++)
      if (page_spans[key][i].start <= to && page_spans[key][i].stop >= from)
        values.push_back(page_spans[key][i].value);
  endfunction

  function automatic bit has_resident(translation_t values [$], bit [27:0] tile);
    foreach (values[i])
      if (values[i].resident && values[i].tile == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit has_nonresident(translation_t values [$]);
    foreach (values[i])
      if (!values[i].resident)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string lane_text(lane_result_t lane);
    return $sformatf("tile %07h lod %02h status %0d reissues %0d", lane.tile, lane.lod, lane.status, lane.reissues);
  endfunction

  // Does one lane's result follow from a clamped LOD, a configuration and the page table?
  function automatic bit lane_follows(quad_record_t record, config_t cfg, int lane, bit [7:0] clamped,
                                      lane_result_t result, bit count, ref string why);
    tap_t         tap;
    key_t         key;
    bit [7:0]     lod;
    bit [4:0]     level;
    translation_t values [$];
    tap = record.quad.tap[lane];
    if (result.reissues > cfg.reissue_limit) begin
      why = "more reissues than the limit";
      return 1'b0;
    end
    for (int step = 0; step <= int'(result.reissues); step++) begin
      level = {1'b0, clamped[7:4]} + 5'(step);
      if (level > 15) begin
        why = "reissued beyond level 15";
        return 1'b0;
      end
      lod = (step == 0) ? clamped : {level[3:0], 4'h0};
      key = tile_key(record.quad.handle, record.quad.tail_lod, cfg.shape[record.quad.format],
                     tap.u, tap.v, tap.layer, lod);
      candidates(key.key, record.accepted, cycle, values);
      if (step < int'(result.reissues)) begin
        if (key.tail) begin
          why = "reissued from the tail";
          return 1'b0;
        end
        if (!has_nonresident(values)) begin
          why = $sformatf("reissued from resident key %011h", key.key);
          return 1'b0;
        end
      end else begin
        if (result.lod != lod) begin
          why = $sformatf("lod %02h, expected %02h", result.lod, lod);
          return 1'b0;
        end
        if (key.tail) begin
          if (!(result.status == STATUS_TAIL && has_resident(values, result.tile)) &&
              !(result.status == STATUS_FAULT && result.tile == 0 && has_nonresident(values))) begin
            why = $sformatf("tail key %011h gives %0d candidates, first %0d/%07h",
                            key.key, values.size(), values[0].resident, values[0].tile);
            return 1'b0;
          end
        end else begin
          bit [2:0] found;
          found = (result.reissues == 0) ? STATUS_RESIDENT : STATUS_COARSER;
          if (!(result.status == found && has_resident(values, result.tile)) &&
              !(result.status == STATUS_NONRESIDENT && result.reissues == cfg.reissue_limit &&
                result.tile == 0 && has_nonresident(values))) begin
            why = $sformatf("key %011h gives %0d candidates, first %0d/%07h",
                            key.key, values.size(), values[0].resident, values[0].tile);
            return 1'b0;
          end
        end
        if (count) begin
          translation_t latest;
          if (result.status inside {STATUS_RESIDENT, STATUS_COARSER, STATUS_TAIL} &&
              freed_at.exists({key.key, result.tile}))
            fail($sformatf("quad %0d lane %0d shows tile %07h of key %011h, which a completion at cycle %0d let the MMU reuse",
                           record.id, lane, result.tile, key.key, freed_at[{key.key, result.tile}]));
          latest = translation(key.key);
          if (values.size() > 1) begin
            race_lanes++;
            if ((result.status == STATUS_NONRESIDENT || result.status == STATUS_FAULT) ? !latest.resident
                : (latest.resident && latest.tile == result.tile))
              race_newer++;
            else
              race_older++;
          end
          value_uses[{key.key, result.status == STATUS_NONRESIDENT || result.status == STATUS_FAULT
                      ? 29'h0 : {1'b1, result.tile}}]++;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit lane_matches(quad_record_t record, config_t cfg, int lane, lane_result_t result,
                                      bit count, ref string why);
    bit [7:0]  address;
    bit [7:0]  clamped;
    address = region_address(record.quad.handle, record.quad.tap[lane]);
    if (region_spans[address].size() == 0) begin
      why = $sformatf("bench error: region word %02h has no history", address);
      return 1'b0;
    end
    for (int i = 0; i < region_spans[address].size(); i++) begin
      if (region_spans[address][i].start <= record.accepted && region_spans[address][i].stop >= record.accepted) begin
        clamped = clamp_lod(record.quad.handle, record.quad.tap[lane], region_spans[address][i].word);
        if (lane_follows(record, cfg, lane, clamped, result, count, why))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_result(bit [191:0] bits);
    quad_record_t record;
    lane_result_t lanes [LANES];
    string        why;
    string        first_why;
    int           matched [$];
    bit           ok;
    returned_total++;
    last_result = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("result %h with no quad outstanding", bits));
      return;
    end
    record = expected.pop_front();
    last_latency = cycle - record.accepted;
    last_result_accepted = record.accepted;
    if (verbose)
      note($sformatf("result quad %0d: %h", record.id, bits));
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = result_lane(bits, lane);
      if (result_zero(bits, lane) != 0)
        fail($sformatf("quad %0d lane %0d: bits 47:42 not zero", record.id, lane));
    end
    first_why = "";
    for (int index = config_spans.size() - 1; index >= 0; index--) begin
      if (config_spans[index].start <= record.accepted && config_spans[index].stop >= record.accepted) begin
        ok = 1'b1;
        for (int lane = 0; lane < LANES && ok; lane++) begin
          why = "";
          if (!lane_matches(record, config_spans[index].cfg, lane, lanes[lane], 1'b0, why)) begin
            ok = 1'b0;
            if (first_why == "")
              first_why = $sformatf("lane %0d %s: %s", lane, lane_text(lanes[lane]), why);
          end
        end
        if (ok)
          matched.push_back(index);
      end
    end
    if (matched.size() == 0) begin
      fail($sformatf("quad %0d accepted at %0d (handle %03h format %0d tail %0d, tap0 u %0d v %0d layer %0d lod %02h): %s",
                     record.id, record.accepted, record.quad.handle, record.quad.format, record.quad.tail_lod,
                     record.quad.tap[0].u, record.quad.tap[0].v, record.quad.tap[0].layer, record.quad.tap[0].lod,
                     first_why));
      return;
    end
    if (matched.size() > 1)
      config_either++;
    if (matched[0] < last_config)
      fail($sformatf("quad %0d used a configuration older than one an earlier quad used", record.id));
    if (matched.size() == 1 && matched[0] > last_config)
      last_config = matched[0];
    if (record.accepted >= strict_from && matched[0] < strict_index)
      fail($sformatf("quad %0d accepted at %0d, after the commit reached the core, used the older configuration",
                     record.id, record.accepted));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(lane_matches(record, config_spans[matched[0]].cfg, lane, lanes[lane], 1'b1, why));
      status_count[lanes[lane].status]++;
      reissues_since_reset += lanes[lane].reissues;
    end
  endfunction

  // Uses of one translation of a key since the counts were last cleared
  function automatic int uses(bit [40:0] key, translation_t value);
    bit [69:0] index;
    index = {key, value.resident ? {1'b1, value.tile} : 29'h0};
    return value_uses.exists(index) ? value_uses[index] : 0;
  endfunction

  function automatic void report();
    $display("results %0d of %0d accepted, %0d dropped by core resets (%0d taken at the first two reset edges)",
             returned_total, accepted_total, dropped_by_reset, dropped_in_window);
    $display("lanes by status: resident %0d coarser %0d tail %0d nonresident %0d fault %0d",
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4]);
    $display("lanes that met a changing translation: %0d (newer %0d, older %0d); quads accepted during a commit: %0d",
             race_lanes, race_newer, race_older, config_either);
    $display("tail fault flag: %0d fault results, %0d CLEAR_FAULT writes, STATUS bit 4 held to 0 in %0d reads, to 1 in %0d, open in %0d",
             fault_results, clears_written, fault_reads[0], fault_reads[1], fault_reads[2]);
    $display("snapshots: %0d taken, %0d ignored, STATUS bit 1 held to 0 in %0d reads, to 1 in %0d, open in %0d",
             snapshots_taken, snapshots_ignored, snapshot_reads[0], snapshot_reads[1], snapshot_reads[2]);
  endfunction

endpackage
