// =============================================================================
// tru_tb.sv  Self-checking top-level testbench of the residency unit
// =============================================================================

`timescale 1ns/1ps

module tru_tb;

  import tru_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  clk_period  = 1.25;
  // Not a multiple of the core period, so the ring clock walks across it
  real  ring_period = 10.03;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  // Both resets fall just after time zero, before the first clock edge. The
  // falling edge asserts the reset synchronizers, which otherwise keep their
  // random start state until the first edge of their clock.
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    #0.01;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    tru_tb_model::ring_period = ring_period;
    #3.71;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  always @(negedge clk)
    tru_tb_model::cycle++;

  // The unit enters reset at the second clk edge after rst_n falls, also for a
  // pulse of one edge, so the model drops what is left in it once the results
  // and requests of that edge are in
  bit [2:0] reset_history = 3'b111;
  bit       reset_due     = 1'b0;

  realtime  core_entered_at = 0.0;

  always @(posedge clk) begin
    reset_history = sample_reset(reset_history, rst_n);
    reset_due     = !reset_history[1] && reset_history[2];
    if (reset_due) begin
      core_entered_at = $realtime;
      tru_tb_model::flag_core_reset($realtime);
    end
    tru_tb_model::flag_clk_edge($realtime);
    tru_tb_model::snapshot_clk_edge($realtime);
  end

  always @(negedge clk) begin
    if (reset_due) begin
      tru_tb_model::core_reset();
      reset_due = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design and neighbours
  // ---------------------------------------------------------------------------

  logic         req_valid;
  logic [255:0] req_quad;
  logic         req_ready;
  logic         res_valid;
  logic [191:0] res_quad;
  logic         res_ready;
  logic         miss_valid;
  logic [63:0]  miss_data;
  logic         miss_credit;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         fill_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  tru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_quad       (req_quad),
    .req_ready      (req_ready),
    .res_valid      (res_valid),
    .res_quad       (res_quad),
    .res_ready      (res_ready),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .miss_credit    (miss_credit),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tru_tb_source source (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_ready (req_ready),
    .req_valid (req_valid),
    .req_quad  (req_quad)
  );

  tru_tb_sink sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_quad  (res_quad),
    .res_ready (res_ready)
  );

  tru_tb_mmu mmu (
    .clk         (clk),
    .rst_n       (rst_n),
    .miss_valid  (miss_valid),
    .miss_data   (miss_data),
    .miss_credit (miss_credit),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_credit (fill_credit)
  );

  // req_ready rises only once the core has loaded its configuration after rst_n
  always @(posedge clk)
    if (rst_n && req_ready === 1'b1)
      tru_tb_model::core_loaded = 1'b1;

  logic ring_release;

  tru_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .release_reset  (ring_release)
  );

  // The ring controller releases ring_rst_n at a chosen byte of a stream
  always @(posedge ring_release)
    ring_rst_n = 1'b1;

  tru_tb_monitor monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_ready      (req_ready),
    .res_valid      (res_valid),
    .res_quad       (res_quad),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .fill_credit    (fill_credit),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  localparam longint STALL_LIMIT      = 6000;
  localparam longint IDLE_LIMIT       = 100000;
  localparam int     COMPLETION_LIMIT = 500;

  longint cycle_limit    = 400000;
  longint last_progress  = 0;
  longint idle_wait_from = -1;

  always @(posedge clk) begin
    if ((req_valid && req_ready) || (res_valid && res_ready) || tru_tb_model::outstanding() == 0 ||
        tru_tb_model::cycle < sink.hold_until || !rst_n)
      last_progress = tru_tb_model::cycle;
    if (tru_tb_model::cycle - last_progress > STALL_LIMIT) begin
      tru_tb_model::fail($sformatf("watchdog: no progress for %0d cycles with %0d quads in the unit",
                                   STALL_LIMIT, tru_tb_model::outstanding()));
      finish_run();
    end
    if (tru_tb_model::cycle > cycle_limit) begin
      tru_tb_model::fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if (idle_wait_from >= 0 && tru_tb_model::cycle - idle_wait_from > IDLE_LIMIT) begin
      tru_tb_model::fail($sformatf("watchdog: the unit and the MMU model did not go idle within %0d cycles",
                                   IDLE_LIMIT));
      finish_run();
    end
    if (tru_tb_model::abort)
      finish_run();
  end

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  function automatic void finish_run();
    if (tru_tb_model::finished)
      return;
    tru_tb_model::finished = 1'b1;
    if (tru_tb_model::outstanding() != 0)
      tru_tb_model::fail($sformatf("%0d quads never returned", tru_tb_model::outstanding()));
    tru_tb_model::report();
    $display("MMU: %0d misses, %0d messages sent, %0d taken, %0d lost in resets, %0d completions",
             mmu.misses_seen, mmu.messages_sent, mmu.messages_taken, mmu.lost_messages, mmu.completions_seen);
    if (tru_tb_model::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", tru_tb_model::test_name, tru_tb_model::errors);
    $finish;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!(req_ready === 1'b1 && rst_n)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        tru_tb_model::fail($sformatf("req_ready did not rise within %0d cycles of reset", limit));
        finish_run();
      end
    end
  endtask

  function automatic bit unit_idle();
    return tru_tb_model::outstanding() == 0 && source.pending() == 0 && mmu.idle();
  endfunction

  // The watchdog ends a wait that lasts longer than IDLE_LIMIT cycles
  task automatic wait_idle();
    idle_wait_from = tru_tb_model::cycle;
    do
      @(posedge clk);
    while (!unit_idle());
    idle_wait_from = -1;
  endtask

  // Every translation change the MMU sent since rst_n is covered by a completion
  // once the quads before it have left
  task automatic wait_changes_complete(string what);
    int waited;
    waited = 0;
    while (!mmu.changes_complete() && waited < COMPLETION_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!mmu.changes_complete())
      tru_tb_model::fail($sformatf("%s: %0d of %0d translation changes completed %0d cycles after the unit went idle",
                                   what, mmu.changes_completed, mmu.changes_sent, COMPLETION_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both pins from power-up; outputs are judged once reset has acted
  longint core_release = 0;

  task automatic power_on_reset(bit core_first);
    repeat (3) @(posedge clk);
    monitor.judging = 1'b1;
    source.judging  = 1'b1;
    sink.judging    = 1'b1;
    mmu.judging     = 1'b1;
    if ($test$plusargs("random_macros")) begin
      tru_tb_model::scramble_request = 1'b1;
      @(posedge clk);
      if (tru_tb_model::macros_scrambled != 20)
        tru_tb_model::fail($sformatf("+random_macros: %0d of 20 bank and region macros scrambled; only the testbench's own run script builds the scrambler",
                                     tru_tb_model::macros_scrambled));
    end
    repeat (4) @(posedge ring_clk);
    monitor.ring_judging = 1'b1;
    ring.judging         = 1'b1;
    tru_tb_model::reset_registers();
    if (core_first) begin
      #(clk_period * 0.41);
      rst_n = 1'b1;
      tru_tb_model::core_reset_config();
      repeat (20) @(posedge clk);
      #(ring_period * 0.37);
      ring_rst_n = 1'b1;
      // the load waits for the ring, so the ready limit counts from its release
      core_release = tru_tb_model::cycle;
    end else begin
      #(ring_period * 0.37);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      #(clk_period * 0.41);
      rst_n = 1'b1;
      core_release = tru_tb_model::cycle;
      tru_tb_model::core_reset_config();
    end
  endtask

  // Resets are asserted this long before a clock edge, in the same cycle as the
  // traffic they cut
  localparam realtime RESET_LEAD = 0.3ns;

  task automatic before_edge();
    @(posedge clk);
    #(clk_period - RESET_LEAD);
  endtask

  task automatic before_ring_edge();
    @(posedge ring_clk);
    #(ring_period - RESET_LEAD);
  endtask

  // rst_n alone, asserted now, held for length edges and released between edges.
  // The pin must stay low for at least three edges.
  task automatic hold_core_reset(int length);
    if (length < 3)
      tru_tb_model::fail($sformatf("bench error: rst_n held for %0d edges", length));
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
  endtask

  task automatic release_core_reset();
    #(clk_period * 0.37);
    rst_n = 1'b1;
    core_release = tru_tb_model::cycle;
    tru_tb_model::core_reset_config();
  endtask

  task automatic core_reset(int length);
    before_edge();
    hold_core_reset(length);
    release_core_reset();
  endtask

  // req_ready rises within 300 cycles of the core leaving reset, two edges after release
  task automatic wait_ready_after_reset();
    wait_ready(4000);
    if (tru_tb_model::cycle - core_release > 302)
      tru_tb_model::fail($sformatf("req_ready rose %0d cycles after rst_n was released, the limit is 302",
                                   tru_tb_model::cycle - core_release));
    $display("req_ready rose %0d cycles after rst_n was released", tru_tb_model::cycle - core_release);
  endtask

  // ---------------------------------------------------------------------------
  // Ring access, served in order by the ring controller
  // ---------------------------------------------------------------------------

  task automatic ring_run(ring_kind_t kind, bit [7:0] header, bit [7:0] command, bit [7:0] data, bit check,
                          string what);
    int id;
    id = ring.post(kind, header, command, data, check, what);
    while (ring.completed < id)
      @(negedge clk);
  endtask

  task automatic ring_write(bit [6:0] address, bit [7:0] value);
    ring_run(RING_WRITE, 8'h00, {1'b1, address}, value, 1'b0, "");
  endtask

  task automatic ring_read(bit [6:0] address, output bit [7:0] value);
    ring_run(RING_READ, 8'h00, {1'b0, address}, 8'h00, 1'b0, "");
    value = ring.last_value;
  endtask

  task automatic read_expect(bit [6:0] address, bit [7:0] expected, string what);
    ring_run(RING_READ, 8'h00, {1'b0, address}, expected, 1'b1, what);
  endtask

  task automatic write_shape(int format, bit [7:0] value);
    ring_write(REG_SHAPE + 7'(format), value);
    tru_tb_model::ring_registers.shape[format] = value;
  endtask

  task automatic write_limit(bit [7:0] value);
    ring_write(REG_REISSUE_LIMIT, value);
    tru_tb_model::ring_registers.reissue_limit = value[2:0];
  endtask

  task automatic wait_status_clear(int bit_index, string what);
    ring_run(RING_WAIT_STATUS, 8'h00, 8'h00, 8'(bit_index), 1'b0, what);
  endtask

  task automatic commit_config();
    ring_run(RING_COMMIT, 8'h00, 8'h00, 8'h00, 1'b0, "commit");
  endtask

  // COMMIT and CLEAR in one write, after software has found STATUS bit 3 set
  task automatic commit_and_clear();
    tru_tb_model::clear_lost();
    ring_run(RING_COMMIT, 8'h00, 8'h00, CONTROL_CLEAR, 1'b0, "commit with clear");
  endtask

  // Every SHAPE and REISSUE_LIMIT as the ring reads them
  task automatic read_config(output config_t cfg);
    bit [7:0] value;
    for (int format = 0; format < FORMATS; format++) begin
      ring_read(REG_SHAPE + 7'(format), value);
      cfg.shape[format] = value;
    end
    ring_read(REG_REISSUE_LIMIT, value);
    cfg.reissue_limit = value[2:0];
  endtask

  // After a ring reset the read-back has landed before the first frame, STATUS
  // shows whether configuration was lost, and the registers give the copy that
  // the core works from
  task automatic settle_after_ring_reset(string what);
    config_t cfg;
    read_expect(REG_STATUS, 8'(tru_tb_model::config_lost) << STATUS_BIT_LOST, what);
    read_config(cfg);
    tru_tb_model::settle_config(cfg, what);
  endtask

  task automatic snapshot(output bit [31:0] counts [8]);
    ring_run(RING_SNAPSHOT, 8'h00, 8'h00, 8'h00, 1'b0, "snapshot");
    counts = ring.counts;
  endtask

  // Counters 0, 4 and 7 follow from the traffic once the unit is empty
  task automatic check_exact_counters(bit [31:0] counts [8], string what);
    if (counts[COUNT_QUADS] != 32'(tru_tb_model::quads_since_reset))
      tru_tb_model::fail($sformatf("%s: quad counter %0d, %0d quads accepted since rst_n", what,
                                   counts[COUNT_QUADS], tru_tb_model::quads_since_reset));
    if (counts[COUNT_REISSUES] != 32'(tru_tb_model::reissues_since_reset))
      tru_tb_model::fail($sformatf("%s: reissue counter %0d, results carry %0d reissues since rst_n", what,
                                   counts[COUNT_REISSUES], tru_tb_model::reissues_since_reset));
    if (counts[COUNT_FILLS] != 32'(tru_tb_model::fills_since_reset))
      tru_tb_model::fail($sformatf("%s: fill counter %0d, %0d fills taken since rst_n", what,
                                   counts[COUNT_FILLS], tru_tb_model::fills_since_reset));
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------

  // Region words: 0 all zero, 1 minimum LODs up to 3, 2 up to 4
  task automatic program_regions(int kind);
    bit [31:0] word;
    bit [3:0]  minimum;
    for (int address = 0; address < REGION_WORDS; address++) begin
      word = '0;
      if (kind != 0) begin
        for (int entry = 0; entry < 8; entry++) begin
          minimum = ($urandom_range(99) < 50) ? 4'd0 : 4'($urandom_range(1, kind == 1 ? 3 : 4));
          word[4*entry +: 4] = minimum;
        end
      end
      mmu.region_write(8'(address), word);
    end
  endtask

  task automatic invalidate_everything();
    bit [40:0]    keys [$];
    translation_t values [$];
    mmu.invalidate_all(keys, values);
  endtask

  task automatic bring_up(int region_kind, bit core_first = 1'b0);
    power_on_reset(core_first);
    wait_ready_after_reset();
    program_regions(region_kind);
    wait_idle();
    cycles(20);
  endtask

  // ---------------------------------------------------------------------------
  // Quads
  // ---------------------------------------------------------------------------

  function automatic bit [13:0] inside_tile(int tile, int level, int size_log2);
    int origin;
    int span;
    origin = (tile << size_log2) << level;
    span   = 1 << (size_log2 + level);
    return 14'(origin + $urandom_range(0, span - 2));
  endfunction

  function automatic bit [13:0] tile_corner(int tile, int level, int size_log2);
    return 14'((((tile + 1) << size_log2) << level) - 1);
  endfunction

  function automatic int tiles_across(int level, int size_log2);
    return 16384 >> (size_log2 + level);
  endfunction

  function automatic bit [7:0] random_lod(int level);
    return {4'(level), 4'($urandom)};
  endfunction

  function automatic quad_t footprint(bit [11:0] handle, bit [8:0] layer, bit [3:0] format,
                                      bit [13:0] u, bit [13:0] v, bit [7:0] lod);
    quad_t quad;
    quad.handle   = handle;
    quad.format   = format;
    quad.tail_lod = tru_tb_model::tail_lod(handle);
    for (int lane = 0; lane < LANES; lane++) begin
      quad.tap[lane].u     = u + 14'(lane % 2);
      quad.tap[lane].v     = v + 14'(lane / 2);
      quad.tap[lane].layer = layer;
      quad.tap[lane].lod   = lod;
    end
    return quad;
  endfunction

  // A footprint at a random place inside one tile
  function automatic quad_t tile_quad(bit [11:0] handle, bit [8:0] layer, bit [3:0] format,
                                      int x, int y, int level);
    bit [7:0] shape;
    shape = tru_tb_model::current_config().shape[format];
    return footprint(handle, layer, format, inside_tile(x, level, shape[3:0]),
                     inside_tile(y, level, shape[7:4]), random_lod(level));
  endfunction

  // A footprint across the corner of tiles x..x+1 and y..y+1
  function automatic quad_t corner_quad(bit [11:0] handle, bit [8:0] layer, bit [3:0] format,
                                        int x, int y, int level);
    bit [7:0] shape;
    shape = tru_tb_model::current_config().shape[format];
    return footprint(handle, layer, format, tile_corner(x, level, shape[3:0]),
                     tile_corner(y, level, shape[7:4]), random_lod(level));
  endfunction

  // One tap in each of four tiles (x, y pairs) of one level
  function automatic quad_t spread_quad(bit [11:0] handle, bit [8:0] layer, bit [3:0] format, int level,
                                        int x0, int y0, int x1, int y1, int x2, int y2, int x3, int y3);
    quad_t    quad;
    bit [7:0] shape;
    int       xs [LANES];
    int       ys [LANES];
    shape = tru_tb_model::current_config().shape[format];
    xs = '{x0, x1, x2, x3};
    ys = '{y0, y1, y2, y3};
    quad = footprint(handle, layer, format, 14'd0, 14'd0, random_lod(level));
    for (int lane = 0; lane < LANES; lane++) begin
      quad.tap[lane].u = inside_tile(xs[lane], level, shape[3:0]);
      quad.tap[lane].v = inside_tile(ys[lane], level, shape[7:4]);
    end
    return quad;
  endfunction

  // Key of one lane's first lookup under the newest configuration and region map
  function automatic key_t lane_key(quad_t quad, int lane);
    bit [7:0] clamped;
    clamped = clamp_lod(quad.handle, quad.tap[lane],
                        tru_tb_model::region_word(region_address(quad.handle, quad.tap[lane])));
    return tile_key(quad.handle, quad.tail_lod, tru_tb_model::current_config().shape[quad.format],
                    quad.tap[lane].u, quad.tap[lane].v, quad.tap[lane].layer, clamped);
  endfunction

  function automatic bit [40:0] quad_key(quad_t quad);
    key_t key;
    key = lane_key(quad, 0);
    return key.key;
  endfunction

  function automatic int hit_passes(quad_t quad);
    bit [40:0] keys [LANES];
    key_t      key;
    for (int lane = 0; lane < LANES; lane++) begin
      key = lane_key(quad, lane);
      keys[lane] = key.key;
    end
    return quad_passes(keys);
  endfunction

  // A random quad over a small key space, for mixed traffic
  function automatic quad_t random_quad(int handles, int layers, int max_level, int span);
    bit [11:0] handle;
    bit [8:0]  layer;
    bit [3:0]  format;
    bit [7:0]  shape;
    int        level;
    int        across;
    int        down;
    int        x;
    int        y;
    int        kind;
    quad_t     quad;
    handle = 12'($urandom_range(0, handles - 1));
    layer  = 9'($urandom_range(0, layers - 1));
    format = 4'($urandom_range(0, 15));
    shape  = tru_tb_model::current_config().shape[format];
    level  = $urandom_range(0, max_level);
    across = tiles_across(level, shape[3:0]);
    down   = tiles_across(level, shape[7:4]);
    x      = $urandom_range(0, ((across - 2 < span) ? across - 2 : span));
    y      = $urandom_range(0, ((down - 2 < span) ? down - 2 : span));
    kind   = $urandom_range(0, 9);
    if (kind >= 6 && (x + 4 >= across || y + 4 >= down))
      kind = 0;
    if (kind <= 4) begin
      quad = tile_quad(handle, layer, format, x, y, level);
    end else if (kind == 5) begin
      quad = corner_quad(handle, layer, format, x, y, level);
    end else if (kind == 6) begin
      quad = spread_quad(handle, layer, format, level, x, y, x + 4, y, x, y + 4, x + 4, y + 4);
    end else begin
      quad = spread_quad(handle, layer, format, level,
                         $urandom_range(0, x + 2), $urandom_range(0, y + 2), $urandom_range(0, x + 2),
                         $urandom_range(0, y + 2), $urandom_range(0, x + 2), $urandom_range(0, y + 2),
                         $urandom_range(0, x + 2), $urandom_range(0, y + 2));
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(3) == 0)
          quad.tap[lane].layer = 9'($urandom_range(0, layers - 1));
        if ($urandom_range(3) == 0)
          quad.tap[lane].lod = random_lod($urandom_range(0, max_level));
      end
    end
    return quad;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Resident-heavy workload, the throughput figure and the power activity
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [11:0] handle;
    bit [8:0]  layer;
    int        level;
    int        x;
    int        y;
  } place_t;

  // The workload draws from its own generator, so its quads are the same in every
  // simulator and under every seed. Draw N starts the generator from N.
  bit [63:0] workload_state;

  function automatic int draw(int low, int high);
    bit [63:0] product;
    workload_state ^= workload_state >> 12;
    workload_state ^= workload_state << 25;
    workload_state ^= workload_state >> 27;
    product = workload_state * 64'h2545_f491_4f6c_dd1d;
    return low + int'((product >> 33) % 64'(high - low + 1));
  endfunction

  // Where the workload's cycles go: a quad refused at the request port, and no
  // result leaving while quads are in the unit
  bit     workload_counting = 1'b0;
  longint refused_cycles    = 0;
  longint waiting_cycles    = 0;

  always @(posedge clk) begin
    if (workload_counting && req_valid && !req_ready)
      refused_cycles++;
    if (workload_counting && !(res_valid && res_ready) && tru_tb_model::outstanding() > 0)
      waiting_cycles++;
  end

  localparam int WORKLOAD_QUADS = 8000;
  localparam int WORKLOAD_DRAWS = 20;

  typedef struct {
    longint cycles;
    int     tiles;
    int     nonresident;
    longint misses;
    longint reissues;
    longint refused;
    longint waiting;
  } draw_result_t;

  // Both resets between draws, released as at power-up, so that each draw
  // starts from the state in which a run of its own starts
  task automatic restart_workload();
    before_edge();
    rst_n = 1'b0;
    before_ring_edge();
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    tru_tb_model::ring_reset_registers();
    #(ring_period * 0.37);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(clk_period * 0.41);
    rst_n = 1'b1;
    core_release = tru_tb_model::cycle;
    tru_tb_model::core_reset_config();
    wait_ready_after_reset();
    program_regions(0);
    wait_idle();
    cycles(20);
  endtask

  // One draw of the workload from an idle unit with an empty cache
  task automatic play_draw(int seed, output draw_result_t result);
    place_t    used [$];
    place_t    place;
    bit        fresh;
    bit [13:0] u;
    bit [13:0] v;
    longint    misses_before;
    workload_state = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'd1;
    mmu.round_trip       = 100;
    sink.ready_percent   = 100;
    source.valid_percent = 100;
    tru_tb_model::first_accept = -1;
    refused_cycles = 0;
    waiting_cycles = 0;
    misses_before  = mmu.misses_seen;

    result.nonresident = 0;
    workload_counting  = 1'b1;
    for (int quad = 0; quad < WORKLOAD_QUADS; quad++) begin
      if (quad % 256 == 0) begin
        if (used.size() == 0 || draw(0, 1) == 0) begin
          do begin
            place.handle = 12'(draw(0, 3));
            place.layer  = 9'(draw(0, 3));
            place.level  = draw(0, 2);
            place.x      = draw(0, tiles_across(place.level, 7) - 2);
            place.y      = draw(0, tiles_across(place.level, 7) - 2);
            fresh = 1'b1;
            foreach (used[i])
              if (used[i] == place)
                fresh = 1'b0;
          end while (!fresh);
          used.push_back(place);
        end else begin
          place = used[draw(0, used.size() - 1)];
        end
        if ((place.x + place.y) % 32 == 31 && place.level < 2)
          result.nonresident++;
      end
      if (quad % 16 == 15) begin
        u = tile_corner(place.x, place.level, 7);
        v = tile_corner(place.y, place.level, 7);
      end else begin
        u = 14'(((place.x << 7) << place.level) + draw(0, (1 << (7 + place.level)) - 2));
        v = 14'(((place.y << 7) << place.level) + draw(0, (1 << (7 + place.level)) - 2));
      end
      source.push(footprint(place.handle, place.layer, 4'd0, u, v, {4'(place.level), 4'(draw(0, 15))}));
    end
    wait_idle();
    workload_counting = 1'b0;

    result.cycles   = tru_tb_model::last_result - tru_tb_model::first_accept;
    result.tiles    = used.size();
    result.misses   = mmu.misses_seen - misses_before;
    result.reissues = tru_tb_model::reissues_since_reset;
    result.refused  = refused_cycles;
    result.waiting  = waiting_cycles;
  endtask

  // Design Review R5, R8: one quad a cycle with res_ready high at the specified round trip.
  // The figure is the mean of draws 1 to 20, and +workload_seed plays one draw alone.
  task automatic run_workload();
    draw_result_t results [WORKLOAD_DRAWS];
    draw_result_t result;
    real          figure;
    real          total;
    real          least;
    longint       cycles_total;
    int           seed;
    tru_tb_model::policy = tru_tb_model::POLICY_WORKLOAD;
    for (int handle = 0; handle < 4; handle++)
      tru_tb_model::tail_lod_of[12'(handle)] = 4'd8;
    bring_up(0);

    // one draw
    if ($value$plusargs("workload_seed=%d", seed)) begin
      play_draw(seed, result);
      figure = real'(WORKLOAD_QUADS) / real'(result.cycles);
      $display("workload: %0d quads, %0d footprint tiles, %0d of 32 footprints on a nonresident tile, %0d misses in %0d cycles",
               WORKLOAD_QUADS, result.tiles, result.nonresident, result.misses, result.cycles);
      $display("workload cycles: %0d with a quad refused, %0d with no result while quads wait, %0d reissues",
               result.refused, result.waiting, result.reissues);
      $display("FIGURE quads_per_cycle %0.4f", figure);
      $display("FIGURE cycles %0d", result.cycles);
      if (figure < 0.8)
        tru_tb_model::fail($sformatf("workload throughput %0.4f quads a cycle, the limit is 0.8", figure));
      return;
    end

    // draws 1 to 20, each after both resets
    for (int index = 1; index <= WORKLOAD_DRAWS; index++) begin
      if (index > 1)
        restart_workload();
      play_draw(index, results[index - 1]);
    end

    total        = 0.0;
    least        = 1.0e9;
    cycles_total = 0;
    $display("workload draw  quads/cycle  cycles  tiles  nonresident  misses  reissues  refused  waiting");
    foreach (results[index]) begin
      result = results[index];
      figure = real'(WORKLOAD_QUADS) / real'(result.cycles);
      total += figure;
      if (figure < least)
        least = figure;
      cycles_total += result.cycles;
      $display("workload draw %2d  %11.4f  %6d  %5d  %11d  %6d  %8d  %7d  %7d", index + 1, figure, result.cycles,
               result.tiles, result.nonresident, result.misses, result.reissues, result.refused, result.waiting);
    end
    $display("FIGURE quads_per_cycle %0.4f", total / WORKLOAD_DRAWS);
    $display("FIGURE least_quads_per_cycle %0.4f", least);
    $display("FIGURE draws %0d", WORKLOAD_DRAWS);
    $display("FIGURE cycles %0d", cycles_total);
    if (total / WORKLOAD_DRAWS < 0.8)
      tru_tb_model::fail($sformatf("workload throughput %0.4f quads a cycle over %0d draws, the limit is 0.8",
                                   total / WORKLOAD_DRAWS, WORKLOAD_DRAWS));
  endtask

  // ---------------------------------------------------------------------------
  // Hit latency
  // ---------------------------------------------------------------------------

  int worst_latency = 0;

  task automatic side_operation(int kind, bit [40:0] side_key);
    if (kind == 1)
      mmu.region_write(8'hff, $urandom);
    else if (kind == 2)
      mmu.map_write(side_key, tru_tb_model::fresh_translation(side_key, 1'b1));
  endtask

  // One quad into an empty unit, with an MMU operation offset cycles around it.
  // A quad taken before the message arrives must not be delayed by it; one taken
  // after meets a unit that serves the message, and is held to the limit only.
  task automatic measure(quad_t quad, string label, int kind, int offset, bit [40:0] side_key);
    int     passes;
    int     latency;
    int     allowed;
    longint accepted;
    string  order;
    passes = hit_passes(quad);
    wait_idle();
    cycles(4);
    if (kind != 0 && offset < 0) begin
      side_operation(kind, side_key);
      cycles(-offset);
    end
    source.push(quad);
    if (kind != 0 && offset >= 0) begin
      cycles(offset);
      side_operation(kind, side_key);
    end
    wait_idle();
    latency  = int'(tru_tb_model::last_latency);
    accepted = tru_tb_model::last_accept;
    allowed  = (kind == 0 || accepted <= mmu.last_sent) ? 9 + passes : 13;
    order    = "";
    if (kind != 0)
      order = (accepted > mmu.last_sent) ? ", taken after the message" : ", taken before the message";
    $display("latency %s, passes %0d offset %0d: %0d cycles%s", label, passes, offset, latency, order);
    if (latency > allowed)
      tru_tb_model::fail($sformatf("hit latency of %s (offset %0d) is %0d cycles, allowed %0d", label, offset,
                                   latency, allowed));
    if (latency > worst_latency)
      worst_latency = latency;
  endtask

  // Design Review R4: one to four passes, a corner, and bubbles for a region write and a tile map write
  task automatic run_latency();
    quad_t     cases  [$];
    string     labels [$];
    quad_t     side;
    bit [40:0] side_key;
    longint    first;
    longint    start;
    tru_tb_model::policy = tru_tb_model::POLICY_WORKLOAD;
    tru_tb_model::tail_lod_of[12'd1] = 4'd8;
    bring_up(0);
    mmu.round_trip = 30;

    cases.push_back(tile_quad(12'd1, 9'd2, 4'd1, 8, 12, 0));
    labels.push_back("one tile");
    cases.push_back(spread_quad(12'd1, 9'd2, 4'd1, 0, 8, 12, 9, 12, 10, 12, 11, 12));
    labels.push_back("four tiles in four banks");
    cases.push_back(corner_quad(12'd1, 9'd2, 4'd1, 8, 12, 0));
    labels.push_back("tile corner");
    cases.push_back(spread_quad(12'd1, 9'd2, 4'd1, 0, 8, 12, 8, 12, 12, 12, 12, 12));
    labels.push_back("two keys in one bank");
    cases.push_back(spread_quad(12'd1, 9'd2, 4'd1, 0, 8, 12, 9, 12, 12, 12, 13, 12));
    labels.push_back("two keys in each of two banks");
    cases.push_back(spread_quad(12'd1, 9'd2, 4'd1, 0, 8, 12, 12, 12, 16, 12, 8, 12));
    labels.push_back("three keys in one bank");
    cases.push_back(spread_quad(12'd1, 9'd2, 4'd1, 0, 8, 12, 12, 12, 16, 12, 20, 12));
    labels.push_back("four columns in one bank");
    cases.push_back(spread_quad(12'd1, 9'd2, 4'd1, 0, 8, 12, 8, 16, 8, 20, 8, 24));
    labels.push_back("four rows in one bank");
    cases.push_back(spread_quad(12'd1, 9'd2, 4'd1, 1, 8, 12, 12, 12, 16, 12, 20, 12));
    labels.push_back("four keys in one bank, level 1");
    side = tile_quad(12'd1, 9'd2, 4'd1, 24, 12, 0);
    side_key = quad_key(side);

    // warm the page-table cache
    foreach (cases[i])
      source.push(cases[i]);
    source.push(side);
    wait_idle();

    foreach (cases[i])
      measure(cases[i], labels[i], 0, 0, side_key);

    // quads accepted beside MMU bubbles
    for (int offset = -6; offset <= 6; offset++) begin
      measure(cases[0], "beside a region write", 1, offset, side_key);
      measure(cases[0], "beside a tile map write", 2, offset, side_key);
      measure(cases[6], "four passes beside a map write", 2, offset, side_key);
    end
    // A miss holds the head for the round trip and about 20 cycles more (Texture Residency Unit
    // Specification, section 9.6); 40 are allowed
    mmu.round_trip = 100;
    for (int quad = 0; quad < 4; quad++) begin
      wait_idle();
      cycles(4);
      source.push(tile_quad(12'd1, 9'(40 + quad), 4'd1, 2 + quad, 3, 0));
      wait_idle();
      $display("miss with a round trip of 100 cycles: result after %0d cycles", tru_tb_model::last_latency);
      if (tru_tb_model::last_latency > 100 + 40)
        tru_tb_model::fail($sformatf("a miss with a 100-cycle round trip took %0d cycles", tru_tb_model::last_latency));
    end

    // Quads that completed behind a miss at the head drain at one result a cycle once it is filled
    for (int trip = 30; trip <= 100; trip += 35) begin
      longint head_left;
      longint returned;
      mmu.round_trip = trip;
      wait_idle();
      cycles(4);
      returned = tru_tb_model::returned_total;
      source.push(tile_quad(12'd1, 9'(next_layer()), 4'd1, 5, 3, 0));
      for (int quad = 0; quad < 48; quad++)
        source.push(tile_quad(12'd1, 9'd2, 4'd1, 8, 12, 0));
      while (tru_tb_model::returned_total == returned)
        @(posedge clk);
      head_left = tru_tb_model::last_result;
      wait_idle();
      $display("48 quads behind a miss (round trip %0d) left %0d cycles after it", trip,
               tru_tb_model::last_result - head_left);
      if (tru_tb_model::last_result - head_left > 48 + 2)
        tru_tb_model::fail($sformatf("48 completed quads behind a miss took %0d cycles to drain, not one a cycle",
                                     tru_tb_model::last_result - head_left));
    end

    // one cached one-pass quad a cycle leaves at one result a cycle
    wait_idle();
    first = tru_tb_model::accepted_total;
    for (int quad = 0; quad < 256; quad++)
      source.push(tile_quad(12'd1, 9'd2, 4'd1, 8, 12, 0));
    start = -1;
    while (tru_tb_model::accepted_total == first)
      @(posedge clk);
    start = tru_tb_model::last_accept;
    wait_idle();
    $display("256 cached quads from the first taken to the last result: %0d cycles",
             tru_tb_model::last_result - start);
    if (tru_tb_model::last_result - start > 256 + 9)
      tru_tb_model::fail($sformatf("256 cached one-pass quads took %0d cycles, not one a cycle",
                                   tru_tb_model::last_result - start));

    $display("FIGURE hit_latency_cycles %0d", worst_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  task automatic commit_random_shapes(int formats);
    for (int format = 0; format < formats; format++)
      write_shape(format, {4'($urandom_range(4, 7)), 4'($urandom_range(4, 7))});
    write_limit(8'($urandom_range(1, 5)));
    commit_config();
  endtask

  task automatic push_random(int count, int handles, int layers, int max_level, int span);
    for (int quad = 0; quad < count; quad++)
      source.push(random_quad(handles, layers, max_level, span));
  endtask

  task automatic wait_source_below(int count);
    while (source.pending() > count)
      @(posedge clk);
  endtask

  // Design Review R5: misses, fills, back-pressure on both ports, res_ready held low, conflicts and corners
  task automatic run_random();
    tru_tb_model::policy          = tru_tb_model::POLICY_SCATTER;
    tru_tb_model::scatter_modulus = 4;
    tru_tb_model::scatter_levels  = 3;
    for (int handle = 0; handle < 8; handle++)
      tru_tb_model::tail_lod_of[12'(handle)] = 4'(2 + handle % 4);
    tru_tb_model::tail_resident_of[12'd3] = 1'b0;
    tru_tb_model::tail_resident_of[12'd7] = 1'b0;
    bring_up(1);
    commit_random_shapes(16);

    mmu.round_trip       = 40;
    mmu.send_percent     = 70;
    source.valid_percent = 70;
    sink.ready_percent   = 60;
    push_random(1000, 8, 4, 5, 6);
    wait_source_below(700);
    sink.hold(1000);
    wait_source_below(0);

    mmu.round_trip       = 120;
    mmu.send_percent     = 100;
    source.valid_percent = 100;
    sink.ready_percent   = 85;
    push_random(1000, 8, 4, 5, 10);
    wait_source_below(0);

    mmu.round_trip       = 15;
    sink.ready_percent   = 100;
    push_random(1000, 8, 2, 4, 4);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Reissues, the mip tail and faults
  // ---------------------------------------------------------------------------

  // Design Review R12: clamp-limited and reissued taps that miss, every status, limits 0 to 7
  task automatic run_reissue();
    int limits [5];
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]      = 4'd5;
    tru_tb_model::resident_from_of[12'd0] = 1;
    tru_tb_model::tail_lod_of[12'd1]      = 4'd6;
    tru_tb_model::resident_from_of[12'd1] = 3;
    tru_tb_model::tail_lod_of[12'd2]      = 4'd4;
    tru_tb_model::resident_from_of[12'd2] = 15;
    tru_tb_model::tail_lod_of[12'd3]      = 4'd3;
    tru_tb_model::resident_from_of[12'd3] = 15;
    tru_tb_model::tail_resident_of[12'd3] = 1'b0;
    tru_tb_model::tail_lod_of[12'd4]      = 4'd10;
    tru_tb_model::resident_from_of[12'd4] = 15;
    tru_tb_model::tail_lod_of[12'd5]      = 4'd8;
    tru_tb_model::resident_from_of[12'd5] = 2;
    bring_up(2);

    limits = '{3, 7, 0, 1, 5};
    foreach (limits[phase]) begin
      if (limits[phase] != 3) begin
        write_limit(8'(limits[phase]));
        commit_config();
      end
      mmu.round_trip       = (phase % 2 == 0) ? 30 : 70;
      source.valid_percent = 90;
      sink.ready_percent   = 80;
      push_random(350, 6, 2, 3, 3);
      wait_idle();
    end

    for (int status = 0; status <= 4; status++)
      if (tru_tb_model::status_count[status] == 0)
        tru_tb_model::fail($sformatf("no lane finished with status %0d", status));
  endtask

  // ---------------------------------------------------------------------------
  // Invalidates and map writes
  // ---------------------------------------------------------------------------

  int fresh_layer = 16;

  function automatic int next_layer();
    fresh_layer++;
    return fresh_layer;
  endfunction

  // Hold the next fill until it is due, so a test can place messages around it
  task automatic hold_fill_for(bit [40:0] key, int earlier);
    int waited;
    waited = 0;
    while (mmu.misses_for(key) == earlier || mmu.fills_waiting() == 0 || mmu.fills[0].due > tru_tb_model::cycle) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        tru_tb_model::fail($sformatf("no miss for key %011h", key));
        finish_run();
      end
    end
  endtask

  // Design Review R2: invalidate or map write of K, then the fill of K2 to the same set, back to back
  task automatic case_write_then_fill(bit map_write, bit fill_first, int index);
    bit [8:0]     layer;
    quad_t        quad_k;
    quad_t        quad_k2;
    quad_t        quad_k3;
    bit [40:0]    key_k;
    bit [40:0]    key_k2;
    bit [40:0]    key_k3;
    int           misses_k;
    int           misses_k3;
    translation_t value;
    // a set of its own for each case, so both ways start invalid after the reset sweep
    layer   = 9'(next_layer());
    quad_k  = tile_quad(12'd2, layer, 4'd2, 1 + 4 * index, 9, 0);
    quad_k2 = tile_quad(12'd2, layer + 9'd1, 4'd2, 1 + 4 * index, 9, 0);
    quad_k3 = tile_quad(12'd2, layer + 9'd2, 4'd2, 1 + 4 * index, 9, 0);
    fresh_layer += 2;
    key_k  = quad_key(quad_k);
    key_k2 = quad_key(quad_k2);
    key_k3 = quad_key(quad_k3);
    if (key_bank(key_k) != key_bank(key_k2) || key_set(key_k) != key_set(key_k2))
      tru_tb_model::fail("bench error: R2 keys not in one set");

    source.push(quad_k);
    source.push(quad_k3);
    wait_idle();

    mmu.fill_hold = 1'b1;
    source.push(quad_k2);
    hold_fill_for(key_k2, 0);
    value = tru_tb_model::fresh_translation(key_k, 1'b1);
    if (fill_first) begin
      mmu.fill_hold = 1'b0;
      @(posedge clk);
    end
    if (map_write)
      mmu.map_write(key_k, value);
    else
      mmu.invalidate(key_k, 1'b1, value);
    mmu.fill_hold = 1'b0;
    wait_idle();
    cycles(80);

    misses_k  = mmu.misses_for(key_k);
    misses_k3 = mmu.misses_for(key_k3);
    quad_k    = tile_quad(12'd2, layer, 4'd2, 1 + 4 * index, 9, 0);
    source.push(quad_k);
    source.push(quad_k3);
    source.push(quad_k2);
    wait_idle();
    // After a map write K2 takes the victim way, and the translations alone are checked
    if (!map_write && mmu.misses_for(key_k) != misses_k + 1)
      tru_tb_model::fail("R2: a lookup of K after its invalidate did not miss");
    if (!map_write && mmu.misses_for(key_k3) != misses_k3)
      tru_tb_model::fail("R2: K3 left its way when K2 took the invalidated way");
  endtask

  // Design Review R2: a map write and an invalidate of the key in way 1 of a set, in each bank,
  // leave way 0 alone
  task automatic case_second_way(int bank_x, int bank_y);
    quad_t        quad_0;
    quad_t        quad_1;
    bit [40:0]    key_0;
    bit [40:0]    key_1;
    int           misses_0;
    int           misses_1;
    bit [8:0]     layer;
    layer  = 9'(next_layer());
    quad_0 = tile_quad(12'd7, layer, 4'd7, 16 + bank_x, 16 + bank_y, 0);
    quad_1 = tile_quad(12'd7, layer + 9'd1, 4'd7, 16 + bank_x, 16 + bank_y, 0);
    fresh_layer++;
    key_0 = quad_key(quad_0);
    key_1 = quad_key(quad_1);
    source.push(quad_0);
    wait_idle();
    source.push(quad_1);
    wait_idle();
    misses_0 = mmu.misses_for(key_0);
    misses_1 = mmu.misses_for(key_1);

    mmu.map_write(key_1, tru_tb_model::fresh_translation(key_1, 1'b1));
    wait_idle();
    source.push(tile_quad(12'd7, layer + 9'd1, 4'd7, 16 + bank_x, 16 + bank_y, 0));
    source.push(tile_quad(12'd7, layer, 4'd7, 16 + bank_x, 16 + bank_y, 0));
    wait_idle();
    if (mmu.misses_for(key_0) != misses_0 || mmu.misses_for(key_1) != misses_1)
      tru_tb_model::fail($sformatf("a map write of way 1 in bank %0d lost a cached key", key_bank(key_1)));

    mmu.invalidate(key_1, 1'b1, tru_tb_model::fresh_translation(key_1, 1'b1));
    wait_idle();
    source.push(tile_quad(12'd7, layer + 9'd1, 4'd7, 16 + bank_x, 16 + bank_y, 0));
    source.push(tile_quad(12'd7, layer, 4'd7, 16 + bank_x, 16 + bank_y, 0));
    wait_idle();
    if (mmu.misses_for(key_0) != misses_0 || mmu.misses_for(key_1) != misses_1 + 1)
      tru_tb_model::fail($sformatf("an invalidate of way 1 in bank %0d cleared the wrong way", key_bank(key_1)));
  endtask

  // Design Review R2: lookups to the same bank, same and other set, right behind a fill
  task automatic case_fill_then_lookups(int offset, int index);
    bit [8:0]  layer;
    int        x;
    int        y;
    quad_t     quad_s;
    quad_t     quad_o;
    quad_t     quad_f;
    bit [40:0] key_s;
    bit [40:0] key_o;
    bit [40:0] key_f;
    int        misses_s;
    int        misses_o;
    layer  = 9'(next_layer());
    x      = 4 * (index % 8);
    y      = 4 * ((index / 8) % 8);
    quad_s = tile_quad(12'd3, 9'd0, 4'd3, x, y, 0);
    quad_o = tile_quad(12'd3, 9'd0, 4'd3, x, y, 1);
    quad_f = tile_quad(12'd3, layer, 4'd3, x, y, 0);
    key_s  = quad_key(quad_s);
    key_o  = quad_key(quad_o);
    key_f  = quad_key(quad_f);
    if (key_bank(key_s) != key_bank(key_f) || key_set(key_s) != key_set(key_f) ||
        key_bank(key_o) != key_bank(key_f) || key_set(key_o) == key_set(key_f))
      tru_tb_model::fail("bench error: R2 lookup keys misplaced");

    source.push(quad_s);
    source.push(quad_o);
    wait_idle();
    misses_s = mmu.misses_for(key_s);
    misses_o = mmu.misses_for(key_o);

    mmu.fill_hold = 1'b1;
    source.push(quad_f);
    hold_fill_for(key_f, 0);
    mmu.fill_hold = 1'b0;
    cycles(offset);
    source.push(tile_quad(12'd3, 9'd0, 4'd3, x, y, 0));
    source.push(tile_quad(12'd3, 9'd0, 4'd3, x, y, 1));
    source.push(tile_quad(12'd3, layer, 4'd3, x, y, 0));
    source.push(tile_quad(12'd3, 9'd0, 4'd3, x, y, 0));
    wait_idle();
    if (mmu.misses_for(key_s) != misses_s || mmu.misses_for(key_o) != misses_o)
      tru_tb_model::fail($sformatf("R2: a cached key missed after the fill of its bank (offset %0d)", offset));
    if (mmu.misses_for(key_f) != 1)
      tru_tb_model::fail($sformatf("R2: the filled key missed again (offset %0d)", offset));
  endtask

  // Design Review R3, Protocol Models messages_r3 (invalidate_after_fill): a change of K a few
  // cycles after its fill, with the waiters behind older quads
  task automatic case_change_after_fill(int kind, int delay);
    bit [8:0]     layer;
    quad_t        older;
    bit [40:0]    key;
    translation_t first;
    translation_t second;
    bit [40:0]    keys [$];
    translation_t values [$];
    longint       sent;
    layer = 9'(next_layer());
    older = tile_quad(12'd4, 9'd0, 4'd4, 2, 2, 0);
    source.push(older);
    wait_idle();

    sink.hold(1000000);
    for (int quad = 0; quad < 3; quad++)
      source.push(tile_quad(12'd4, 9'd0, 4'd4, 2, 2, 0));
    mmu.fill_hold = 1'b1;
    for (int quad = 0; quad < 3; quad++)
      source.push(tile_quad(12'd4, layer, 4'd4, 6, 3, 0));
    key = quad_key(tile_quad(12'd4, layer, 4'd4, 6, 3, 0));
    hold_fill_for(key, 0);
    first = tru_tb_model::translation(key);
    sent  = mmu.messages_sent;
    mmu.fill_hold = 1'b0;
    while (mmu.messages_sent == sent)
      @(posedge clk);
    cycles(delay);

    second = tru_tb_model::fresh_translation(key, 1'b1);
    case (kind)
      0: mmu.invalidate(key, 1'b1, second);
      1: begin
        keys.push_back(key);
        values.push_back(second);
        mmu.invalidate_all(keys, values);
      end
      default: mmu.map_write(key, second);
    endcase
    while (!mmu.idle())
      @(posedge clk);
    cycles(300);
    sink.hold(0);
    wait_idle();

    if (tru_tb_model::uses(key, first) != 0 || tru_tb_model::uses(key, second) != 12)
      tru_tb_model::fail($sformatf("R3: kind %0d delay %0d: %0d lanes took the first fill, %0d the second, of 12",
                                   kind, delay, tru_tb_model::uses(key, first), tru_tb_model::uses(key, second)));
    // an invalidate sends the key again, a map write only updates the filled entry
    if (mmu.misses_for(key) != ((kind == 2) ? 1 : 2))
      tru_tb_model::fail($sformatf("R3: kind %0d delay %0d: %0d misses for the key, expected %0d",
                                   kind, delay, mmu.misses_for(key), (kind == 2) ? 1 : 2));
  endtask

  // A map write of a key whose entry is filled, with its lanes waiting behind older misses, must
  // not send the key again. The older quads take the entries below it, so every entry is used.
  task automatic case_map_write_filled_entry(int position);
    quad_t     quad;
    bit [40:0] key;
    int        misses;
    longint    taken;

    mmu.miss_stall = 1'b1;
    for (int older = 0; older < position; older++)
      source.push(tile_quad(12'd4, 9'(next_layer()), 4'd4, older % 8, 5, 0));
    quad = tile_quad(12'd4, 9'(next_layer()), 4'd4, position % 8, 6, 0);
    key  = quad_key(quad);
    source.push(quad);
    while (source.pending() > 0)
      @(posedge clk);
    cycles(40);

    // The entry fills with the misses of the older quads still held by the MMU
    taken = mmu.messages_taken;
    mmu.unsolicited_fill(key);
    while (mmu.messages_taken == taken)
      @(posedge clk);
    cycles(20);
    misses = mmu.misses_for(key);
    taken  = mmu.messages_taken;
    mmu.map_write(key, tru_tb_model::fresh_translation(key, 1'b1));
    while (mmu.messages_taken == taken)
      @(posedge clk);
    cycles(20);
    mmu.miss_stall = 1'b0;
    wait_idle();
    if (mmu.misses_for(key) != misses)
      tru_tb_model::fail($sformatf("a map write of the filled entry at position %0d sent its key again (%0d misses, %0d before)",
                                   position, mmu.misses_for(key), misses));
  endtask

  // Protocol Models pipeline_r2 (bank_write_port): a map write, then lookups in its bank at once
  task automatic case_map_write_then_lookups(int offset, int index);
    int        x;
    int        y;
    quad_t     quad_m;
    quad_t     quad_o;
    bit [40:0] key_m;
    bit [40:0] key_o;
    int        misses_m;
    int        misses_o;
    longint    sent;
    x      = 1 + 4 * (index % 8);
    y      = 2 + 4 * ((index / 8) % 8);
    quad_m = tile_quad(12'd6, 9'd0, 4'd6, x, y, 0);
    quad_o = tile_quad(12'd6, 9'd0, 4'd6, x, y, 1);
    key_m  = quad_key(quad_m);
    key_o  = quad_key(quad_o);
    source.push(quad_m);
    source.push(quad_o);
    wait_idle();
    misses_m = mmu.misses_for(key_m);
    misses_o = mmu.misses_for(key_o);

    sent = mmu.messages_sent;
    mmu.map_write(key_m, tru_tb_model::fresh_translation(key_m, 1'b1));
    while (mmu.messages_sent == sent)
      @(posedge clk);
    cycles(offset);
    source.push(tile_quad(12'd6, 9'd0, 4'd6, x, y, 0));
    source.push(tile_quad(12'd6, 9'd0, 4'd6, x, y, 1));
    source.push(tile_quad(12'd6, 9'd0, 4'd6, x, y, 0));
    wait_idle();
    if (mmu.misses_for(key_m) != misses_m || mmu.misses_for(key_o) != misses_o)
      tru_tb_model::fail($sformatf("a cached key missed after a map write in its bank (offset %0d)", offset));
  endtask

  // Protocol Models pipeline_r2_data (invalidate_all_during_fill): INVALIDATE_ALL with K
  // remapped right behind a FILL of K must not leave K cached
  task automatic case_invalidate_all_behind_fill();
    quad_t        quad;
    bit [40:0]    key;
    bit [40:0]    keys [$];
    translation_t values [$];
    quad = tile_quad(12'd5, 9'(next_layer()), 4'd5, 5, 7, 0);
    key  = quad_key(quad);
    keys.push_back(key);
    values.push_back(tru_tb_model::fresh_translation(key, 1'b1));
    mmu.unsolicited_fill(key);
    mmu.invalidate_all(keys, values);
    while (!mmu.idle())
      @(posedge clk);
    cycles(10);
    source.push(quad);
    wait_idle();
    if (mmu.misses_for(key) != 1)
      tru_tb_model::fail("a key filled just before an invalidate-all hit after it");
  endtask

  // A FILL that answers no miss is installed all the same, and its key then hits
  task automatic case_unsolicited_fill();
    quad_t     quad;
    bit [40:0] key;
    quad = tile_quad(12'd5, 9'(next_layer()), 4'd5, 3, 7, 0);
    key  = quad_key(quad);
    mmu.unsolicited_fill(key);
    while (!mmu.idle())
      @(posedge clk);
    cycles(10);
    source.push(quad);
    wait_idle();
    if (mmu.misses_for(key) != 0)
      tru_tb_model::fail("a key installed by a FILL with no waiting lane missed");
  endtask

  // Design Review R21: a hit quad finishes into its replay slot behind a long miss, and its
  // key is invalidated. The completion must wait for that quad, and once it arrives the
  // MMU gives the old tile to another key, which no later result of the first key shows.
  task automatic case_completion_reuse();
    quad_t        quad_k;
    quad_t        quad_other;
    bit [40:0]    key_k;
    bit [40:0]    key_other;
    translation_t old_value;
    translation_t reused;
    longint       returned;
    longint       covered;
    int           old_uses;
    int           waited;
    quad_k = tile_quad(12'd4, 9'(next_layer()), 4'd4, 5, 1, 0);
    key_k  = quad_key(quad_k);
    source.push(quad_k);
    wait_idle();
    wait_changes_complete("R21 before the case");
    old_value = tru_tb_model::translation(key_k);

    mmu.round_trip = 400;
    source.push(tile_quad(12'd4, 9'(next_layer()), 4'd4, 6, 1, 0));
    returned = tru_tb_model::returned_total;
    source.push(tile_quad(12'd4, quad_k.tap[0].layer, 4'd4, 5, 1, 0));
    cycles(40);
    if (tru_tb_model::returned_total != returned || tru_tb_model::outstanding() != 2)
      tru_tb_model::fail("bench error: R21 quads not held behind the miss");
    covered = mmu.changes_sent + 1;
    mmu.invalidate(key_k, 1'b1, tru_tb_model::fresh_translation(key_k, 1'b1));
    waited = 0;
    while (mmu.changes_completed < covered && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (mmu.changes_completed < covered)
      tru_tb_model::fail("R21: no completion for the invalidate within 2,000 cycles");
    else if (tru_tb_model::returned_total < returned + 2)
      tru_tb_model::fail("R21: the invalidate was completed before the hit quad behind the miss left");
    mmu.round_trip = 40;

    // the old tile goes to a key the unit has never looked up
    old_uses   = tru_tb_model::uses(key_k, old_value);
    quad_other = tile_quad(12'd4, 9'(next_layer()), 4'd4, 7, 1, 0);
    key_other  = quad_key(quad_other);
    reused     = old_value;
    tru_tb_model::set_translation(key_other, reused);
    source.push(quad_other);
    source.push(tile_quad(12'd4, quad_k.tap[0].layer, 4'd4, 5, 1, 0));
    source.push(quad_other);
    wait_idle();
    if (tru_tb_model::uses(key_k, old_value) != old_uses)
      tru_tb_model::fail("R21: a result showed the invalidated tile for its old key after the completion");
    if (tru_tb_model::uses(key_other, reused) != 8)
      tru_tb_model::fail($sformatf("R21: %0d of 8 lanes of the new key took the reused tile",
                                   tru_tb_model::uses(key_other, reused)));
  endtask

  // Wait for the completion of change number covered, which must not come while the
  // quads it counts are held, and then give the retired tile to a key never looked up
  task automatic reuse_after_completion(longint covered, bit [40:0] key, translation_t retired, string what);
    quad_t     quad_other;
    bit [40:0] key_other;
    int        waited;
    waited = 0;
    while (mmu.changes_completed < covered && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (mmu.changes_completed < covered)
      tru_tb_model::fail($sformatf("%s: no completion for the change within 2,000 cycles", what));
    quad_other = tile_quad(12'd4, 9'(next_layer()), 4'd4, 7, 2, 0);
    key_other  = quad_key(quad_other);
    tru_tb_model::set_translation(key_other, retired);
    source.push(quad_other);
    source.push(tile_quad(12'd4, 9'(key[28:20]), 4'd4, int'(key_column(key)), int'(key_row(key)), 0));
    wait_idle();
    if (tru_tb_model::uses(key_other, retired) != 4)
      tru_tb_model::fail($sformatf("%s: %0d of 4 lanes of the new key took the reused tile", what,
                                   tru_tb_model::uses(key_other, retired)));
  endtask

  // Protocol Models completions_credit (completion_held_result), first sequence: key 0 moves
  // from tile 1 to tile 2, a quad on key 0 misses, is filled with tile 2 and finishes, and its
  // result is held. A MAP_WRITE of key 0 to nonresident retires tile 2, and its completion
  // must wait until that result is taken.
  task automatic case_held_result_taken_late();
    quad_t        quad;
    bit [40:0]    key;
    translation_t second;
    longint       covered;
    longint       taken;
    quad = tile_quad(12'd4, 9'(next_layer()), 4'd4, 3, 2, 0);
    key  = quad_key(quad);
    second = tru_tb_model::fresh_translation(key, 1'b1);
    mmu.map_write(key, second);
    wait_idle();
    wait_changes_complete("completion_held_result");

    sink.hold(1000000);
    taken = mmu.messages_taken;
    source.push(quad);
    while (mmu.messages_taken == taken)
      @(posedge clk);
    cycles(40);
    covered = mmu.changes_sent + 1;
    mmu.map_write(key, tru_tb_model::fresh_translation(key, 1'b0));
    cycles(300);
    if (mmu.changes_completed >= covered)
      tru_tb_model::fail("completion_held_result: the MAP_WRITE was completed while a result with its old tile was held");
    sink.hold(0);
    reuse_after_completion(covered, key, second, "completion_held_result, held result");
  endtask

  // Protocol Models completions_credit (completion_held_result), second sequence: quad A on
  // key 0 misses behind a result held in the result register, the FILL of tile 1 is taken,
  // quad B on key 0 hits tile 1 and finishes behind A, and a MAP_WRITE of key 0 to nonresident
  // retires tile 1. A takes the new translation, and the completion must wait for B.
  task automatic case_held_result_behind_miss();
    quad_t        older;
    quad_t        quad;
    bit [40:0]    key;
    translation_t first;
    longint       covered;
    longint       returned;
    older = tile_quad(12'd4, 9'd0, 4'd4, 2, 2, 0);
    quad  = tile_quad(12'd4, 9'(next_layer()), 4'd4, 4, 2, 0);
    key   = quad_key(quad);
    first = tru_tb_model::translation(key);
    source.push(older);
    wait_idle();

    sink.hold(1000000);
    source.push(older);
    source.push(quad);
    while (mmu.misses_for(key) == 0 || mmu.outstanding.exists(key) && mmu.outstanding[key])
      @(posedge clk);
    cycles(20);
    returned = tru_tb_model::returned_total;
    source.push(tile_quad(12'd4, quad.tap[0].layer, 4'd4, 4, 2, 0));
    cycles(40);
    covered = mmu.changes_sent + 1;
    mmu.map_write(key, tru_tb_model::fresh_translation(key, 1'b0));
    cycles(100);
    if (mmu.changes_completed >= covered)
      tru_tb_model::fail("completion_held_result: the MAP_WRITE was completed while quads on its key were held");
    sink.hold(0);
    reuse_after_completion(covered, key, first, "completion_held_result, hit behind a miss");
    if (tru_tb_model::returned_total != returned + 5)
      tru_tb_model::fail("bench error: completion_held_result quads not returned");
  endtask

  // Design Review R21, Protocol Models completions_hold (completion_groups_full): changes back
  // to back while the head quad waits on a FILL that follows them in the fill buffer, with the
  // quads behind the head keeping both completion groups in use
  task automatic case_change_stream();
    quad_t     cached [8];
    bit [40:0] keys [8];
    quad_t     head;
    bit [40:0] head_key;
    bit [8:0]  layer;
    layer = 9'(next_layer());
    for (int index = 0; index < 8; index++) begin
      cached[index] = tile_quad(12'd5, layer, 4'd5, index, 4, 0);
      keys[index]   = quad_key(cached[index]);
      source.push(cached[index]);
    end
    wait_idle();

    head     = tile_quad(12'd5, 9'(next_layer()), 4'd5, 2, 6, 0);
    head_key = quad_key(head);
    mmu.fill_hold = 1'b1;
    source.push(head);
    for (int index = 0; index < 8; index++)
      source.push(cached[index]);
    hold_fill_for(head_key, 0);
    for (int index = 0; index < 8; index++) begin
      if (index % 2 == 0)
        mmu.map_write(keys[index], tru_tb_model::fresh_translation(keys[index], 1'b1));
      else
        mmu.invalidate(keys[index], 1'b1, tru_tb_model::fresh_translation(keys[index], 1'b1));
    end
    mmu.fill_hold = 1'b0;
    wait_idle();
    wait_changes_complete("R21 change stream");

    for (int index = 0; index < 8; index++)
      source.push(tile_quad(12'd5, layer, 4'd5, index, 4, 0));
    wait_idle();
  endtask

  task automatic random_message(int handles, int layers, int max_level, int span);
    quad_t        quad;
    bit [40:0]    key;
    bit [40:0]    keys [$];
    translation_t values [$];
    int           choice;
    quad   = random_quad(handles, layers, max_level, span);
    key    = quad_key(quad);
    choice = $urandom_range(0, 99);
    if (choice < 35) begin
      mmu.map_write(key, tru_tb_model::fresh_translation(key, $urandom_range(0, 3) != 0));
    end else if (choice < 65) begin
      mmu.invalidate(key, $urandom_range(0, 1), tru_tb_model::fresh_translation(key, $urandom_range(0, 3) != 0));
    end else if (choice < 68) begin
      keys.push_back(key);
      values.push_back(tru_tb_model::fresh_translation(key, 1'b1));
      mmu.invalidate_all(keys, values);
    end else begin
      mmu.region_write(region_address(quad.handle, quad.tap[0]),
                       {8{4'($urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 2))}});
    end
  endtask

  // Design Review R2, R3, R21: the fixed cases, messages racing random traffic, and completions
  task automatic run_invalidate();
    tru_tb_model::policy          = tru_tb_model::POLICY_SCATTER;
    tru_tb_model::scatter_modulus = 0;
    for (int handle = 0; handle < 8; handle++)
      tru_tb_model::tail_lod_of[12'(handle)] = 4'd6;
    bring_up(0);
    mmu.round_trip = 40;

    case_write_then_fill(1'b0, 1'b0, 0);
    case_write_then_fill(1'b0, 1'b1, 1);
    case_write_then_fill(1'b1, 1'b0, 2);
    case_write_then_fill(1'b1, 1'b1, 3);
    // Design Review R2, Protocol Models pipeline_r2 (bank_write_port)
    for (int offset = 0; offset <= 12; offset++)
      case_fill_then_lookups(offset, offset);
    for (int offset = 0; offset <= 8; offset++)
      case_map_write_then_lookups(offset, offset);
    for (int bank = 0; bank < 8; bank++)
      case_second_way(bank % 4, bank / 4);
    // Design Review R3, Protocol Models messages_r3 (invalidate_after_fill)
    for (int delay = 0; delay <= 8; delay += 2) begin
      case_change_after_fill(0, delay);
      case_change_after_fill(1, delay);
      case_change_after_fill(2, delay);
    end
    for (int position = 0; position < 16; position++)
      case_map_write_filled_entry(position);

    // messages racing traffic
    tru_tb_model::race_lanes = 0;
    tru_tb_model::race_newer = 0;
    tru_tb_model::race_older = 0;
    mmu.round_trip       = 25;
    source.valid_percent = 90;
    sink.ready_percent   = 80;
    push_random(1500, 2, 1, 1, 2);
    // new messages only while the MMU keeps up, so fills never queue far behind them
    while (source.pending() > 0) begin
      cycles($urandom_range(3, 15));
      if (mmu.outgoing.size() < 3)
        random_message(2, 1, 1, 2);
    end
    wait_idle();
    if (tru_tb_model::race_lanes == 0)
      tru_tb_model::fail("no lane met a changing translation in the racing traffic");

    // FILL messages that answer no miss
    case_unsolicited_fill();
    case_invalidate_all_behind_fill();

    // Design Review R21: completions
    mmu.round_trip       = 40;
    source.valid_percent = 100;
    sink.ready_percent   = 100;
    case_completion_reuse();
    case_held_result_taken_late();
    case_held_result_behind_miss();
    case_change_stream();
  endtask

  // Port edges seen by the directed FILL cases
  bit        watch_edges                 = 1'b0;
  bit [40:0] watch_key                   = '0;
  longint    low_edges                   [$];
  longint    taken_edges                 [$];
  longint    key_miss_edges              [$];
  longint    key_fill_edges              [$];
  bit        gaps_seen                   [int];
  bit        gaps_missed                 [int];
  int        credit_offsets_at_slot      = 0;
  int        credit_offsets_without_miss = 0;

  always @(posedge clk) begin
    if (watch_edges) begin
      if (!req_ready)
        low_edges.push_back(tru_tb_model::cycle);
      if (res_valid && res_ready)
        taken_edges.push_back(tru_tb_model::cycle);
      if (miss_valid && !miss_data[63] && miss_data[40:0] == watch_key)
        key_miss_edges.push_back(tru_tb_model::cycle);
      if (fill_valid && fill_data[127:124] == OPCODE_FILL && fill_data[40:0] == watch_key)
        key_fill_edges.push_back(tru_tb_model::cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and the miss queue
  // ---------------------------------------------------------------------------

  // Design Review R13: the MMU leaves reset after the unit, then a miss must complete
  task automatic miss_after_late_mmu(int tag);
    quad_t     quad;
    bit [40:0] key;
    quad = tile_quad(12'd0, 9'(next_layer()), 4'd0, tag % 8, tag / 8, 0);
    key  = quad_key(quad);
    source.push(quad);
    wait_idle();
    if (mmu.misses_for(key) != 1)
      tru_tb_model::fail($sformatf("R13: %0d misses for a new key after the MMU reset", mmu.misses_for(key)));
  endtask

  // The MMU holds the four misses of a quad and answers them with FILLs, so the quad leaves
  // while every miss credit is still out. A MAP_WRITE then takes effect in an empty unit.
  task automatic completion_without_credit();
    quad_t     quad;
    quad_t     waiting;
    bit [40:0] keys [$];
    bit [40:0] waiting_key;
    key_t      key;
    longint    seen;
    longint    covered;
    int        waited;
    quad = spread_quad(12'd0, 9'(next_layer()), 4'd0, 0, 2, 2, 3, 2, 2, 3, 3, 3);
    for (int lane = 0; lane < LANES; lane++) begin
      key = lane_key(quad, lane);
      keys.push_back(key.key);
    end
    mmu.miss_stall = 1'b1;
    seen = mmu.misses_seen;
    source.push(quad);
    waited = 0;
    while (mmu.misses_seen - seen < MISS_DEPTH && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    foreach (keys[index])
      mmu.unsolicited_fill(keys[index]);
    waited = 0;
    while (tru_tb_model::outstanding() != 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (tru_tb_model::outstanding() != 0 || mmu.misses_seen - seen != MISS_DEPTH)
      tru_tb_model::fail("bench error: the quad did not leave with every miss credit out");

    covered = mmu.changes_sent + 1;
    mmu.map_write(keys[0], tru_tb_model::fresh_translation(keys[0], 1'b1));
    while (mmu.changes_sent < covered || mmu.inflight.size() != 0)
      @(posedge clk);
    // the quad that waits is taken after the change has taken effect, so it is not counted
    cycles(20);
    waiting     = tile_quad(12'd0, 9'(next_layer()), 4'd0, 1, 1, 0);
    waiting_key = quad_key(waiting);
    source.push(waiting);
    cycles(100);
    if (mmu.changes_completed >= covered)
      tru_tb_model::fail("R21: a completion was sent with no miss credit");
    mmu.miss_stall = 1'b0;
    while (mmu.changes_completed < covered && mmu.misses_for(waiting_key) == 0)
      @(posedge clk);
    if (mmu.changes_completed < covered)
      tru_tb_model::fail("R21: a miss went out ahead of a completion that was due");
    wait_idle();
    wait_changes_complete("R21 completion without a credit");
  endtask

  // Design Review R8: a full miss queue, exhausted credits on both ports, and replays beside the drain
  task automatic run_queue_full();
    int        sent;
    int        empty;
    bit [40:0] pending_key;
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]      = 4'd6;
    tru_tb_model::resident_from_of[12'd0] = 0;
    tru_tb_model::tail_lod_of[12'd1]      = 4'd6;
    tru_tb_model::resident_from_of[12'd1] = 1;
    mmu.reset_delay = 4;
    bring_up(0);
    // Design Review R13: the MMU left reset four cycles after the unit
    miss_after_late_mmu(3);
    mmu.reset_delay = 0;

    // 32 new keys behind a slow MMU: lanes wait without an entry, half of them reissue
    mmu.round_trip = 250;
    for (int quad = 0; quad < 8; quad++)
      source.push(spread_quad(12'(quad % 2), 9'(next_layer()), 4'd0, 0, 0, 0, 1, 0, 0, 1, 1, 1));
    wait_idle();

    // Protocol Models pipeline_queue_full (queue_full_head): the head waits without an entry
    // while younger quads hold every entry, filled and resident
    for (int younger = 14; younger <= 22; younger += 2) begin
      mmu.round_trip = 120;
      source.push(tile_quad(12'd1, 9'(next_layer()), 4'd0, 2, 2, 0));
      for (int quad = 0; quad < younger; quad++)
        source.push(tile_quad(12'd0, 9'(next_layer()), 4'd0, quad % 8, 6, 0));
      wait_idle();
    end

    // A FILL for a key whose miss waits for a credit fills the entry, and the miss is never sent
    mmu.miss_stall = 1'b1;
    for (int quad = 0; quad < 3; quad++)
      source.push(spread_quad(12'd0, 9'(next_layer()), 4'd0, 0, 4, 4, 5, 4, 4, 5, 5, 5));
    cycles(200);
    pending_key = quad_key(tile_quad(12'd0, 9'(fresh_layer), 4'd0, 5, 5, 0));
    if (mmu.misses_for(pending_key) != 0)
      tru_tb_model::fail("bench error: the last key's miss was sent without a credit");
    mmu.unsolicited_fill(pending_key);
    cycles(100);
    mmu.miss_stall = 1'b0;
    wait_idle();
    if (mmu.misses_for(pending_key) != 0)
      tru_tb_model::fail("a miss was sent for a key whose FILL came before it");

    // The same with the credit returning around the FILL's write-back slot
    mmu.round_trip = 20;
    for (int offset = 0; offset <= 10; offset++)
      case_fill_against_credit(offset);
    if (credit_offsets_at_slot == 0 || credit_offsets_without_miss == 0)
      tru_tb_model::fail("bench error: the credit sweep missed the write-back slot");

    // miss credits exhausted while the MMU stops taking misses
    mmu.round_trip = 20;
    mmu.miss_stall = 1'b1;
    sent = int'(mmu.misses_seen);
    for (int quad = 0; quad < 6; quad++)
      source.push(spread_quad(12'(quad % 2), 9'(next_layer()), 4'd0, 0, 2, 2, 3, 2, 2, 3, 3, 3));
    cycles(400);
    if (int'(mmu.misses_seen) - sent != MISS_DEPTH)
      tru_tb_model::fail($sformatf("%0d misses sent on %0d credits", int'(mmu.misses_seen) - sent, MISS_DEPTH));
    mmu.miss_stall = 1'b0;
    wait_idle();

    // Design Review R21: a completion due while the MMU holds every miss credit waits for
    // one, and then goes ahead of a miss that waits too
    completion_without_credit();

    // replays for reissue beside a busy drain
    mmu.round_trip = 30;
    for (int quad = 0; quad < 400; quad++) begin
      if (quad % 4 == 1)
        source.push(tile_quad(12'd1, 9'(next_layer()), 4'd0, quad % 8, 4, 0));
      else
        source.push(tile_quad(12'd0, 9'd1, 4'd0, quad % 3, 5, 0));
    end
    wait_idle();

    // fill credits exhausted behind an invalidate-all, with ignored opcodes among the messages
    source.valid_percent = 60;
    for (int quad = 0; quad < 200; quad++)
      source.push(tile_quad(12'(quad % 2), 9'd3, 4'd0, quad % 4, 0, 0));
    invalidate_everything();
    empty = 0;
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode == 0 || opcode > 5)
        mmu.raw_message({4'(opcode), 124'({$urandom, $urandom, $urandom, $urandom})});
    for (int address = 0; address < 8; address++)
      mmu.region_write(8'(address), tru_tb_model::region_word(8'(address)));
    while (!mmu.idle() || source.pending() > 0) begin
      @(posedge clk);
      if (mmu.fill_credits == 0 && mmu.outgoing.size() > 0)
        empty++;
    end
    $display("the MMU waited %0d cycles without a fill credit", empty);
    if (empty == 0)
      tru_tb_model::fail("bench error: the fill credits never ran out");
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Fill landing under a stream of quads
  // ---------------------------------------------------------------------------

  // Every distinct first-lookup key of a stream missed exactly once
  task automatic expect_single_misses(quad_t stream [$], int trip);
    bit [40:0] keys [$];
    key_t      key;
    bit        seen;
    foreach (stream[i]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        key = lane_key(stream[i], lane);
        seen = 1'b0;
        foreach (keys[k])
          if (keys[k] == key.key)
            seen = 1'b1;
        if (!seen)
          keys.push_back(key.key);
      end
    end
    foreach (keys[k])
      if (mmu.misses_for(keys[k]) != 1)
        tru_tb_model::fail($sformatf("round trip %0d: key %011h missed %0d times", trip, keys[k],
                                     mmu.misses_for(keys[k])));
  endtask

  // Design Review R1: quads streaming onto a new tile while its fill lands, round trip 10 to 40 cycles
  task automatic run_fill_race();
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd5]      = 4'd6;
    tru_tb_model::resident_from_of[12'd5] = 0;
    tru_tb_model::tail_lod_of[12'd6]      = 4'd6;
    tru_tb_model::resident_from_of[12'd6] = 1;
    bring_up(0);
    sink.ready_percent   = 100;
    source.valid_percent = 100;
    // Protocol Models pipeline_r1 (fill_race_offset) and pipeline_settle (entry_free_settle):
    // every key of the stream misses once, however the fill falls against its lookups
    for (int trip = 10; trip <= 40; trip++) begin
      quad_t stream [$];
      mmu.round_trip = trip;
      for (int quad = 0; quad < 60 + trip; quad++) begin
        if (quad % 7 == 6)
          stream.push_back(spread_quad(12'd5, 9'(trip), 4'd5, 0, trip % 8, 1 + trip / 8, trip % 8, 1 + trip / 8,
                                       trip % 8 + 4, 1 + trip / 8, trip % 8, 1 + trip / 8));
        else
          stream.push_back(tile_quad(12'd5, 9'(trip), 4'd5, trip % 8, 1 + trip / 8, 0));
      end
      foreach (stream[i])
        source.push(stream[i]);
      wait_idle();
      expect_single_misses(stream, trip);
    end
    for (int trip = 10; trip <= 40; trip += 3) begin
      quad_t stream [$];
      mmu.round_trip = trip;
      for (int quad = 0; quad < 40 + trip; quad++)
        stream.push_back(tile_quad(12'd6, 9'(trip), 4'd6, trip % 8, 1 + trip / 8, 0));
      foreach (stream[i])
        source.push(stream[i]);
      wait_idle();
      expect_single_misses(stream, trip);
    end

    // Second FILL on a filled entry, swept across the drain of its last waiters
    mmu.round_trip = 20;
    for (int offset = -6; offset <= 4; offset++)
      case_repeated_fill(offset, offset + 6);
    if (!gaps_seen.exists(4) || !gaps_missed.exists(3))
      tru_tb_model::fail("bench error: the repeated fill sweep missed the write-back slot");

    // A lookup joining an entry in its refill's write-back slot, swept across the slot
    for (int offset = -16; offset <= 2; offset++)
      case_join_at_slot(offset, 0);
    for (int gap = -1; gap <= 2; gap++)
      if (!join_gaps_seen.exists(gap))
        tru_tb_model::fail($sformatf("bench error: the join sweep took no Q %0d edges before the refill", gap));

    // The same join with K allocated behind 1 to 15 other new keys, so that K's entry
    // is not the first free one
    for (int ahead = 1; ahead < MISS_ENTRIES; ahead++) begin
      join_gaps_seen.delete();
      for (int offset = -1; offset <= 2; offset++)
        case_join_at_slot(offset, ahead);
      if (!join_gaps_seen.exists(0))
        tru_tb_model::fail($sformatf("bench error: the join sweep behind %0d keys took no Q at the refill", ahead));
    end
  endtask

  // Third of the first three consecutive edges with req_ready low
  function automatic longint third_bubble();
    for (int edge_index = 2; edge_index < low_edges.size(); edge_index++)
      if (low_edges[edge_index] == low_edges[edge_index - 2] + 2)
        return low_edges[edge_index];
    return -1;
  endfunction

  // A FILL of K lands while K's miss waits for a credit, and the credit returns at a swept
  // offset. The queue changes at the end of the write-back slot, three edges after the third
  // bubble, and a miss sent in a later cycle reaches the port two edges after the slot or later.
  task automatic case_fill_against_credit(int offset);
    bit [40:0] key;
    longint    bubble;
    mmu.miss_stall = 1'b1;
    source.push(spread_quad(12'd0, 9'(next_layer()), 4'd0, 0, 4, 4, 5, 4, 4, 5, 5, 5));
    cycles(50);
    key = quad_key(tile_quad(12'd0, 9'(next_layer()), 4'd0, 6, 6, 0));
    source.push(tile_quad(12'd0, 9'(fresh_layer), 4'd0, 6, 6, 0));
    cycles(50);
    if (mmu.misses_for(key) != 0)
      tru_tb_model::fail("bench error: a miss was sent without a credit");

    low_edges.delete();
    key_miss_edges.delete();
    watch_key   = key;
    watch_edges = 1'b1;
    mmu.unsolicited_fill(key);
    cycles(offset);
    mmu.miss_stall = 1'b0;
    wait_idle();
    watch_edges = 1'b0;

    bubble = third_bubble();
    if (bubble < 0) begin
      tru_tb_model::fail($sformatf("bench error: FILL against a credit, offset %0d: no bubbles", offset));
      return;
    end
    if (key_miss_edges.size() == 0) begin
      $display("FILL against a credit, offset %0d: no miss", offset);
      credit_offsets_without_miss++;
    end else begin
      $display("FILL against a credit, offset %0d: miss %0d edges after the third bubble", offset,
               key_miss_edges[0] - bubble);
      if (key_miss_edges[0] - bubble == 4)
        credit_offsets_at_slot++;
      if (key_miss_edges.size() > 1 || key_miss_edges[0] - bubble > 4)
        tru_tb_model::fail($sformatf("FILL against a credit, offset %0d: key %011h missed %0d edges after the third bubble",
                                     offset, key, key_miss_edges[key_miss_edges.size() - 1] - bubble));
    end
  endtask

  // A second FILL of K lands on K's filled entry while the entry's last waiters drain, with K
  // evicted from its bank and lookups of K up to the FILL's bubbles. The write-back slot issues
  // three edges after the third bubble, and the last waiter is merged at its drain read, two
  // edges before its result is taken. A waiter merged no earlier than the cycle before the
  // slot keeps the entry in use at the slot, so the entry must then stay for two more cycles
  // and no lookup of K may miss again.
  task automatic case_repeated_fill(int offset, int index);
    bit [8:0]  layer;
    quad_t     older;
    quad_t     waiting;
    bit [40:0] key;
    bit [40:0] evict_first;
    bit [40:0] evict_second;
    longint    bubble;
    longint    last_waiter;
    int        gap;
    int        misses;
    layer        = 9'(300 + 3 * index);
    older        = tile_quad(12'd5, 9'd299, 4'd5, 2, 1, 0);
    waiting      = tile_quad(12'd5, layer, 4'd5, 5, 9, 0);
    key          = quad_key(waiting);
    evict_first  = quad_key(tile_quad(12'd5, layer + 9'd1, 4'd5, 5, 9, 0));
    evict_second = quad_key(tile_quad(12'd5, layer + 9'd2, 4'd5, 5, 9, 0));
    if (key_bank(evict_first) != key_bank(key) || key_set(evict_first) != key_set(key) ||
        key_bank(evict_second) != key_bank(key) || key_set(evict_second) != key_set(key) ||
        key_bank(quad_key(older)) == key_bank(key))
      tru_tb_model::fail("bench error: repeated fill keys misplaced");

    source.push(older);
    wait_idle();

    // Waiters on K behind three results held at the port
    sink.hold(1000000);
    for (int quad = 0; quad < 3; quad++)
      source.push(older);
    for (int quad = 0; quad < 3; quad++)
      source.push(waiting);
    while (mmu.misses_for(key) == 0 || !mmu.idle())
      @(posedge clk);
    cycles(10);

    // Evict K from both ways of its set
    mmu.unsolicited_fill(evict_first);
    mmu.unsolicited_fill(evict_second);
    while (!mmu.idle())
      @(posedge clk);
    cycles(10);

    // Release the results and send the second FILL of K, with lookups of K around its bubbles
    low_edges.delete();
    taken_edges.delete();
    watch_edges = 1'b1;
    if (offset < 0) begin
      mmu.unsolicited_fill(key);
      for (int quad = 0; quad < 12; quad++)
        source.push(waiting);
      cycles(-offset);
      sink.hold(0);
    end else begin
      sink.hold(0);
      cycles(offset);
      mmu.unsolicited_fill(key);
      for (int quad = 0; quad < 12; quad++)
        source.push(waiting);
    end
    wait_idle();
    watch_edges = 1'b0;

    bubble = third_bubble();
    if (bubble < 0 || taken_edges.size() < 6) begin
      tru_tb_model::fail($sformatf("bench error: repeated fill offset %0d: no bubbles or too few results", offset));
      return;
    end
    last_waiter = taken_edges[5];
    gap         = int'(last_waiter - bubble);
    misses      = mmu.misses_for(key);
    $display("repeated fill offset %0d: last waiter taken %0d edges after the third bubble, %0d misses",
             offset, gap, misses);
    gaps_seen[gap] = 1'b1;
    if (misses > 1)
      gaps_missed[gap] = 1'b1;
    if (gap >= 4 && misses != 1)
      tru_tb_model::fail($sformatf("repeated fill offset %0d: key %011h missed %0d times with its entry in use at the write-back slot",
                                   offset, key, misses));
  endtask

  // ---------------------------------------------------------------------------
  // Lookup that joins an entry in its write-back slot
  // ---------------------------------------------------------------------------

  // A miss of the key beyond the count given, and its FILL taken
  task automatic wait_miss_taken(bit [40:0] key, int earlier);
    int waited;
    waited = 0;
    while (mmu.misses_for(key) == earlier || !mmu.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        tru_tb_model::fail($sformatf("bench error: no miss for key %011h", key));
        finish_run();
      end
    end
  endtask

  // An INVALIDATE of K whose write-back slot falls on the drain merge of K's last
  // waiters returns K's entry to miss to send with no waiter left. K then misses
  // again while no quad looks it up. The refill of K is held in the MMU model.
  // Returns whether that state was reached: a second miss of K, with every quad
  // returned while the refill waits.
  task automatic entry_without_waiters(quad_t older, quad_t ahead [$], quad_t first, int offset,
                                       output bit reached);
    bit [40:0] key;
    int        misses;
    key = quad_key(first);
    source.push(older);
    wait_idle();
    misses = mmu.misses_for(key);

    sink.hold(1000000);
    source.push(older);
    foreach (ahead[quad])
      source.push(ahead[quad]);
    source.push(first);
    wait_miss_taken(key, misses);
    cycles(10);

    mmu.fill_hold = 1'b1;
    if (offset < 0) begin
      mmu.invalidate(key, 1'b0, '0);
      cycles(-offset);
      sink.hold(0);
    end else begin
      sink.hold(0);
      cycles(offset);
      mmu.invalidate(key, 1'b0, '0);
    end
    cycles(60);
    reached = mmu.misses_for(key) == misses + 2 && tru_tb_model::outstanding() == 0;
    $display("entry without waiters, offset %0d: %0d misses of K, %0d quads in the unit", offset,
             mmu.misses_for(key) - misses, tru_tb_model::outstanding());
    if (!reached) begin
      mmu.fill_hold = 1'b0;
      wait_idle();
    end
  endtask

  bit join_gaps_seen [int];
  int join_reach_offset = -14;
  int join_attempts     = 0;

  // New keys of one join attempt, four distinct keys a quad, rows below K's
  function automatic void new_key_quads(bit [8:0] layer, int row, int count, ref quad_t quads [$]);
    quad_t quad;
    int    left;
    quads.delete();
    left = count;
    for (int index = 0; left > 0; index++) begin
      quad = spread_quad(12'd5, layer, 4'd5, 0, 8, row + index, 9, row + index, 10, row + index,
                         11, row + index);
      for (int lane = 0; lane < LANES; lane++)
        if (lane >= left)
          quad.tap[lane] = quad.tap[0];
      quads.push_back(quad);
      left -= LANES;
    end
  endfunction

  // With K's entry in miss to send, no waiter and its refill held, a lone quad Q on K is
  // taken at a swept offset against the refill. Taken at the edge that takes the refill,
  // Q issues two slots before the bank write and classifies in its write-back slot, so
  // it joins the entry in the next cycle, while the entry settles.
  // Sixteen new keys follow, and results are held until at least 15 of them have missed
  // and their FILLs are taken, so every entry that is free by then is taken. Q must leave
  // with K's tile, which fails if K's entry freed under Q and a new key took it.
  // With ahead above 0, that many new keys are looked up just before K first misses, so
  // that K takes another entry than the first free one.
  task automatic case_join_at_slot(int offset, int ahead);
    quad_t     older;
    quad_t     first;
    quad_t     leading [$];
    quad_t     trailing [$];
    bit [40:0] key;
    bit [40:0] trailing_keys [$];
    key_t      new_key;
    bit [8:0]  layer;
    int        row;
    bit        reached;
    longint    accepted;
    int        gap;
    int        attempt;
    int        misses;
    int        taken;
    int        waited;
    older   = tile_quad(12'd5, 9'd298, 4'd5, 2, 1, 0);
    reached = 1'b0;
    attempt = 0;
    while (!reached && attempt < 25) begin
      // a fresh layer or row block for every attempt, so that every key is new
      layer = 9'(20 + join_attempts % 480);
      row   = 9 + 24 * (join_attempts / 480);
      join_attempts++;
      first = tile_quad(12'd5, layer, 4'd5, 6, row, 0);
      new_key_quads(layer, row + 1, ahead, leading);
      entry_without_waiters(older, leading, first, join_reach_offset, reached);
      if (!reached)
        join_reach_offset = (join_reach_offset >= 10) ? -14 : join_reach_offset + 1;
      attempt++;
    end
    if (!reached) begin
      tru_tb_model::fail($sformatf("bench error: join offset %0d behind %0d keys: no entry without waiters",
                                   offset, ahead));
      return;
    end
    key    = quad_key(first);
    misses = mmu.misses_for(key);

    // Q behind a result held at the port, against the held refill
    sink.hold(1000000);
    source.push(older);
    cycles(10);
    low_edges.delete();
    key_fill_edges.delete();
    watch_key   = key;
    watch_edges = 1'b1;
    if (offset < 0) begin
      mmu.fill_hold = 1'b0;
      cycles(-offset);
      source.push(tile_quad(12'd5, layer, 4'd5, 6, row, 0));
    end else begin
      source.push(tile_quad(12'd5, layer, 4'd5, 6, row, 0));
      cycles(offset);
      mmu.fill_hold = 1'b0;
    end
    while (!mmu.idle() || source.pending() > 0)
      @(posedge clk);
    watch_edges = 1'b0;
    accepted = tru_tb_model::last_accept;
    gap      = (key_fill_edges.size() == 1) ? int'(key_fill_edges[0] - accepted) : 1000;

    // Sixteen new keys while the results are held
    cycles(10);
    new_key_quads(layer, row + 6, MISS_ENTRIES, trailing);
    trailing_keys.delete();
    foreach (trailing[quad]) begin
      source.push(trailing[quad]);
      for (int lane = 0; lane < LANES; lane++) begin
        new_key = lane_key(trailing[quad], lane);
        trailing_keys.push_back(new_key.key);
      end
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      taken = 0;
      foreach (trailing_keys[index])
        if (mmu.misses_for(trailing_keys[index]) > 0)
          taken++;
    end while ((taken < MISS_ENTRIES - 1 || !mmu.idle()) && waited < 5000);
    if (waited >= 5000)
      tru_tb_model::fail($sformatf("bench error: join offset %0d behind %0d keys: %0d of the new keys missed",
                                   offset, ahead, taken));
    cycles(10);
    sink.hold(0);
    wait_idle();

    join_gaps_seen[gap] = 1'b1;
    $display("join at the slot, offset %0d behind %0d keys: Q taken %0d edges before the refill, %0d misses of K after the refill, %0d new keys missed with results held",
             offset, ahead, gap, mmu.misses_for(key) - misses, taken);
    if (gap == 1000)
      tru_tb_model::fail($sformatf("bench error: join offset %0d: %0d refills of K", offset, key_fill_edges.size()));
    if (mmu.misses_for(key) != misses)
      tru_tb_model::fail($sformatf("join offset %0d: key %011h missed again after its refill", offset, key));
  endtask

  // ---------------------------------------------------------------------------
  // Oldest quad without a miss-queue entry
  // ---------------------------------------------------------------------------

  // Hold the fills until the 16 entries are taken and the head's key has had time to
  // classify, then check that the head's key found no entry
  task automatic fill_queue_then_release(bit [40:0] held_keys [$], bit [40:0] head_key, string what);
    longint seen;
    int     waited;
    seen   = mmu.misses_seen;
    waited = 0;
    while (mmu.misses_seen - seen < held_keys.size() && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    cycles(60);
    foreach (held_keys[index])
      if (mmu.misses_for(held_keys[index]) != 1)
        tru_tb_model::fail($sformatf("%s: key %011h of a younger quad sent %0d misses before the fills",
                                     what, held_keys[index], mmu.misses_for(held_keys[index])));
    if (mmu.misses_for(head_key) != 0)
      tru_tb_model::fail($sformatf("bench error: %s: the oldest quad's key %011h found a free entry", what, head_key));
    mmu.fill_hold = 1'b0;
    wait_idle();
    if (mmu.misses_for(head_key) != 1)
      tru_tb_model::fail($sformatf("%s: %0d misses for the oldest quad's key", what, mmu.misses_for(head_key)));
  endtask

  // Design Review R17: the oldest quad reissues from a cached nonresident tile while four
  // younger quads, each with four new keys in four banks, take all 16 entries. Its coarser
  // key misses with the queue full, and the held fills then return resident. In the second
  // case older quads take the entries on tail keys that fault, the oldest quad left behind
  // them misses with the queue full, and younger quads wait on the same tail keys, whose
  // fills complete them nonresident with no reissue left.
  task automatic run_queue_head();
    quad_t     head;
    bit [40:0] head_key;
    bit [40:0] coarser_key;
    bit [40:0] held [$];
    quad_t     younger [4];
    quad_t     older [4];
    key_t      key;
    int        layer;
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]      = 4'd8;
    tru_tb_model::resident_from_of[12'd0] = 1;
    tru_tb_model::tail_lod_of[12'd1]      = 4'd8;
    tru_tb_model::resident_from_of[12'd1] = 0;
    tru_tb_model::tail_lod_of[12'd2]      = 4'd2;
    tru_tb_model::resident_from_of[12'd2] = 0;
    tru_tb_model::tail_resident_of[12'd2] = 1'b0;
    bring_up(0);
    mmu.round_trip       = 20;
    source.valid_percent = 100;
    sink.ready_percent   = 100;

    for (int round = 0; round < 4; round++) begin
      // the head's level-0 tile is cached nonresident, its level-1 tile is new
      head        = tile_quad(12'd0, 9'(next_layer()), 4'd0, 5 + round, 5, 0);
      head_key    = quad_key(head);
      key         = tile_key(head.handle, head.tail_lod, 8'h77, head.tap[0].u, head.tap[0].v, head.tap[0].layer, 8'h10);
      coarser_key = key.key;
      mmu.unsolicited_fill(head_key);
      while (!mmu.idle())
        @(posedge clk);
      cycles(10);

      held.delete();
      for (int quad = 0; quad < 4; quad++) begin
        layer = next_layer();
        younger[quad] = spread_quad(12'd1, 9'(layer), 4'd0, 0, 2, 2, 3, 2, 2, 3, 3, 3);
        for (int lane = 0; lane < LANES; lane++) begin
          key = lane_key(younger[quad], lane);
          held.push_back(key.key);
        end
      end
      mmu.fill_hold = 1'b1;
      source.push(head);
      foreach (younger[quad])
        source.push(younger[quad]);
      fill_queue_then_release(held, coarser_key, $sformatf("R17 reissue, round %0d", round));
      if (mmu.misses_for(head_key) != 0)
        tru_tb_model::fail("R17: the cached nonresident tile missed");
    end

    // older quads on 16 tail keys that fault, the oldest quad behind them, and younger
    // quads on the same tail keys
    for (int round = 0; round < 2; round++) begin
      held.delete();
      for (int quad = 0; quad < 4; quad++) begin
        older[quad] = footprint(12'd2, 9'd0, 4'd0, 14'(100 * quad), 14'(60 * round), {4'(2 + quad % 3), 4'(quad)});
        for (int lane = 0; lane < LANES; lane++) begin
          older[quad].tap[lane].layer = 9'(next_layer());
          key = lane_key(older[quad], lane);
          held.push_back(key.key);
        end
      end
      head     = tile_quad(12'd1, 9'(next_layer()), 4'd0, 6, 6, 0);
      head_key = quad_key(head);
      mmu.fill_hold = 1'b1;
      foreach (older[quad])
        source.push(older[quad]);
      source.push(head);
      foreach (older[quad])
        source.push(older[quad]);
      fill_queue_then_release(held, head_key, $sformatf("R17 faults, round %0d", round));
    end
    if (tru_tb_model::status_count[STATUS_FAULT] != 2 * 2 * 16 ||
        tru_tb_model::status_count[STATUS_COARSER] != 4 * 4)
      tru_tb_model::fail($sformatf("R17: %0d fault lanes (expected 64) and %0d coarser lanes (expected 16)",
                                   tru_tb_model::status_count[STATUS_FAULT], tru_tb_model::status_count[STATUS_COARSER]));
  endtask

  // ---------------------------------------------------------------------------
  // Macros left stale by power-up and by rst_n
  // ---------------------------------------------------------------------------

  // Quads over four handles and five layers, spread over the region map, at levels 0 to 2
  function automatic quad_t stale_quad(int index);
    quad_t quad;
    int    level;
    level = index % 3;
    quad  = tile_quad(12'(index % 4), 9'(index % 5), 4'(index % 2), 0, 0, level);
    for (int lane = 0; lane < LANES; lane++) begin
      quad.tap[lane].u = 14'(((index * 1031) % 16) * 1024 + lane * 37 + (index % 7) * 8);
      quad.tap[lane].v = 14'(((index * 577) % 16) * 1024 + lane * 53 + (index % 5) * 8);
    end
    return quad;
  endfunction

  // Tags of the keys the run will look up first, placed in the scrambled bank macros
  function automatic void plant_keys(quad_t quads [$]);
    key_t key;
    foreach (quads[index])
      for (int lane = 0; lane < LANES; lane++) begin
        key = lane_key(quads[index], lane);
        tru_tb_model::planted_keys.push_back(key.key);
      end
  endfunction

  // Design Review R18, part one: rst_n in traffic with K cached as P1 and regions written,
  // K mapped to P2 and the MMU reset meanwhile, and a REGION_WRITE and a FILL at the first
  // edge at which the unit takes a message after the reset
  task automatic stale_core_reset(quad_t quads [$], bit fill_first);
    quad_t        quad_k;
    quad_t        quad_fill;
    quad_t        quad_region;
    bit [40:0]    key_k;
    bit [40:0]    key_fill;
    bit [7:0]     address;
    bit [31:0]    word;
    translation_t remapped;
    int           misses_k;
    int           misses_fill;
    key_t         key;

    // K is cached as P1, and the regions of the quads clamp
    quad_k   = quads[fill_first ? 1 : 2];
    key_k    = quad_key(quad_k);
    source.push(quad_k);
    wait_idle();
    foreach (quads[index])
      mmu.region_write(region_address(quads[index].handle, quads[index].tap[0]), {8{4'(1 + index % 2)}});
    wait_idle();

    // the FILL installs a key the unit has never looked up, the REGION_WRITE a word no quad has read
    quad_fill   = tile_quad(12'd3, 9'(next_layer()), 4'd0, 9, 9, 0);
    key_fill    = quad_key(quad_fill);
    misses_fill = mmu.misses_for(key_fill);
    quad_region = footprint(12'd1, 9'd6, 4'd0, 14'(15 * 1024 + 200), 14'(15 * 1024 + 300), 8'h00);
    address     = region_address(quad_region.handle, quad_region.tap[0]);
    word        = {8{4'd2}};

    // rst_n falls in traffic
    mmu.round_trip       = 40;
    source.valid_percent = 100;
    sink.ready_percent   = 70;
    for (int pass = 0; pass < 3; pass++)
      foreach (quads[index])
        source.push(quads[index]);
    cycles(40);
    assert_reset_in_traffic(300);
    misses_k = mmu.misses_for(key_k);

    // the MMU remaps K while both are in reset and queues its first messages
    remapped = tru_tb_model::fresh_translation(key_k, 1'b1);
    tru_tb_model::set_translation(key_k, remapped);
    if (fill_first)
      mmu.send_on_release(fill_message(OPCODE_FILL, key_fill, tru_tb_model::translation(key_fill)));
    tru_tb_model::change_region(address, word, mmu.next_message);
    mmu.send_on_release(region_message(address, word));
    if (!fill_first)
      mmu.send_on_release(fill_message(OPCODE_FILL, key_fill, tru_tb_model::translation(key_fill)));
    release_core_reset();
    wait_ready_after_reset();
    sink.ready_percent = 100;
    wait_idle();
    if (mmu.release_sent_at != 3)
      tru_tb_model::fail($sformatf("bench error: the first message after rst_n was sampled at edge %0d after release",
                                   mmu.release_sent_at));
    cycles(12);

    // the FILL was kept, and the first quad for K misses and returns P2. Later quads may
    // miss on K again, because three of the keys share a set.
    source.push(quad_fill);
    wait_idle();
    if (mmu.misses_for(key_fill) != misses_fill)
      tru_tb_model::fail($sformatf("R18: the FILL taken at the first edge after rst_n (%s) was lost",
                                   fill_first ? "first message" : "after a REGION_WRITE"));
    source.push(quad_k);
    wait_idle();
    if (mmu.misses_for(key_k) != misses_k + 1)
      tru_tb_model::fail($sformatf("R18: the first quad for key K %011h after rst_n sent %0d misses, expected 1",
                                   key_k, mmu.misses_for(key_k) - misses_k));
    if (tru_tb_model::uses(key_k, remapped) == 0)
      tru_tb_model::fail("R18: key K did not return the tile the MMU mapped during the reset");

    // the REGION_WRITE clamps and every other word is zero
    source.push(quad_region);
    foreach (quads[index])
      source.push(quads[index]);
    wait_idle();
  endtask

  // Design Review R18: every bank and region macro holds random words when the power-on
  // reset ends, with the tags of the first keys planted in them, so every first lookup
  // must miss and no region may clamp before the MMU writes it
  task automatic run_stale();
    quad_t     quads [$];
    key_t      key;
    bit [40:0] keys [$];
    bit        seen;
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    for (int handle = 0; handle < 4; handle++) begin
      tru_tb_model::tail_lod_of[12'(handle)]      = 4'd8;
      tru_tb_model::resident_from_of[12'(handle)] = 0;
    end
    tru_tb_model::reset_registers();
    tru_tb_model::core_reset_config();
    tru_tb_model::clear_regions();
    for (int index = 0; index < 48; index++)
      quads.push_back(stale_quad(index));
    plant_keys(quads);

    power_on_reset(1'b0);
    wait_ready_after_reset();
    mmu.round_trip = 30;
    foreach (quads[index])
      source.push(quads[index]);
    wait_idle();
    foreach (quads[index])
      for (int lane = 0; lane < LANES; lane++) begin
        key  = lane_key(quads[index], lane);
        seen = 1'b0;
        foreach (keys[k])
          if (keys[k] == key.key)
            seen = 1'b1;
        if (!seen)
          keys.push_back(key.key);
      end
    foreach (keys[k])
      if (mmu.misses_for(keys[k]) != 1)
        tru_tb_model::fail($sformatf("R18: first lookup of key %011h after power-up sent %0d misses, expected 1",
                                     keys[k], mmu.misses_for(keys[k])));
    $display("%0d keys looked up after power-up, %0d planted in the bank macros", keys.size(),
             tru_tb_model::planted_keys.size());

    stale_core_reset(quads, 1'b0);
    stale_core_reset(quads, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  task automatic expect_counts(bit [31:0] first [8], bit [31:0] second [8], int expected [8], string what);
    string names [8];
    names = '{"quads", "passes", "hits", "misses", "reissues", "replays", "conflict passes", "fills"};
    for (int counter = 0; counter < 8; counter++)
      if (second[counter] - first[counter] != 32'(expected[counter]))
        tru_tb_model::fail($sformatf("%s: counter %s moved by %0d, expected %0d", what, names[counter],
                                     second[counter] - first[counter], expected[counter]));
  endtask

  localparam int LONG_BATCH = 32768;

  // Snapshots around batches whose counts follow from the cache's known contents
  task automatic check_counters();
    bit [31:0] first  [8];
    bit [31:0] second [8];
    int        expected [8];
    quad_t     fresh [$];
    quad_t     conflicts [$];
    quad_t     coarser [$];

    for (int quad = 0; quad < 8; quad++)
      fresh.push_back(tile_quad(12'd0, 9'(next_layer()), 4'd0, quad, 3, 0));
    for (int quad = 0; quad < 4; quad++)
      conflicts.push_back(spread_quad(12'd0, 9'd1, 4'd0, 0, quad, 5, quad + 4, 5, quad + 8, 5, quad + 12, 5));
    for (int quad = 0; quad < 4; quad++)
      coarser.push_back(tile_quad(12'd1, 9'd1, 4'd1, 2 * quad, 6, 0));

    // new tiles: every lane misses and completes at the drain
    wait_idle();
    snapshot(first);
    check_exact_counters(first, "snapshot");
    foreach (fresh[i])
      source.push(fresh[i]);
    wait_idle();
    snapshot(second);
    check_exact_counters(second, "snapshot");
    expected = '{8, 8, 0, 32, 0, 0, 0, 8};
    expect_counts(first, second, expected, "new tiles");

    // the same tiles again, all cached
    first = second;
    foreach (fresh[i])
      source.push(fresh[i]);
    wait_idle();
    snapshot(second);
    expected = '{8, 8, 32, 0, 0, 0, 0, 0};
    expect_counts(first, second, expected, "cached tiles");

    // four keys in one bank, cached
    foreach (conflicts[i])
      source.push(conflicts[i]);
    wait_idle();
    snapshot(first);
    foreach (conflicts[i])
      source.push(conflicts[i]);
    wait_idle();
    snapshot(second);
    expected = '{4, 16, 16, 0, 0, 0, 12, 0};
    expect_counts(first, second, expected, "bank conflicts");

    // a nonresident level and its resident parent, both cached
    foreach (coarser[i])
      source.push(coarser[i]);
    wait_idle();
    snapshot(first);
    foreach (coarser[i])
      source.push(coarser[i]);
    wait_idle();
    snapshot(second);
    check_exact_counters(second, "snapshot");
    expected = '{4, 8, 32, 0, 16, 0, 0, 0};
    expect_counts(first, second, expected, "cached reissues");

    // 131,072 hits carry the hit counter across bit 17
    first = second;
    for (int quad = 0; quad < LONG_BATCH; quad++)
      source.push(fresh[quad % 8]);
    wait_idle();
    snapshot(second);
    check_exact_counters(second, "snapshot");
    expected = '{LONG_BATCH, LONG_BATCH, 4 * LONG_BATCH, 0, 0, 0, 0, 0};
    expect_counts(first, second, expected, "long cached batch");
  endtask

  // Register access, frames for other nodes, commit, counters, and R6 with quads waiting
  task automatic run_ring();
    bit [7:0] shapes [FORMATS];
    bit [7:0] header;
    bit [7:0] command;
    bit [7:0] data;
    bit [7:0] first;
    bit [7:0] second;
    int       format;
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]      = 4'd6;
    tru_tb_model::resident_from_of[12'd0] = 0;
    tru_tb_model::tail_lod_of[12'd1]      = 4'd6;
    tru_tb_model::resident_from_of[12'd1] = 1;
    bring_up(0);

    // reset values
    for (int index = 0; index < FORMATS; index++)
      read_expect(REG_SHAPE + 7'(index), 8'h77, "reset");
    read_expect(REG_REISSUE_LIMIT, 8'h03, "reset");
    read_expect(REG_CONTROL, 8'h00, "reset");
    read_expect(REG_STATUS, 8'h00, "reset");
    for (int address = 'h20; address < 'h40; address++)
      read_expect(7'(address), 8'h00, "reset");
    for (int address = 'h13; address < 'h20; address++)
      read_expect(7'(address), 8'h00, "unused");
    for (int address = 'h40; address < 'h80; address += 5)
      read_expect(7'(address), 8'h00, "unused");

    // frames for other nodes
    ring_run(RING_PASS, 8'h01, 8'h80, 8'h12, 1'b0, "");
    ring_run(RING_PASS, 8'h02, 8'h10, 8'h34, 1'b0, "");
    ring_run(RING_PASS, 8'h7f, 8'h85, 8'h56, 1'b0, "");
    ring_run(RING_PASS, 8'h80, 8'h80, 8'h78, 1'b0, "");
    ring_run(RING_PASS, 8'h83, 8'h01, 8'h9a, 1'b0, "");
    ring_run(RING_PASS, 8'h80, 8'h00, 8'h00, 1'b0, "");
    read_expect(REG_SHAPE, 8'h77, "after a write for another node");
    read_expect(REG_SHAPE + 7'd5, 8'h77, "after a write for another node");

    // a write frame cut short after its command byte writes nothing
    ring_run(RING_PARTIAL, 8'h00, {1'b1, REG_SHAPE + 7'd2}, 8'h00, 1'b0, "");
    read_expect(REG_SHAPE + 7'd2, 8'h77, "after a frame cut short");

    // every writable register
    for (int index = 0; index < FORMATS; index++) begin
      shapes[index] = {4'($urandom_range(4, 7)), 4'($urandom_range(4, 7))};
      write_shape(index, shapes[index]);
    end
    write_limit(8'hfd);
    for (int index = 0; index < FORMATS; index++)
      read_expect(REG_SHAPE + 7'(index), shapes[index], "read back");
    read_expect(REG_REISSUE_LIMIT, 8'h05, "read back");

    // read-only and unused registers ignore writes
    ring_write(REG_STATUS, 8'hff);
    ring_write(REG_COUNT + 7'd3, 8'hff);
    ring_write(7'h55, 8'hff);
    ring_write(REG_CONTROL, 8'h00);
    read_expect(REG_STATUS, 8'h00, "after a write");
    read_expect(REG_COUNT + 7'd3, 8'h00, "after a write");
    read_expect(7'h55, 8'h00, "after a write");
    read_expect(REG_CONTROL, 8'h00, "after a write");

    // commit and traffic on the new shapes
    commit_config();
    read_expect(REG_STATUS, 8'h00, "after commit");
    source.valid_percent = 80;
    sink.ready_percent   = 80;
    mmu.round_trip       = 30;
    push_random(300, 2, 2, 2, 4);
    wait_idle();
    source.valid_percent = 100;
    sink.ready_percent   = 100;

    check_counters();

    // Design Review R6, R19: a shape write and commit while quads of that format wait on a long
    // miss, then writes to SHAPE[3], SHAPE[9] and REISSUE_LIMIT and a second COMMIT while the
    // first is pending. The writes reach only the working registers and the second COMMIT is
    // ignored, so quads after the first commit use its shapes, and the writes take effect at
    // the next commit.
    format = 9;
    mmu.round_trip = 400;
    for (int quad = 0; quad < 6; quad++)
      source.push(tile_quad(12'd0, 9'(next_layer()), 4'(format), 3, 3, 0));
    while (source.pending() > 0)
      @(posedge clk);
    cycles(20);
    first = (shapes[format] == 8'h45) ? 8'h54 : 8'h45;
    write_shape(format, first);
    tru_tb_model::commit_started();
    ring_write(REG_CONTROL, 8'h01);
    read_expect(REG_STATUS, 8'h01, "commit behind waiting quads");
    tru_tb_model::require_newest_from(tru_tb_model::cycle);
    second = (shapes[3][3:0] == 4'd5) ? {shapes[3][7:4], 4'd7} : {shapes[3][7:4], 4'd5};
    write_shape(3, second);
    write_shape(format, 8'h66);
    write_limit(8'h07);
    ring_write(REG_CONTROL, 8'h01);
    read_expect(REG_SHAPE + 7'd3, second, "SHAPE[3] written during a pending commit");
    read_expect(REG_SHAPE + 7'(format), 8'h66, "SHAPE[9] written during a pending commit");
    read_expect(REG_REISSUE_LIMIT, 8'h07, "REISSUE_LIMIT written during a pending commit");
    for (int quad = 0; quad < 6; quad++) begin
      source.push(tile_quad(12'd0, 9'(next_layer()), 4'(format), 3, 3, 0));
      source.push(tile_quad(12'd1, 9'd2, 4'd3, quad, 1, 0));
    end
    wait_status_clear(0, "commit behind waiting quads");
    tru_tb_model::commit_finished();
    read_expect(REG_STATUS, 8'h00, "after a COMMIT written while one was pending");
    mmu.round_trip = 30;
    for (int quad = 0; quad < 24; quad++)
      source.push(tile_quad(12'(quad % 2), 9'd2, 4'(quad % 2 == 0 ? 3 : format), quad % 6, 2, 0));
    wait_idle();
    tru_tb_model::require_newest_from(FOREVER);

    // the second commit takes the writes made while the first was pending
    commit_config();
    tru_tb_model::require_newest_from(tru_tb_model::cycle);
    for (int quad = 0; quad < 24; quad++)
      source.push(tile_quad(12'(quad % 2), 9'd2, 4'(quad % 2 == 0 ? 3 : format), quad % 6, 2, 0));
    wait_idle();
    tru_tb_model::require_newest_from(FOREVER);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  // rst_n falls 300 ps before an edge at which a quad and a result transfer and
  // the MMU has misses and messages in flight, when such a cycle comes

  task automatic assert_reset_in_traffic(int limit);
    int waited;
    int fills;
    int messages;
    bit found;
    waited = 0;
    do begin
      before_edge();
      waited++;
      fills    = mmu.fills.size();
      messages = mmu.inflight.size();
      found    = req_valid && req_ready && res_valid && fills > 0 && messages > 0 && source.pending() > 1;
    end while (!found && waited < limit);
    $display("rst_n falls at %0t after %0d cycles of search: request transfer %0d, result offered %0d, misses awaiting fills %0d, messages in the unit %0d",
             $realtime, waited, req_valid && req_ready, res_valid, fills, messages);
    hold_core_reset(6);
  endtask

  task automatic core_reset_in_traffic(bit during_handshake);
    longint released;
    longint ready_cycle;
    int     waited;
    if (source.pending() == 0)
      push_random(1, 2, 2, 2, 6);
    if (during_handshake) begin
      assert_reset_in_traffic(2000);
    end else begin
      before_edge();
      hold_core_reset(6);
    end
    source.watch_first = 1'b1;
    source.first_after_reset_accept = -1;
    release_core_reset();
    released = tru_tb_model::cycle;

    // the held quad must be taken in the first cycle req_ready is high
    waited = 0;
    @(posedge clk);
    while (!(req_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        tru_tb_model::fail("req_ready did not rise after rst_n alone");
        finish_run();
      end
    end
    ready_cycle = tru_tb_model::cycle;
    @(negedge clk);
    if (source.first_after_reset_accept != ready_cycle)
      tru_tb_model::fail($sformatf("the waiting quad was not taken in the first cycle req_ready was high after rst_n (%0d, taken %0d)",
                                   ready_cycle, source.first_after_reset_accept));
    if (waited + 1 > 302)
      tru_tb_model::fail($sformatf("req_ready rose %0d cycles after rst_n was released, the limit is 302", waited + 1));
    $display("rst_n released at cycle %0d, req_ready high %0d cycles after", released, waited + 1);
  endtask

  // Design Review R7, R13, R19, R20: rst_n alone in traffic, the first access after it, a late
  // MMU reset, and the committed configuration through the reset
  task automatic run_core_reset();
    bit [7:0]  shapes [4];
    bit [7:0]  shape;
    bit [31:0] counts [8];
    quad_t     cached;
    bit [40:0] key;
    int        misses;
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]      = 4'd6;
    tru_tb_model::resident_from_of[12'd0] = 0;
    tru_tb_model::tail_lod_of[12'd1]      = 4'd6;
    tru_tb_model::resident_from_of[12'd1] = 1;
    mmu.reset_delay = 5;
    bring_up(1);
    // Design Review R13: the MMU left reset five cycles after the unit
    miss_after_late_mmu(1);
    mmu.reset_delay = 0;

    for (int format = 0; format < 4; format++)
      write_shape(format, {4'(4 + format), 4'(7 - format)});
    write_limit(8'h02);
    commit_config();

    // working registers that differ from the committed set, which the core reset must not load
    for (int format = 0; format < 4; format++) begin
      shapes[format] = {4'(7 - format), 4'(5 + format % 3)};
      write_shape(format, shapes[format]);
    end
    write_limit(8'h04);

    // Design Review R7, R20: req_valid high across the asserting edge, 300 ps after rst_n falls
    cached = tile_quad(12'd0, 9'd7, 4'd0, 1, 1, 0);
    source.push(cached);
    mmu.round_trip       = 60;
    source.valid_percent = 100;
    sink.ready_percent   = 70;
    push_random(400, 2, 2, 2, 6);
    cycles(300);
    core_reset_in_traffic(1'b1);
    wait_idle();
    snapshot(counts);
    check_exact_counters(counts, "after rst_n");
    for (int format = 0; format < 4; format++)
      read_expect(REG_SHAPE + 7'(format), shapes[format], "after rst_n alone");

    // the reset sweep cleared the cache
    key    = quad_key(cached);
    misses = mmu.misses_for(key);
    source.push(cached);
    wait_idle();
    if (mmu.misses_for(key) != misses + 1)
      tru_tb_model::fail("a key cached before rst_n hit after it");

    // again with results held back and misses outstanding, and the MMU released late
    mmu.reset_delay = 9;
    push_random(300, 2, 2, 2, 12);
    cycles(200);
    sink.hold(400);
    cycles(100);
    core_reset_in_traffic(1'b0);
    sink.hold(0);
    wait_idle();
    miss_after_late_mmu(2);
    mmu.reset_delay = 0;

    // a commit pending at the reset completes with the load that follows it
    for (int format = 0; format < 4; format++) begin
      shapes[format] = {4'(4 + format % 2), 4'(4 + format % 3)};
      write_shape(format, shapes[format]);
    end
    push_random(100, 2, 2, 2, 6);
    cycles(50);
    sink.hold(100000);
    cycles(50);
    tru_tb_model::commit_started();
    ring_write(REG_CONTROL, 8'h01);
    read_expect(REG_STATUS, 8'h01, "commit held by results");
    @(negedge clk);
    core_reset(5);
    sink.hold(0);
    wait_ready_after_reset();
    wait_status_clear(0, "commit pending at rst_n");
    tru_tb_model::commit_finished();
    push_random(200, 2, 2, 2, 6);
    wait_idle();
    snapshot(counts);
    check_exact_counters(counts, "after rst_n during a commit");

    // Design Review R19: SHAPE[3] written and no other register when rst_n is pulsed
    shape = {tru_tb_model::committed.shape[3][7:4], (tru_tb_model::committed.shape[3][3:0] == 4'd5) ? 4'd7 : 4'd5};
    write_shape(3, shape);
    mmu.round_trip = 60;
    for (int quad = 0; quad < 60; quad++)
      source.push(tile_quad(12'(quad % 2), 9'(quad % 3), 4'd3, quad % 6, 2, quad % 2));
    cycles(40);
    core_reset_in_traffic(1'b0);
    for (int quad = 0; quad < 60; quad++)
      source.push(tile_quad(12'(quad % 2), 9'(quad % 3), 4'd3, quad % 6, 2, quad % 2));
    wait_idle();
    read_expect(REG_SHAPE + 7'd3, shape, "SHAPE[3] written before rst_n");

    run_short_resets();
  endtask

  // ---------------------------------------------------------------------------
  // rst_n pulses of one and two edges
  // ---------------------------------------------------------------------------

  // The interface asks for three edges, but the synchronizer passes a shorter
  // pulse as a core reset of as many cycles, so the unit must drop and sweep
  // as after a full one. The pin falls and rises at one phase after an edge.
  task automatic short_core_reset(int edges, realtime phase);
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    core_release = tru_tb_model::cycle;
    #(phase);
    rst_n = 1'b1;
    tru_tb_model::core_reset_config();
  endtask

  int short_cases = 0;

  // Traffic at the pulse: 0 lookups, misses and replays in flight, 1 a FILL taken a few
  // edges before, 2 a pending COMMIT and a ring read of the register it copies
  task automatic short_reset_case(int edges, int phase_index, int kind);
    realtime   phase;
    quad_t     cached;
    quad_t     waiting;
    bit [40:0] key;
    bit [31:0] counts [8];
    bit [7:0]  shape;
    int        misses;
    int        read_id;
    int        waited;
    int        delay;
    longint    ready_cycle;
    string     what;
    phase = (phase_index == 0) ? INPUT_DELAY : (phase_index == 1) ? clk_period * 0.5 : clk_period - RESET_LEAD;
    what  = $sformatf("rst_n pulse of %0d edges at %0.2f ns after an edge, %s", edges, phase,
                      (kind == 0) ? "lookups in flight" : (kind == 1) ? "a FILL in the unit" :
                      "a commit pending and a ring read in flight");

    // A key cached before the pulse
    cached = tile_quad(12'd1, 9'(100 + 9 * kind + 3 * phase_index + edges), 4'd2, 3, 2, 0);
    key    = quad_key(cached);
    source.push(cached);
    wait_idle();
    misses = mmu.misses_for(key);

    mmu.round_trip       = 30 + 7 * phase_index;
    source.valid_percent = 100;
    sink.ready_percent   = 80;
    case (kind)
      0: begin
        push_random(120, 2, 2, 2, 6);
        cycles(40 + 5 * phase_index + edges);
        before_edge();
      end
      1: begin
        push_random(120, 2, 2, 2, 6);
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
        end while (!(fill_valid && fill_data[127:124] == OPCODE_FILL) && waited < 2000);
        if (waited >= 2000)
          tru_tb_model::fail($sformatf("bench error: %s: no FILL sent", what));
        delay = 2 * phase_index + edges;
        cycles(delay);
      end
      default: begin
        shape = {4'(4 + (phase_index + edges) % 4), 4'(7 - phase_index)};
        write_shape(4, shape);
        push_random(60, 2, 2, 2, 6);
        cycles(30);
        sink.hold(100000);
        cycles(30);
        tru_tb_model::commit_started();
        ring_write(REG_CONTROL, CONTROL_COMMIT);
        read_id = ring.post(RING_READ, 8'h00, {1'b0, REG_SHAPE + 7'd4}, shape, 1'b1, what);
        cycles(4 + 8 * phase_index + 4 * edges);
      end
    endcase

    // The waiting quad must be taken at the first edge with req_ready high
    if (source.pending() == 0)
      push_random(1, 2, 2, 2, 6);
    short_core_reset(edges, phase);
    source.watch_first = 1'b1;
    source.first_after_reset_accept = -1;
    sink.hold(0);

    // The unit takes no transfer before the second edge after the release
    waited = 0;
    repeat (3) @(posedge clk);
    while (!(req_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        tru_tb_model::fail($sformatf("%s: req_ready did not rise", what));
        finish_run();
      end
    end
    ready_cycle = tru_tb_model::cycle;
    @(negedge clk);
    if (source.first_after_reset_accept != ready_cycle)
      tru_tb_model::fail($sformatf("%s: the waiting quad was not taken at the first edge with req_ready high (%0d, taken %0d)",
                                   what, ready_cycle, source.first_after_reset_accept));
    waited = int'(ready_cycle - core_release);
    if (waited > 302)
      tru_tb_model::fail($sformatf("%s: req_ready rose %0d cycles after rst_n was released, the limit is 302",
                                   what, waited));
    if (kind == 2) begin
      while (ring.completed < read_id)
        @(negedge clk);
      wait_status_clear(0, what);
      tru_tb_model::commit_finished();
      tru_tb_model::require_newest_from(tru_tb_model::cycle);
      for (int quad = 0; quad < 20; quad++)
        source.push(tile_quad(12'(quad % 2), 9'(quad % 3), 4'd4, 1 + quad % 4, 1 + quad % 3, quad % 3));
    end
    push_random(60, 2, 2, 2, 6);
    wait_idle();
    tru_tb_model::require_newest_from(FOREVER);

    // The sweep cleared the cache, and the counters restarted at the pulse
    source.push(cached);
    wait_idle();
    if (mmu.misses_for(key) != misses + 1)
      tru_tb_model::fail($sformatf("%s: a key cached before the pulse hit after it", what));
    snapshot(counts);
    check_exact_counters(counts, what);
    short_cases++;
    $display("%s: req_ready high %0d cycles after release", what, waited);
  endtask

  task automatic run_short_resets();
    sink.ready_percent = 80;
    for (int edges = 1; edges <= 2; edges++)
      for (int phase_index = 0; phase_index < 3; phase_index++)
        for (int kind = 0; kind < 3; kind++)
          short_reset_case(edges, phase_index, kind);
    if (short_cases != 18)
      tru_tb_model::fail($sformatf("bench error: %0d of 18 short rst_n cases ran", short_cases));
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone
  // ---------------------------------------------------------------------------

  // Release between edges, so the node leaves reset at the second edge after release
  task automatic ring_reset_now(int length);
    if (length < 3)
      tru_tb_model::fail($sformatf("bench error: ring_rst_n held for %0d edges", length));
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #(ring_period * 0.45);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
  endtask

  task automatic ring_reset_pulse(int length);
    before_ring_edge();
    ring_reset_now(length);
  endtask

  // Design Review R6, R19, R20: ring_rst_n alone with non-default shapes, lanes waiting on
  // misses and a frame in the node, the committed set it leaves, and both resets
  task automatic run_ring_reset();
    bit [7:0]  core_shapes [4];
    bit [7:0]  value;
    bit [31:0] counts [8];
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]      = 4'd6;
    tru_tb_model::resident_from_of[12'd0] = 0;
    tru_tb_model::tail_lod_of[12'd1]      = 4'd6;
    tru_tb_model::resident_from_of[12'd1] = 1;
    bring_up(0, 1'b1);

    // a 64-texel width where the reset shape has 128: u = 300 keys column 4, not 2
    for (int format = 0; format < 4; format++) begin
      core_shapes[format] = {4'(5 + format % 2), 4'(6 - format % 2)};
      write_shape(format, core_shapes[format]);
    end
    write_limit(8'h02);
    commit_config();
    for (int format = 0; format < 4; format++)
      write_shape(format, 8'h77);
    write_limit(8'h03);
    snapshot(counts);

    mmu.round_trip       = 150;
    source.valid_percent = 100;
    sink.ready_percent   = 70;
    push_random(600, 2, 2, 2, 12);
    cycles(400);
    if (tru_tb_model::outstanding() == 0 || mmu.fills_waiting() == 0)
      tru_tb_model::fail("bench error: no lanes waiting on misses at the ring reset");

    // Design Review R20: ring_rst_n falls 300 ps before the edge that takes the second byte
    // of a frame for another node, whose first byte is on ring_out
    void'(ring.post(RING_LOSSY, 8'h05, 8'h91, 8'h3c, 1'b0, "frame cut by ring_rst_n"));
    wait (ring_in_valid === 1'b1);
    before_ring_edge();
    $display("ring_rst_n falls at %0t with ring_out_valid %b", $realtime, ring_out_valid);
    ring_reset_now(3);
    tru_tb_model::ring_reset_registers();

    // the first frame starts at the third edge after release, the first the node takes
    read_expect(REG_SHAPE, core_shapes[0], "first access after ring_rst_n");
    for (int format = 0; format < 4; format++)
      read_expect(REG_SHAPE + 7'(format), core_shapes[format], "after ring_rst_n alone");
    read_expect(REG_REISSUE_LIMIT, 8'h02, "after ring_rst_n alone");
    read_expect(REG_STATUS, 8'h00, "after ring_rst_n alone");
    for (int address = 'h20; address < 'h40; address += 3)
      read_expect(7'(address), 8'h00, "counts after ring_rst_n alone");
    wait_idle();

    // Design Review R19: the committed set took the core's configuration too, so a
    // commit with no write leaves the core as it is
    commit_config();
    tru_tb_model::require_newest_from(tru_tb_model::cycle);
    for (int quad = 0; quad < 80; quad++)
      source.push(tile_quad(12'(quad % 2), 9'(quad % 2), 4'(quad % 4), quad % 5, quad % 3, quad % 3));
    wait_idle();
    tru_tb_model::require_newest_from(FOREVER);

    // Design Review R22: a commit racing a ring reset may or may not take effect, and STATUS
    // bit 3 says that it must be written again
    push_random(300, 2, 2, 2, 12);
    cycles(200);
    write_shape(1, 8'h74);
    tru_tb_model::commit_started();
    ring_write(REG_CONTROL, CONTROL_COMMIT);
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();
    settle_after_ring_reset("commit racing ring_rst_n");
    wait_idle();

    // CLEAR alone, then committed again
    ring_write(REG_CONTROL, CONTROL_CLEAR);
    tru_tb_model::clear_lost();
    read_expect(REG_STATUS, 8'h00, "after CLEAR");
    write_shape(0, 8'h66);
    write_shape(5, 8'h56);
    commit_config();
    read_expect(REG_STATUS, 8'h00, "after a commit");
    push_random(200, 2, 2, 2, 12);
    for (int quad = 0; quad < 20; quad++)
      source.push(tile_quad(12'(quad % 2), 9'(quad % 3), 4'd5, 1 + quad % 4, 1 + quad % 3, quad % 2));
    wait_idle();

    commit_cancelled_by_ring_reset();
    writes_during_read_back();
    ring_streams_through_reset();
    both_resets_ring_first();
  endtask

  // Design Review R22: a COMMIT pending behind quads that wait on a 400-cycle miss is
  // cancelled by ring_rst_n alone. The core cannot have taken it, so the registers read back
  // the old shape, STATUS bit 3 is set, and the core takes quads again on the old shape. The
  // shape written again and committed with CLEAR then takes effect.
  task automatic commit_cancelled_by_ring_reset();
    bit [7:0] old_shape;
    bit [7:0] new_shape;
    old_shape = tru_tb_model::current_config().shape[9];
    new_shape = (old_shape == 8'h45) ? 8'h54 : 8'h45;
    mmu.round_trip = 400;
    for (int quad = 0; quad < 6; quad++)
      source.push(tile_quad(12'd0, 9'(next_layer()), 4'd9, 3, 3, 0));
    while (source.pending() > 0)
      @(posedge clk);
    cycles(20);
    write_shape(9, new_shape);
    tru_tb_model::commit_started();
    ring_write(REG_CONTROL, CONTROL_COMMIT);
    read_expect(REG_STATUS, 8'h01, "COMMIT behind a 400-cycle miss");
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();
    settle_after_ring_reset("COMMIT cancelled by ring_rst_n");
    read_expect(REG_SHAPE + 7'd9, old_shape, "SHAPE[9] after its COMMIT was cancelled");
    tru_tb_model::require_newest_from(tru_tb_model::cycle);
    for (int quad = 0; quad < 12; quad++)
      source.push(tile_quad(12'(quad % 2), 9'd2, 4'(quad % 2 == 0 ? 3 : 9), quad % 6, 2, 0));
    wait_idle();
    tru_tb_model::require_newest_from(FOREVER);

    mmu.round_trip = 60;
    write_shape(9, new_shape);
    commit_and_clear();
    read_expect(REG_STATUS, 8'h00, "COMMIT with CLEAR after the cancelled one");
    tru_tb_model::require_newest_from(tru_tb_model::cycle);
    for (int quad = 0; quad < 12; quad++)
      source.push(tile_quad(12'(quad % 2), 9'd2, 4'(quad % 2 == 0 ? 3 : 9), quad % 6, 2, 0));
    wait_idle();
    tru_tb_model::require_newest_from(FOREVER);
  endtask

  // Design Review R22: writes and a COMMIT while the read-back is pending. With clk at its
  // functional period the read-back lands before the first frame, so clk runs at 1 us across
  // this ring reset, and the core's cycles of the read-back then outlast several frames. The
  // refused writes must not show in a read, must set STATUS bit 3 and must leave the core's
  // configuration in the registers once the read-back lands.
  task automatic writes_during_read_back();
    real      saved_period;
    bit [7:0] core_shape;
    bit [7:0] written;
    bit [7:0] value;
    core_shape = tru_tb_model::current_config().shape[6];
    written    = (core_shape == 8'h45) ? 8'h54 : 8'h45;
    saved_period = clk_period;
    clk_period   = 1000.0;
    cycles(2);
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();

    // The ring controller is called directly, because the served requests are
    // waited for on clk edges, which are 1 us apart here
    ring.read_register(REG_STATUS, value);
    if (!value[STATUS_BIT_READBACK])
      tru_tb_model::fail($sformatf("bench error: STATUS %02h at the first frame with clk at 1 us, the read-back is not pending",
                                   value));
    ring.write_register(REG_SHAPE + 7'd6, written);
    ring.write_register(REG_REISSUE_LIMIT, 8'h06);
    ring.write_register(REG_CONTROL, CONTROL_COMMIT);
    tru_tb_model::write_refused();
    ring.read_register(REG_SHAPE + 7'd6, value);
    if (value == written)
      tru_tb_model::fail("SHAPE[6] written while the read-back was pending reads the written value");
    ring.read_register(REG_STATUS, value);
    if (value != 8'h0c)
      tru_tb_model::fail($sformatf("STATUS %02h after writes and a COMMIT while the read-back was pending, expected 0c",
                                   value));
    $display("writes while the read-back was pending: STATUS %02h after them", value);

    clk_period = saved_period;
    wait_status_clear(STATUS_BIT_READBACK, "read-back with clk at 1 us");
    settle_after_ring_reset("after writes refused during the read-back");
    read_expect(REG_SHAPE + 7'd6, core_shape, "SHAPE[6] after the read-back that refused its write");
    ring_write(REG_CONTROL, CONTROL_CLEAR);
    tru_tb_model::clear_lost();
    read_expect(REG_STATUS, 8'h00, "after CLEAR");
  endtask

  // One stream of back-to-back bytes through the release of ring_rst_n, byte
  // first_taken at the first edge out of reset, and the bytes that must leave
  task automatic ring_stream(bit [7:0] bytes [$], int first_taken, bit [7:0] expected [$], string what);
    bit [7:0] left [$];
    string    text;
    before_ring_edge();
    ring_rst_n = 1'b0;
    ring.stream_through_release(bytes, first_taken, ring_period * 0.45, left);
    tru_tb_model::ring_reset_registers();
    text = "";
    foreach (left[index])
      text = {text, $sformatf(" %02h", left[index])};
    $display("ring stream, %s: left the node:%s", what, left.size() == 0 ? " nothing" : text);
    if (left != expected)
      tru_tb_model::fail($sformatf("ring stream, %s: left the node:%s", what, left.size() == 0 ? " nothing" : text));
    read_expect(REG_STATUS, 8'(tru_tb_model::config_lost) << STATUS_BIT_LOST, what);
    read_expect(REG_SHAPE, tru_tb_model::ring_registers.shape[0], what);
    ring_run(RING_PASS, 8'h02, 8'h90, 8'h5a, 1'b0, what);
  endtask

  // Design Review R23: frames F and G back to back, with ring_rst_n released inside F. Read
  // as a header, F's data byte 0x02 would send G two nodes on as a write of 0x12 to register
  // 0. Nothing may leave the node before a cycle with ring_in_valid low, and the node must
  // then find the next frame. In the last two streams F's data byte 0x00 would be a header
  // for this node and G a write of 0x85 to SHAPE[0].
  task automatic ring_streams_through_reset();
    bit [7:0] first [$];
    bit [7:0] second [$];
    bit [7:0] none [$];
    first  = '{8'h05, 8'h83, 8'h02, 8'h80, 8'h12, 8'h34};
    second = '{8'h05, 8'h83, 8'h00, 8'h80, 8'h85, 8'h12};
    ring_stream(first, 2, none, "F's data byte at the first edge out of reset");
    ring_stream(first, 1, none, "F's command byte at the first edge out of reset");
    ring_stream(first, 3, none, "G's header at the first edge out of reset, F's data byte at the last edge in it");
    ring_stream(second, 2, none, "a data byte 0x00 at the first edge out of reset");
    ring_stream(second, 0, '{8'h04, 8'h83, 8'h00, 8'h80, 8'h85, 8'h12},
                "F's header at the first edge out of reset, after a gap");
    read_expect(REG_SHAPE, tru_tb_model::ring_registers.shape[0], "SHAPE[0] after the streams");
  endtask

  // Design Review R19, R22: both resets, and ring_rst_n released first while rst_n is held,
  // the usual bring-up order. The read-back finds the core in reset and gives both ring sets
  // their reset values at once. SHAPE[1], REISSUE_LIMIT and a COMMIT written then are kept,
  // STATUS bit 0 stays set until the load after rst_n, and a format 1 tap at u = 300 then
  // keys tile column 1 (256-texel width) where the reset shape gives column 2.
  task automatic both_resets_ring_first();
    longint ring_release_cycle;

    // STATUS bit 3 set by a commit that a ring reset cancels while results are held, for the
    // read-back from a core in reset to clear
    push_random(40, 2, 2, 2, 6);
    cycles(30);
    sink.hold(100000);
    cycles(30);
    write_shape(2, 8'h65);
    tru_tb_model::commit_started();
    ring_write(REG_CONTROL, CONTROL_COMMIT);
    read_expect(REG_STATUS, 8'h01, "COMMIT held by results");
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();
    sink.hold(0);
    settle_after_ring_reset("COMMIT held by results and cancelled by ring_rst_n");
    wait_idle();

    before_edge();
    hold_core_reset(3);
    before_ring_edge();
    ring_reset_now(3);
    ring_release_cycle = tru_tb_model::cycle;
    tru_tb_model::ring_reset_registers();

    // core still in reset; the read-back lands before the first frame
    read_expect(REG_STATUS, 8'h00, "after both resets, ring_rst_n released first");
    read_expect(REG_SHAPE + 7'd5, 8'h77, "SHAPE[5] after both resets");
    write_shape(1, 8'h88);
    write_limit(8'h05);
    read_expect(REG_SHAPE + 7'd1, 8'h88, "SHAPE[1] written while rst_n is held");
    read_expect(REG_REISSUE_LIMIT, 8'h05, "REISSUE_LIMIT written while rst_n is held");
    tru_tb_model::commit_started();
    ring_write(REG_CONTROL, CONTROL_COMMIT);
    read_expect(REG_STATUS, 8'h01, "COMMIT written while rst_n is held");

    // a second ring reset while rst_n is still held acts as a reset of both domains, and the
    // ring is configured again
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();
    read_expect(REG_STATUS, 8'h00, "second ring_rst_n while rst_n is held");
    read_expect(REG_SHAPE + 7'd1, 8'h77, "SHAPE[1] after a second ring_rst_n while rst_n is held");
    read_expect(REG_REISSUE_LIMIT, 8'h03, "REISSUE_LIMIT after a second ring_rst_n while rst_n is held");
    write_shape(1, 8'h88);
    write_limit(8'h05);
    tru_tb_model::commit_started();
    ring_write(REG_CONTROL, CONTROL_COMMIT);
    read_expect(REG_STATUS, 8'h01, "COMMIT written again while rst_n is held");

    $display("both resets: ring_rst_n released %0d cycles before rst_n, configured and committed in between",
             tru_tb_model::cycle - ring_release_cycle);
    release_core_reset();
    wait_ready_after_reset();
    wait_status_clear(STATUS_BIT_COMMIT, "COMMIT written while rst_n was held");
    read_expect(REG_STATUS, 8'h00, "after the load that follows rst_n");
    read_expect(REG_SHAPE + 7'd1, 8'h88, "SHAPE[1] after the load that follows rst_n");
    read_expect(REG_REISSUE_LIMIT, 8'h05, "REISSUE_LIMIT after the load that follows rst_n");
    tru_tb_model::require_newest_from(tru_tb_model::cycle);
    for (int quad = 0; quad < 8; quad++)
      source.push(footprint(12'(quad % 2), 9'(quad % 3), 4'd1, 14'd300, 14'(40 + 150 * quad), 8'h00));
    for (int quad = 0; quad < 40; quad++)
      source.push(tile_quad(12'(quad % 2), 9'(quad % 3), 4'd1, 1 + quad % 4, 1 + quad % 3, quad % 3));
    wait_idle();
    tru_tb_model::require_newest_from(FOREVER);
  endtask

  // ---------------------------------------------------------------------------
  // Tail fault status
  // ---------------------------------------------------------------------------

  // Results of FAULT_HANDLE name its tail tile, which the MMU holds nonresident
  localparam bit [11:0] FAULT_HANDLE = 12'd6;

  bit fault_up = 1'b0;

  task automatic fault_bring_up();
    if (fault_up)
      return;
    fault_up = 1'b1;
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]             = 4'd6;
    tru_tb_model::resident_from_of[12'd0]        = 0;
    tru_tb_model::tail_lod_of[12'd1]             = 4'd6;
    tru_tb_model::resident_from_of[12'd1]        = 1;
    tru_tb_model::tail_lod_of[FAULT_HANDLE]      = 4'd2;
    tru_tb_model::tail_resident_of[FAULT_HANDLE] = 1'b0;
    mmu.round_trip = 30;
    bring_up(0);
  endtask

  // Four lanes on the tail tile, one lookup and four fault lanes
  function automatic quad_t fault_quad();
    return footprint(FAULT_HANDLE, 9'd3, 4'd0, 14'd100, 14'd100, 8'h20);
  endfunction

  // Traffic without faults, with a fault quad every tenth quad when asked
  task automatic push_traffic(int count, bit faults);
    for (int quad = 0; quad < count; quad++) begin
      if (faults && quad % 10 == 9)
        source.push(fault_quad());
      else
        source.push(random_quad(2, 2, 1, 3));
    end
  endtask

  // Traffic on keys that the cache holds, so that results flow at the reset
  task automatic warm_traffic();
    push_traffic(150, 1'b1);
    wait_idle();
    push_traffic(300, 1'b1);
    cycles(60);
  endtask

  task automatic set_flag();
    longint results_before;
    results_before = tru_tb_model::fault_results;
    source.push(fault_quad());
    wait_idle();
    if (tru_tb_model::fault_results == results_before)
      tru_tb_model::fail("bench error: the fault quad returned no fault result");
  endtask

  // One fault result offered and held at the result port, with nothing else in the unit
  task automatic offer_fault(string what);
    int waited;
    wait_idle();
    sink.hold_for_release();
    source.push(fault_quad());
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (res_valid !== 1'b1 && waited < 2000);
    if (res_valid !== 1'b1)
      tru_tb_model::fail($sformatf("bench error: %s: no fault result offered", what));
  endtask

  // The held result transfers at the given clk edge after a time
  task automatic release_fault(realtime from, int at_edge, string what);
    longint results_before;
    int     waited;
    if (at_edge < 2)
      tru_tb_model::fail($sformatf("bench error: %s: a held result cannot transfer at clk edge %0d", what, at_edge));
    results_before = tru_tb_model::fault_results;
    sink.release_at(from, at_edge);
    waited = 0;
    while (tru_tb_model::fault_results == results_before && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    if (sink.released_edge != at_edge)
      tru_tb_model::fail($sformatf("bench error: %s: the fault result transferred at clk edge %0d after %0.3f ns, not %0d",
                                   what, sink.released_edge, from, at_edge));
    sink.releasing = 1'b0;
  endtask

  // ring_clk edges after a time, up to and including an edge
  function automatic int ring_edges_after(realtime from, realtime at_edge);
    int count;
    count = 0;
    for (realtime at = at_edge; at > from + 0.001; at -= ring_period)
      count++;
    return count;
  endfunction

  // Frames for the next burst
  bit [7:0] burst_commands [$];
  bit [7:0] burst_values [$];
  int       burst_gaps [$];

  function automatic void burst_start();
    burst_commands.delete();
    burst_values.delete();
    burst_gaps.delete();
  endfunction

  function automatic void burst_control(bit [7:0] value, int gap = 0);
    burst_commands.push_back({1'b1, REG_CONTROL});
    burst_values.push_back(value);
    burst_gaps.push_back(gap);
  endfunction

  function automatic void burst_status(int gap = 0);
    burst_commands.push_back({1'b0, REG_STATUS});
    burst_values.push_back(8'($urandom));
    burst_gaps.push_back(gap);
  endfunction

  task automatic wait_ring_idle();
    while (ring.completed < ring.posted)
      @(negedge clk);
  endtask

  task automatic send_burst();
    wait_ring_idle();
    ring.send_burst(burst_commands, burst_values, burst_gaps);
  endtask

  // A read of the last burst held to a value of bit 4, which the flag model must give too
  function automatic void expect_fault_bit(int index, bit expected, string what);
    bit value;
    value = ring.burst_data[index][STATUS_BIT_FAULT];
    if (value != expected)
      tru_tb_model::fail($sformatf("%s: STATUS bit 4 reads %0d at %0.3f ns, expected %0d", what, value,
                                   ring.burst_edges[index], expected));
    if (ring.burst_allowed[index] != (expected ? 2'b10 : 2'b01))
      tru_tb_model::fail($sformatf("bench error: %s: the flag model allows %b at %0.3f ns", what,
                                   ring.burst_allowed[index], ring.burst_edges[index]));
  endfunction

  function automatic void expect_status(int index, bit [7:0] expected, string what);
    if (ring.burst_data[index] != expected)
      tru_tb_model::fail($sformatf("%s: STATUS reads %02h at %0.3f ns, expected %02h", what,
                                   ring.burst_data[index], ring.burst_edges[index], expected));
    expect_fault_bit(index, expected[STATUS_BIT_FAULT], what);
  endfunction

  // A STATUS read on its own, held to a value of bit 4
  task automatic expect_flag(bit expected, string what);
    burst_start();
    burst_status();
    send_burst();
    expect_fault_bit(0, expected, what);
  endtask

  // ---------------------------------------------------------------------------
  // A fault sets STATUS bit 4
  // ---------------------------------------------------------------------------

  // Reads back to back while the fault result transfers 2 to 25 clk edges after
  // the first read's data byte. Every read at the fourth ring_clk edge after the
  // result or later returns 1, and every read sampled before it returns 0.
  task automatic run_fault_set();
    realtime fault_at;
    realtime at_edge;
    int      after;
    int      at_bound;
    int      one_early;
    string   what;
    fault_bring_up();
    expect_flag(1'b0, "after reset");
    at_bound  = 0;
    one_early = 0;
    for (int offset = 2; offset <= 25; offset++) begin
      what = $sformatf("fault result %0d clk edges after a read", offset);
      offer_fault(what);
      burst_start();
      burst_control(CONTROL_CLEAR_FAULT);
      for (int read = 0; read < 6; read++)
        burst_status();
      fork
        send_burst();
        begin
          wait (ring.burst_taken >= 2);
          release_fault(ring.burst_edges[1], offset, what);
        end
      join
      fault_at = tru_tb_model::last_fault_at;
      for (int index = 1; index < 7; index++) begin
        at_edge  = ring.burst_edges[index];
        after = ring_edges_after(fault_at, at_edge);
        if (after >= 4) begin
          expect_fault_bit(index, 1'b1, $sformatf("%s, read at ring_clk edge %0d after it", what, after));
          if (after == 4)
            at_bound++;
        end else if (after <= 2 && fault_at - (at_edge - 2.0 * ring_period) > tru_tb_model::SAMPLE_MARGIN) begin
          expect_fault_bit(index, 1'b0, $sformatf("%s, read at ring_clk edge %0d after it", what, after));
        end else if (after == 3 && ring.burst_allowed[index] == 2'b10) begin
          one_early++;
        end
      end
    end
    if (at_bound == 0 || one_early == 0)
      tru_tb_model::fail($sformatf("bench error: %0d reads at the fourth edge after a fault, %0d at the third held to 1",
                                   at_bound, one_early));
    $display("fault set: %0d reads at the fourth ring_clk edge after the result, %0d at the third held to 1",
             at_bound, one_early);
  endtask

  // ---------------------------------------------------------------------------
  // CLEAR and CLEAR_FAULT alone, and both
  // ---------------------------------------------------------------------------

  // STATUS bit 3 set by a SHAPE write refused while the read-back is pending.
  // The read-back lands before the first frame at the functional period, so
  // clk runs at 1 us across this ring reset.
  task automatic refuse_write(string what);
    real      saved_period;
    bit [7:0] value;
    saved_period = clk_period;
    clk_period   = 1000.0;
    cycles(2);
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();
    ring.read_register(REG_STATUS, value);
    if (!value[STATUS_BIT_READBACK])
      tru_tb_model::fail($sformatf("bench error: %s: STATUS %02h, the read-back is not pending", what, value));
    ring.write_register(REG_SHAPE + 7'd6, 8'h45);
    tru_tb_model::write_refused();
    clk_period = saved_period;
    wait_status_clear(STATUS_BIT_READBACK, what);
    settle_after_ring_reset(what);
  endtask

  // A write to CONTROL, then STATUS in the next frame and five edges later
  task automatic control_then_status(bit [7:0] control, bit [7:0] expected, string what);
    burst_start();
    burst_control(control);
    burst_status();
    burst_status(5);
    send_burst();
    expect_status(1, expected, $sformatf("%s, next frame", what));
    expect_status(2, expected, $sformatf("%s, later", what));
  endtask

  task automatic run_fault_clears();
    bit [31:0] counts [8];
    fault_bring_up();
    set_flag();
    burst_start();
    burst_status();
    send_burst();
    expect_status(0, 8'h10, "after a fault");

    refuse_write("refused write with bit 4 set");
    burst_start();
    burst_status();
    send_burst();
    expect_status(0, 8'h18, "after a refused write");
    control_then_status(CONTROL_CLEAR, 8'h10, "CLEAR alone");
    tru_tb_model::clear_lost();

    refuse_write("second refused write with bit 4 set");
    control_then_status(CONTROL_CLEAR_FAULT, 8'h08, "CLEAR_FAULT alone");

    set_flag();
    control_then_status(8'h00, 8'h18, "CONTROL 0x00 with both bits set");
    control_then_status(CONTROL_CLEAR | CONTROL_CLEAR_FAULT, 8'h00, "CLEAR and CLEAR_FAULT in one write");
    tru_tb_model::clear_lost();

    // bits 7:4 are ignored, and COMMIT and SNAPSHOT leave bit 4
    set_flag();
    control_then_status(8'hf0, 8'h10, "CONTROL bits 7:4");
    commit_config();
    snapshot(counts);
    control_then_status(8'h00, 8'h10, "after COMMIT and SNAPSHOT");
    control_then_status(8'hf8, 8'h00, "CLEAR_FAULT with bits 7:4");
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back CLEAR_FAULTs
  // ---------------------------------------------------------------------------

  // CLEAR_FAULT at W1 and again at W2, W1 + 3 or W1 + 5, with a fault result
  // transferred after the first clear edge. The second is held and sent at
  // W1 + 6, so bit 4 reads 0 from W2 + 6, and 1 at W2 + 5 when W2 is W1 + 3.
  task automatic run_fault_clear_pair();
    int    offsets [3];
    string what;
    int    cases;
    fault_bring_up();
    offsets = '{5, 14, 24};
    cases   = 0;
    for (int second = 0; second <= 2; second += 2) begin
      for (int read_gap = 2; read_gap <= 3; read_gap++) begin
        foreach (offsets[index]) begin
          what = $sformatf("CLEAR_FAULT at W1 and W1 + %0d, fault result %0d clk edges after W1, read at W2 + %0d",
                           3 + second, offsets[index], 3 + read_gap);
          set_flag();
          offer_fault(what);
          burst_start();
          burst_control(CONTROL_CLEAR_FAULT);
          burst_control(CONTROL_CLEAR_FAULT, second);
          burst_status(read_gap);
          burst_status();
          burst_status();
          fork
            send_burst();
            begin
              wait (ring.burst_taken >= 1);
              release_fault(ring.burst_edges[0], offsets[index], what);
            end
          join
          if (tru_tb_model::last_fault_at > ring.burst_edges[0] + 6.0 * ring_period)
            tru_tb_model::fail($sformatf("bench error: %s: the fault result came after the held clear was sent", what));
          if (read_gap == 3 || second == 0)
            expect_fault_bit(2, read_gap == 2, what);
          expect_fault_bit(3, 1'b0, $sformatf("%s, next frame", what));
          expect_fault_bit(4, 1'b0, $sformatf("%s, frame after", what));
          cases++;
        end
      end
    end
    $display("back-to-back CLEAR_FAULT: %0d cases", cases);
  endtask

  // ---------------------------------------------------------------------------
  // A fault result after the clear edge
  // ---------------------------------------------------------------------------

  // The clear edge C is the third or fourth clk edge after W, so results at
  // edges 4 to 29 after W are at C or 5 to 25 edges after it, and every one
  // must set the flag again. A result at edge 3 may be before C, so only the
  // flag model judges it.
  task automatic run_fault_after_clear();
    realtime fault_at;
    realtime at_edge;
    realtime sample;
    string   what;
    int      cleared;
    fault_bring_up();
    set_flag();
    cleared = 0;
    for (int offset = 3; offset <= 29; offset++) begin
      what = $sformatf("fault result %0d clk edges after CLEAR_FAULT", offset);
      offer_fault(what);
      burst_start();
      burst_control(CONTROL_CLEAR_FAULT);
      for (int read = 0; read < 4; read++)
        burst_status();
      fork
        send_burst();
        begin
          wait (ring.burst_taken >= 1);
          release_fault(ring.burst_edges[0], offset, what);
        end
      join
      fault_at = tru_tb_model::last_fault_at;
      for (int index = 1; index < 5; index++) begin
        at_edge   = ring.burst_edges[index];
        sample = at_edge - 2.0 * ring_period;
        if (offset >= 4 && ring_edges_after(fault_at, at_edge) >= 4) begin
          expect_fault_bit(index, 1'b1, what);
        end else if (sample > ring.burst_edges[0] + 4.0 * clk_period + tru_tb_model::SAMPLE_MARGIN &&
                     sample < fault_at - tru_tb_model::SAMPLE_MARGIN) begin
          expect_fault_bit(index, 1'b0, $sformatf("%s, before the result", what));
          cleared++;
        end
      end
      if (offset >= 4)
        expect_fault_bit(4, 1'b1, $sformatf("%s, last read", what));
    end
    if (cleared == 0)
      tru_tb_model::fail("bench error: no read between a clear edge and the fault result after it");
    $display("fault after CLEAR_FAULT: offsets 3 to 29, %0d reads between the clear and the result", cleared);
  endtask

  // ---------------------------------------------------------------------------
  // Resets with a clear in flight
  // ---------------------------------------------------------------------------

  task automatic show_traffic(string what);
    $display("%s at %0t: request transfer %0d, result offered %0d, misses awaiting fills %0d, messages in the unit %0d, quads in the unit %0d",
             what, $realtime, req_valid && req_ready, res_valid, mmu.fills.size(), mmu.inflight.size(),
             tru_tb_model::outstanding());
  endtask

  // CLEAR_FAULT at W, further reads, and rst_n falling 300 ps before clk edge
  // edge + 1 after W, held for six edges. Bit 4 reads 0 from the fourth ring_clk
  // edge after the core enters reset. With held, a second CLEAR_FAULT at W + 3
  // is pending at the reset.
  task automatic core_reset_with_clear(int at_edge, bit held);
    string what;
    what = $sformatf("rst_n %0d clk edges after CLEAR_FAULT", at_edge);
    if (held)
      what = {what, " with a second one held"};
    warm_traffic();
    burst_start();
    burst_control(CONTROL_CLEAR_FAULT);
    if (held)
      burst_control(CONTROL_CLEAR_FAULT);
    for (int read = 0; read < 8; read++)
      burst_status();
    fork
      send_burst();
      begin
        wait (ring.burst_taken >= 1);
        repeat (at_edge) @(posedge clk);
        #(clk_period - RESET_LEAD);
        show_traffic(what);
        hold_core_reset(6);
        release_core_reset();
      end
    join
    for (int index = 1; index < ring.burst_edges.size(); index++)
      if (burst_commands[index] == {1'b0, REG_STATUS} && ring_edges_after(core_entered_at, ring.burst_edges[index]) >= 4)
        expect_fault_bit(index, 1'b0, $sformatf("%s, read %0d", what, index));
    wait_ready_after_reset();
    wait_idle();
    expect_flag(1'b1, $sformatf("%s, faults after the reset", what));
    control_then_status(CONTROL_CLEAR_FAULT, 8'h00, $sformatf("%s, CLEAR_FAULT after the reset", what));
  endtask

  // CLEAR_FAULT at W and ring_rst_n falling 300 ps before W + 1, in traffic.
  // The request has risen, so the flag is cleared once.
  task automatic ring_reset_with_clear(string what);
    longint first;
    wait_ring_idle();
    ring.allow_partial = 1'b1;
    ring.send_frame(8'h00, {1'b1, REG_CONTROL}, CONTROL_CLEAR_FAULT, first);
    #(ring_period - RESET_LEAD - 1.0);
    show_traffic(what);
    ring_reset_now(3);
    tru_tb_model::ring_reset_registers();
    ring.received.delete();
    ring.frame_byte    = 0;
    ring.allow_partial = 1'b0;
  endtask

  task automatic run_fault_resets();
    int      edges [7];
    string   what;
    fault_bring_up();
    sink.ready_percent = 80;
    mmu.round_trip     = 40;

    // rst_n alone, before, at and after the clear edge and through the handshake
    edges = '{1, 2, 3, 6, 12, 24, 36};
    foreach (edges[index])
      core_reset_with_clear(edges[index], 1'b0);
    core_reset_with_clear(1, 1'b1);
    core_reset_with_clear(12, 1'b1);

    // ring_rst_n alone in traffic: cleared once, and set again by later faults
    push_traffic(150, 1'b0);
    wait_idle();
    set_flag();
    push_traffic(300, 1'b0);
    cycles(60);
    ring_reset_with_clear("ring_rst_n after CLEAR_FAULT in traffic");
    expect_flag(1'b0, "first frame after ring_rst_n with a clear in flight");
    push_traffic(100, 1'b1);
    wait_idle();
    expect_flag(1'b1, "faults after ring_rst_n");

    // ring_rst_n alone: a result just after the reset is not cleared again
    for (int offset = 2; offset <= 42; offset += 8) begin
      what = $sformatf("fault result %0d clk edges after ring_rst_n is released", offset);
      offer_fault(what);
      ring_reset_with_clear(what);
      release_fault($realtime, offset, what);
      burst_start();
      for (int read = 0; read < 6; read++)
        burst_status();
      send_burst();
      expect_fault_bit(5, 1'b1, what);
    end

    // ring_rst_n alone with a second CLEAR_FAULT held: it is dropped, and a
    // fault result between the clears stays seen
    set_flag();
    what = "ring_rst_n with a CLEAR_FAULT held";
    offer_fault(what);
    burst_start();
    burst_control(CONTROL_CLEAR_FAULT);
    burst_control(CONTROL_CLEAR_FAULT);
    ring.allow_partial = 1'b1;
    fork
      send_burst();
      begin
        wait (ring.burst_taken >= 1);
        release_fault(ring.burst_edges[0], 12, what);
      end
      begin
        wait (ring.burst_taken >= 2);
        #(ring_period - RESET_LEAD);
        ring_reset_now(3);
        tru_tb_model::ring_reset_registers();
      end
    join
    ring.allow_partial = 1'b0;
    expect_flag(1'b1, $sformatf("%s, first frame after it", what));
    control_then_status(CONTROL_CLEAR_FAULT, 8'h00, $sformatf("%s, CLEAR_FAULT written again", what));

    // both resets with a clear in flight
    warm_traffic();
    burst_start();
    burst_control(CONTROL_CLEAR_FAULT);
    send_burst();
    show_traffic("both resets after CLEAR_FAULT");
    before_edge();
    hold_core_reset(3);
    before_ring_edge();
    ring_reset_now(3);
    tru_tb_model::ring_reset_registers();
    expect_flag(1'b0, "first frame after both resets");
    release_core_reset();
    wait_ready_after_reset();
    wait_idle();
    expect_flag(1'b1, "faults after both resets");
    control_then_status(CONTROL_CLEAR_FAULT, 8'h00, "CLEAR_FAULT after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // The first frame after each reset
  // ---------------------------------------------------------------------------

  // Reads back to back with rst_n asserted after the second and released so
  // that the core leaves reset just before the data byte of frame 5, which is
  // a STATUS read or a CLEAR_FAULT
  task automatic first_frame_after_core_reset(bit clear, string what);
    burst_start();
    for (int frame = 0; frame < 5; frame++)
      burst_status();
    if (clear)
      burst_control(CONTROL_CLEAR_FAULT);
    else
      burst_status();
    for (int frame = 0; frame < 3; frame++)
      burst_status();
    fork
      send_burst();
      begin
        wait (ring.burst_taken >= 2);
        before_edge();
        rst_n = 1'b0;
        wait (ring.burst_taken >= 5);
        #(3.0 * ring_period - 2.8 - 0.37 * clk_period);
        release_core_reset();
      end
    join
    if (!clear)
      expect_fault_bit(5, 1'b0, what);
    expect_fault_bit(6, 1'b0, $sformatf("%s, next frame", what));
    wait_ready_after_reset();
    wait_idle();
  endtask

  task automatic run_fault_first_frame();
    longint first;
    fault_bring_up();

    // ring_rst_n alone, a read and then a clear as the first frame
    set_flag();
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();
    expect_flag(1'b1, "first frame after ring_rst_n alone");
    ring_reset_pulse(3);
    tru_tb_model::ring_reset_registers();
    control_then_status(CONTROL_CLEAR_FAULT, 8'h00, "CLEAR_FAULT in the first frame after ring_rst_n alone");

    // the same with a clear in flight at the reset, and a fault after its clear edge
    set_flag();
    offer_fault("first frame after ring_rst_n with a clear in flight");
    wait_ring_idle();
    ring.allow_partial = 1'b1;
    ring.send_frame(8'h00, {1'b1, REG_CONTROL}, CONTROL_CLEAR_FAULT, first);
    fork
      release_fault(ring.data_edge, 12, "first frame after ring_rst_n with a clear in flight");
      begin
        #(ring_period - RESET_LEAD - 1.0);
        ring_reset_now(3);
        tru_tb_model::ring_reset_registers();
      end
    join
    ring.received.delete();
    ring.frame_byte    = 0;
    ring.allow_partial = 1'b0;
    control_then_status(CONTROL_CLEAR_FAULT, 8'h00,
                        "CLEAR_FAULT in the first frame after ring_rst_n with a clear in flight");

    // rst_n alone
    set_flag();
    first_frame_after_core_reset(1'b0, "STATUS in the first frame after rst_n alone");
    set_flag();
    first_frame_after_core_reset(1'b1, "CLEAR_FAULT in the first frame after rst_n alone");
    set_flag();
    control_then_status(CONTROL_CLEAR_FAULT, 8'h00, "CLEAR_FAULT after the one in the first frame after rst_n");

    // both resets, the ring released first
    set_flag();
    before_edge();
    hold_core_reset(3);
    before_ring_edge();
    ring_reset_now(3);
    tru_tb_model::ring_reset_registers();
    expect_flag(1'b0, "first frame after both resets");
    release_core_reset();
    wait_ready_after_reset();
    wait_idle();
    set_flag();
    control_then_status(CONTROL_CLEAR_FAULT, 8'h00, "CLEAR_FAULT after both resets");
  endtask

  task automatic run_tail_fault();
    run_fault_set();
    run_fault_clears();
    run_fault_clear_pair();
    run_fault_after_clear();
    run_fault_resets();
    run_fault_first_frame();
  endtask

  // ---------------------------------------------------------------------------
  // SNAPSHOT and a short core reset
  // ---------------------------------------------------------------------------

  // Where rst_n falls against the edge S that takes the SNAPSHOT: a delay
  // after S, 0.3 ns before the clk edge that ends a given cycle after S, or a
  // delay before S, so that the write is taken while the pin is low
  typedef enum int { RESET_AFTER, RESET_ON_CYCLE, RESET_BEFORE } reset_place_t;

  typedef struct {
    reset_place_t place;
    realtime      delay;
    int           cycle;
    int           edges;
    int           gap;
  } snapshot_try_t;

  // New keys that miss, a nonresident level that replays for its reissue and
  // four keys in one bank, then hits on the new keys, so that every counter moves
  quad_t     count_quads [$];
  quad_t     count_hits [$];
  bit [31:0] count_reference [8];
  bit        reference_known = 1'b0;
  string     try_context = "";
  string     try_result  = "";

  // Figures of the run, by snapshot kind: 0 with rst_n, 1 without, 2 after a
  // clear within the two edges before it
  int        snapshot_tries  = 0;
  int        snapshot_failed = 0;
  int        phase_bins [10];
  int        first_held_low  = 100;
  int        first_held_high = -100;
  realtime   fall_low        = 1.0e9;
  realtime   fall_high       = -1.0e9;
  int        counts_before   = 0;
  int        counts_zero     = 0;
  int        last_set [3]    = '{0, 0, 0};
  int        bound_reads [3] = '{0, 0, 0};
  localparam int CLEAR_BOUND [3] = '{4, 4, 6};

  function automatic void burst_read(bit [6:0] address, int gap = 0);
    burst_commands.push_back({1'b0, address});
    burst_values.push_back(8'($urandom));
    burst_gaps.push_back(gap);
  endfunction

  function automatic void burst_counts();
    for (int index = 0; index < 32; index++)
      burst_read(REG_COUNT + 7'(index));
  endfunction

  // The eight counters from the last 32 frames of the last burst
  function automatic void burst_counters(output bit [31:0] counts [8]);
    int first;
    first = ring.burst_data.size() - 32;
    for (int counter = 0; counter < 8; counter++)
      counts[counter] = '0;
    if (first < 0)
      return;
    for (int counter = 0; counter < 8; counter++)
      for (int index = 0; index < 4; index++)
        counts[counter][8*index +: 8] = ring.burst_data[first + 4 * counter + index];
  endfunction

  function automatic bit same_counts(bit [31:0] first [8], bit [31:0] second [8]);
    for (int counter = 0; counter < 8; counter++)
      if (first[counter] != second[counter])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string counts_text(bit [31:0] counts [8]);
    string text;
    text = "";
    for (int counter = 0; counter < 8; counter++)
      text = {text, $sformatf(" %0d", counts[counter])};
    return text;
  endfunction

  // Time after the last clk edge, and clk edges from one time up to another
  function automatic realtime clk_phase(realtime at);
    realtime since;
    since = at - clk_period / 2.0;
    return since - $floor(since / clk_period) * clk_period;
  endfunction

  function automatic int clk_edges_between(realtime from, realtime to);
    return $rtoi($floor((to - clk_period / 2.0) / clk_period)) - $rtoi($floor((from - clk_period / 2.0) / clk_period));
  endfunction

  // Two STATUS reads of the last burst after a SNAPSHOT. The model holds bit 1
  // to the clear edge; here the other bits and the edges are recorded.
  function automatic int judge_status(realtime taken, int first, int kind, bit [7:0] clear_bits, string what);
    bit [7:0] value;
    int       after;
    int       set_until;
    set_until = 0;
    for (int index = first; index < first + 2 && index < ring.burst_data.size(); index++) begin
      value = ring.burst_data[index];
      after = tru_tb_model::ring_edges(taken, ring.burst_edges[index]);
      if ((value & clear_bits) != 8'h00)
        tru_tb_model::fail($sformatf("%s: STATUS reads %02h at ring_clk edge %0d after the SNAPSHOT%s", what, value,
                                     after, tru_tb_model::snapshot_context));
      if (value[STATUS_BIT_SNAPSHOT] && after > set_until)
        set_until = after;
      if (!value[STATUS_BIT_SNAPSHOT] && after == CLEAR_BOUND[kind])
        bound_reads[kind]++;
    end
    if (set_until > last_set[kind])
      last_set[kind] = set_until;
    return set_until;
  endfunction

  // A SNAPSHOT without a reset and the counts it gives. Variant 1 takes a
  // second SNAPSHOT after reads that find the first one clear, and variant 2
  // writes the second one or two edges after the first clears, so that its
  // clear may take until the fifth edge.
  task automatic snapshot_plain(int variant, int close, int gap, output bit [31:0] counts [8]);
    int written;
    int first;
    string what;
    what = $sformatf("SNAPSHOT without a reset, variant %0d", variant);
    tru_tb_model::snapshot_context = $sformatf(" (try %0d, %s)", snapshot_tries, what);
    burst_start();
    burst_control(CONTROL_SNAPSHOT);
    written = 0;
    if (variant == 1) begin
      burst_status();
      burst_status();
      burst_control(CONTROL_SNAPSHOT);
      written = 3;
    end else if (variant == 2) begin
      burst_control(CONTROL_SNAPSHOT, close);
      written = 1;
    end
    burst_status(gap);
    burst_status();
    first = burst_commands.size() - 2;
    burst_counts();
    send_burst();
    if (variant == 1)
      void'(judge_status(ring.burst_edges[0], 1, 1, 8'h0d, what));
    void'(judge_status(ring.burst_edges[written], first, (variant == 2) ? 2 : 1, 8'h0d, what));
    burst_counters(counts);
  endtask

  // The hits once the new keys are filled, and the counts since the reset,
  // which follow from the traffic and are the same after every reset. The
  // counts returned are those after a further batch of hits, which leaves them
  // apart from the COUNT registers.
  task automatic count_traffic(output bit [31:0] later [8]);
    bit [31:0] counts [8];
    int        variant;
    int        round;
    int        gap;
    wait_idle();
    foreach (count_hits[index])
      source.push(count_hits[index]);
    wait_idle();

    // first reads 3, 4 or 5 edges after the SNAPSHOT, and 3, 5 or 6 after a close one
    variant = snapshot_tries % 3;
    round   = snapshot_tries / 3;
    gap     = round % 3;
    if (variant == 2 && gap > 0)
      gap++;
    snapshot_plain(variant, 1 + round % 2, gap, counts);
    check_exact_counters(counts, "snapshot without a reset");
    if (!reference_known) begin
      count_reference = counts;
      reference_known = 1'b1;
    end else if (!same_counts(counts, count_reference))
      tru_tb_model::fail($sformatf("try %0d: counts after the traffic since the reset%s, after the first reset%s",
                                   snapshot_tries, counts_text(counts), counts_text(count_reference)));

    // one pass and four hits for each cached quad
    foreach (count_hits[index])
      source.push(count_hits[index]);
    wait_idle();
    later = counts;
    later[COUNT_QUADS]  += 32'(count_hits.size());
    later[COUNT_PASSES] += 32'(count_hits.size());
    later[COUNT_HITS]   += 32'(4 * count_hits.size());
  endtask

  // A SNAPSHOT with rst_n placed as planned and held for its edges. The quads
  // after the reset wait until both STATUS reads are taken.
  task automatic snapshot_with_reset(snapshot_try_t plan, bit [31:0] previous [8]);
    bit [31:0] counts [8];
    bit [31:0] zero [8];
    realtime   taken;
    realtime   fall;
    int        first_held;
    int        set_until;
    string     what;
    what = $sformatf("try %0d", snapshot_tries);
    burst_start();
    burst_control(CONTROL_SNAPSHOT);
    burst_status(plan.gap);
    burst_status();
    burst_counts();
    wait_ring_idle();
    fork
      ring.send_burst(burst_commands, burst_values, burst_gaps);
      begin
        if (plan.place == RESET_BEFORE) begin
          @(posedge ring_in_valid);
          #(3.0 * ring_period - 1.0 + plan.delay);
        end else begin
          wait (ring.burst_taken >= 1);
          if (plan.place == RESET_ON_CYCLE) begin
            repeat (plan.cycle) @(posedge clk);
            #(clk_period - RESET_LEAD);
          end else begin
            #(plan.delay);
          end
        end
        fall = $realtime;
        fork
          begin
            hold_core_reset(plan.edges);
            release_core_reset();
          end
          begin
            wait (ring.burst_taken >= 1);
            taken      = ring.burst_edges[0];
            first_held = clk_edges_between(taken, fall) + 1;
            try_context = $sformatf(" (try %0d: SNAPSHOT edge %0.3f ns after a clk edge, rst_n %0.3f ns after it for %0d clk edges from clk edge %0d after it, first read %0d edges after the frame)",
                                    snapshot_tries, clk_phase(taken), fall - taken, plan.edges, first_held, plan.gap);
            tru_tb_model::snapshot_context = try_context;
          end
        join
        wait_ready(4000);
        if (tru_tb_model::cycle - core_release > 302)
          tru_tb_model::fail($sformatf("%s: req_ready rose %0d cycles after rst_n was released, the limit is 302", what,
                                       tru_tb_model::cycle - core_release));
        wait (ring.burst_taken >= 3);
        foreach (count_quads[index])
          source.push(count_quads[index]);
      end
    join

    // STATUS bit 1 by the model, bit 0 free while the core loads after the reset
    set_until = judge_status(taken, 1, 0, 8'h0c, what);
    try_result = (set_until > 0) ? $sformatf("bit 1 read set at edge %0d", set_until) : "bit 1 read clear";
    burst_counters(counts);
    foreach (zero[counter])
      zero[counter] = '0;
    if (same_counts(counts, previous)) begin
      counts_before++;
      try_result = {try_result, ", COUNT from before the reset"};
    end else if (same_counts(counts, zero)) begin
      counts_zero++;
      try_result = {try_result, ", COUNT zero"};
    end else begin
      tru_tb_model::fail($sformatf("COUNT after the reset%s, neither the counts from before it%s nor zero%s",
                                   counts_text(counts), counts_text(previous), tru_tb_model::snapshot_context));
      try_result = {try_result, ", COUNT neither"};
    end

    phase_bins[$rtoi(clk_phase(taken) / clk_period * 10.0) % 10]++;
    if (first_held < first_held_low)
      first_held_low = first_held;
    if (first_held > first_held_high)
      first_held_high = first_held;
    if (fall - taken < fall_low)
      fall_low = fall - taken;
    if (fall - taken > fall_high)
      fall_high = fall - taken;
  endtask

  // Both resets, which return the node and the core to their reset state
  task automatic snapshot_recover();
    before_edge();
    hold_core_reset(3);
    before_ring_edge();
    ring_reset_now(3);
    tru_tb_model::ring_reset_registers();
    release_core_reset();
    wait_ready_after_reset();
  endtask

  // A SNAPSHOT, then one with rst_n asserted from 3 ns before to 4 ns after the
  // edge that takes it, and one more without, over drifting phases of ring_clk
  task automatic run_snapshot_reset();
    snapshot_try_t plans [$];
    snapshot_try_t plan;
    bit [31:0]     previous [8];
    int            errors_before;
    longint        misses_before;
    int            covered;
    realtime       before_delays [5];
    int            before_edges [5];
    tru_tb_model::policy = tru_tb_model::POLICY_LEVELS;
    tru_tb_model::tail_lod_of[12'd0]      = 4'd6;
    tru_tb_model::resident_from_of[12'd0] = 0;
    tru_tb_model::tail_lod_of[12'd1]      = 4'd6;
    tru_tb_model::resident_from_of[12'd1] = 1;
    bring_up(0);
    mmu.round_trip       = 20;
    source.valid_percent = 100;
    sink.ready_percent   = 100;

    for (int quad = 0; quad < 4; quad++)
      count_quads.push_back(tile_quad(12'd0, 9'd1, 4'd0, quad, 2, 0));
    count_quads.push_back(tile_quad(12'd1, 9'd1, 4'd1, 2, 6, 0));
    count_quads.push_back(spread_quad(12'd0, 9'd2, 4'd0, 0, 0, 5, 4, 5, 8, 5, 12, 5));
    for (int quad = 0; quad < 4; quad++)
      count_hits.push_back(count_quads[quad]);

    // rst_n 0 to 4 ns after S, then 0.3 ns before the edge that ends cycle 1, 2
    // or 3 after S, then before S
    for (int index = 0; index < 48; index++) begin
      plan.place = RESET_AFTER;
      plan.delay = 0.005 + 0.5 * (index % 9);
      plan.cycle = 0;
      plan.edges = 3;
      plan.gap   = (index + index / 9) % 3;
      plans.push_back(plan);
    end
    for (int index = 0; index < 6; index++) begin
      plan.place = RESET_ON_CYCLE;
      plan.delay = 0.0;
      plan.cycle = 1 + index % 3;
      plan.edges = 3;
      plan.gap   = index / 3;
      plans.push_back(plan);
    end
    before_delays = '{-0.505, -1.505, -2.505, -1.005, -3.005};
    before_edges  = '{3, 3, 3, 8, 8};
    for (int index = 0; index < 5; index++) begin
      plan.place = RESET_BEFORE;
      plan.delay = before_delays[index];
      plan.cycle = 0;
      plan.edges = before_edges[index];
      plan.gap   = (index + 1) % 3;
      plans.push_back(plan);
    end

    // the counts of the traffic after a reset, in every counter
    foreach (count_quads[index])
      source.push(count_quads[index]);
    count_traffic(previous);
    for (int counter = 0; counter < 8; counter++)
      if (previous[counter] == 0)
        tru_tb_model::fail($sformatf("bench error: counter %0d stays 0 over the traffic", counter));

    foreach (plans[index]) begin
      errors_before = tru_tb_model::errors;
      snapshot_with_reset(plans[index], previous);
      misses_before = tru_tb_model::snapshot_misses;
      count_traffic(previous);
      if (tru_tb_model::errors != errors_before) begin
        snapshot_failed++;
        if (tru_tb_model::snapshot_misses != misses_before)
          try_result = {try_result, ", the next SNAPSHOT failed too"};
        $display("snapshot_reset: try %0d failed%s: %s", snapshot_tries, try_context, try_result);
        snapshot_recover();
        foreach (count_quads[index])
          source.push(count_quads[index]);
        count_traffic(previous);
      end
      snapshot_tries++;
    end

    // summary
    covered = 0;
    foreach (phase_bins[index])
      if (phase_bins[index] > 0)
        covered++;
    $display("snapshot_reset: %0d tries, %0d failed; SNAPSHOT edge in %0d of 10 phase bins of %0.3f ns after a clk edge",
             snapshot_tries, snapshot_failed, covered, clk_period / 10.0);
    $display("snapshot_reset: rst_n from %0.3f to %0.3f ns after the SNAPSHOT edge, first held clk edge %0d to %0d after it",
             fall_low, fall_high, first_held_low, first_held_high);
    $display("snapshot_reset: COUNT after the reset held the counts from before it in %0d tries and zero in %0d",
             counts_before, counts_zero);
    $display("snapshot_reset: STATUS bit 1 last read set at ring_clk edge %0d after a SNAPSHOT with rst_n, %0d without (limit 3), %0d after a clear within two edges (limit 5)",
             last_set[0], last_set[1], last_set[2]);
    $display("snapshot_reset: reads clear at the bound: %0d at edge 4 with rst_n, %0d at edge 4 without, %0d at edge 6 after a close clear",
             bound_reads[0], bound_reads[1], bound_reads[2]);
    if (snapshot_failed > 0)
      tru_tb_model::fail($sformatf("%0d of %0d tries failed", snapshot_failed, snapshot_tries));
    if (covered < 8 || bound_reads[0] == 0 || bound_reads[1] == 0 || bound_reads[2] == 0)
      tru_tb_model::fail("bench error: the tries left a phase or a bound unread");
    tru_tb_model::snapshot_context = "";
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  function automatic bit chosen(string name);
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    return test == name;
  endfunction

  task automatic end_run();
    wait_idle();
    wait_changes_complete("end of the run");
    finish_run();
  endtask

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    tru_tb_model::test_name = test;
    tru_tb_model::verbose   = $test$plusargs("verbose");
    if (!(test inside {"workload", "latency", "random", "reissue", "invalidate", "queue_full", "fill_race",
                       "ring", "core_reset", "ring_reset", "queue_head", "stale", "fault_set", "fault_clears",
                       "fault_clear_pair", "fault_after_clear", "fault_resets", "fault_first_frame",
                       "tail_fault", "snapshot_reset"})) begin
      tru_tb_model::fail($sformatf("unknown test %s", test));
      finish_run();
    end
  end

  // Each run is a process of its own, which keeps the simulator's code for each small
  initial if (chosen("workload"))   begin run_workload();   end_run(); end
  // ECO 1: the tail fault runs follow the latency run in one simulation, so
  // that sign-off's twelve runs hold every test
  initial if (chosen("latency"))    begin run_latency();    if ($test$plusargs("tail_fault")) run_tail_fault(); end_run(); end
  initial if (chosen("random"))     begin run_random();     end_run(); end
  initial if (chosen("reissue"))    begin run_reissue();    end_run(); end
  initial if (chosen("invalidate")) begin run_invalidate(); end_run(); end
  initial if (chosen("queue_full")) begin run_queue_full(); end_run(); end
  initial if (chosen("fill_race"))  begin run_fill_race();  end_run(); end
  initial if (chosen("ring"))       begin run_ring();       end_run(); end
  initial if (chosen("core_reset")) begin run_core_reset(); end_run(); end
  initial if (chosen("ring_reset")) begin run_ring_reset(); end_run(); end
  initial if (chosen("queue_head")) begin run_queue_head(); end_run(); end
  initial if (chosen("stale"))      begin run_stale();      end_run(); end
  initial if (chosen("fault_set"))         begin run_fault_set();         end_run(); end
  initial if (chosen("fault_clears"))      begin run_fault_clears();      end_run(); end
  initial if (chosen("fault_clear_pair"))  begin run_fault_clear_pair();  end_run(); end
  initial if (chosen("fault_after_clear")) begin run_fault_after_clear(); end_run(); end
  initial if (chosen("fault_resets"))      begin run_fault_resets();      end_run(); end
  initial if (chosen("fault_first_frame")) begin run_fault_first_frame(); end_run(); end
  initial if (chosen("tail_fault"))        begin run_tail_fault();        end_run(); end
  initial if (chosen("snapshot_reset"))    begin run_snapshot_reset();    end_run(); end

endmodule
