// ==============================================================================
// reset_x_tb.sv  Outputs known after reset, from an unknown start
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS       = 1.25;
  localparam real RING_NS      = 10.0;
  // Cycles of clk with both resets held low at power-on
  localparam int  HOLD_CYCLES  = 40;
  // Cycles of clk run after each release, past the reset sweep and the
  // configuration load (req_ready rose 259 cycles after release in the
  // testbench)
  localparam int  RUN_CYCLES   = 400;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         req_valid;
  logic [255:0] req_quad;
  wire          req_ready;
  wire          res_valid;
  wire  [191:0] res_quad;
  logic         res_ready;
  wire          miss_valid;
  wire  [63:0]  miss_data;
  logic         miss_credit;
  logic         fill_valid;
  logic [127:0] fill_data;
  wire          fill_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  tru dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  // ----------------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------------

  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"req_ready", "res_valid", "miss_valid", "fill_credit", "ring_out_valid",
                                        "res_quad", "miss_data", "ring_out_data", "scan_out"};
  localparam int CONTROLS = 5;

  // phase: 0 before the resets, 1 both resets held, 2 after their release,
  // 3 rst_n alone held, 4 after it, 5 ring_rst_n alone held, 6 after it,
  // 7 both held again, 8 rst_n released first, 9 ring_rst_n released last
  int phase = 0;
  int cycle = 0;
  int phase_start [10];
  int last_unknown [OUTPUTS];
  int unknown_count [OUTPUTS];
  int active_in_reset [OUTPUTS];
  string first_fault;
  // Cycles from each release of rst_n, and from the late release of
  // ring_rst_n, to the rise of req_ready
  int ready_after [10] = '{default: -1};

  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(req_ready);
      1: return $isunknown(res_valid);
      2: return $isunknown(miss_valid);
      3: return $isunknown(fill_credit);
      4: return $isunknown(ring_out_valid);
      5: return $isunknown(res_quad);
      6: return $isunknown(miss_data);
      7: return $isunknown(ring_out_data);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic bit control_high(int index);
    case (index)
      0: return req_ready === 1'b1;
      1: return res_valid === 1'b1;
      2: return miss_valid === 1'b1;
      3: return fill_credit === 1'b1;
      default: return ring_out_valid === 1'b1;
    endcase
  endfunction

  // A control output must be known and low from the second edge of its own
  // clock that a reset is held, since each reset is synchronized for
  // assertion too, and known ever after. Data outputs are counted from
  // KNOWN_AFTER cycles after the release of both resets but judged by no rule,
  // because they carry no meaning while their valid is low.
  localparam int ASSERT_EDGES = 2;

  int known_after = 0;
  int clk_edges = 0;
  int ring_edges = 0;

  function automatic bit reset_acted(int index);
    return index == 4 ? ring_edges >= ASSERT_EDGES : clk_edges >= ASSERT_EDGES;
  endfunction

  task automatic sample(string clock_name);
    if ((phase == 2 || phase == 4 || phase == 8 || phase == 9) && req_ready === 1'b1 && ready_after[phase] < 0)
      ready_after[phase] = cycle - phase_start[phase];
    for (int index = 0; index < OUTPUTS; index++) begin
      bit unknown;
      bit judged;
      unknown = output_unknown(index);
      if (unknown) begin
        last_unknown[index] = cycle;
      end
      judged = index < CONTROLS ? phase >= 2 || (phase == 1 && reset_acted(index))
                                : phase >= 2 && cycle >= phase_start[2] + known_after;
      if (judged && unknown) begin
        unknown_count[index]++;
        if (index < CONTROLS && first_fault == "")
          first_fault = $sformatf("%s unknown at cycle %0d (%s edge, phase %0d)", NAMES[index], cycle,
                                  clock_name, phase);
      end
      // The reset of a port's own domain holds its control output low
      if (index < CONTROLS && control_high(index) && reset_acted(index)
          && (phase == 1 || phase == 7 || (phase == 3 && index != 4)
              || ((phase == 5 || phase == 8) && index == 4))) begin
        active_in_reset[index]++;
        if (first_fault == "")
          first_fault = $sformatf("%s high in reset at cycle %0d", NAMES[index], cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    sample("clk");
  end

  always @(negedge ring_clk) begin
    sample("ring_clk");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edges <= clk_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  task automatic enter(int next);
    phase = next;
    phase_start[next] = cycle;
    clk_edges = 0;
    ring_edges = 0;
  endtask

  initial begin
    if (!$value$plusargs("known_after=%d", known_after) || known_after < 0) begin
      $display("RESETX FAIL no +known_after");
      $fatal(1, "missing +known_after");
    end
    for (int index = 0; index < OUTPUTS; index++)
      last_unknown[index] = -1;

    // Both resets from power-on, with every other input unknown for the
    // first cycles
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'bx;
    scan_in       = 'x;
    req_valid     = 1'bx;
    req_quad      = 'x;
    res_ready     = 1'bx;
    miss_credit   = 1'bx;
    fill_valid    = 1'bx;
    fill_data     = 'x;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;
    enter(1);
    repeat (4) @(posedge clk);

    // Idle inputs
    #0.2;
    scan_en       = 1'b0;
    scan_in       = '0;
    req_valid     = 1'b0;
    req_quad      = '0;
    res_ready     = 1'b1;
    miss_credit   = 1'b0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (HOLD_CYCLES) @(posedge clk);

    // The ring reset is released first, so that the core loads its copy
    // from ring registers that hold their reset values
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    enter(2);
    repeat (RUN_CYCLES) @(posedge clk);

    // The core reset alone
    #0.2;
    rst_n = 1'b0;
    enter(3);
    repeat (16) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    enter(4);
    repeat (RUN_CYCLES) @(posedge clk);

    // The ring reset alone
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    enter(5);
    repeat (4) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    enter(6);
    repeat (RUN_CYCLES) @(posedge clk);

    // Both resets again, the core released first and the ring after the
    // reset sweep, so that the load waits for the ring
    @(posedge ring_clk);
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    enter(7);
    repeat (HOLD_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    enter(8);
    repeat (RUN_CYCLES) @(posedge clk);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    enter(9);
    repeat (RUN_CYCLES) @(posedge clk);

    // Verdict
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESETX OUTPUT %s control %0d unknown %0d last_unknown %0d high_in_reset %0d", NAMES[index],
               index < CONTROLS, unknown_count[index], last_unknown[index], active_in_reset[index]);
    end
    $display("RESETX PHASES reset %0d release %0d core_reset %0d core_release %0d ring_reset %0d ring_release %0d %s %0d",
             phase_start[1], phase_start[2], phase_start[3], phase_start[4], phase_start[5], phase_start[6],
             $sformatf("both_reset %0d core_first %0d ring_last %0d end", phase_start[7], phase_start[8],
                       phase_start[9]), cycle);
    $display("RESETX READY release %0d core_release %0d core_first %0d ring_last %0d", ready_after[2],
             ready_after[4], ready_after[8], ready_after[9]);
    if (first_fault != "") begin
      $display("RESETX FAIL %s", first_fault);
      $error("outputs unknown or active after reset");
    end else begin
      $display("RESETX PASS");
    end
    $finish;
  end

endmodule
