# ==============================================================================
# shift.sdc  Scan shift mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Functional core clock period of the speed grade in ps: 1250 for the 800 MHz grade, or
# the grade's own period, which the build and sign-off pass as CLK_PERIOD.
# Shift runs at 10 ns; the reset and crossing bounds keep the functional period.
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 1250
}

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable high: every flop loads from its scan input
# and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load -pin_load 10 [all_outputs]

set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so they get twice the derate.
set sram_masters [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------

# Every port gets 4 ns of the 10 ns shift period, the ring's functional budget.

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Request port (west)
set request_in [get_ports {req_valid req_quad*}]
set_input_delay  {*}$clk_outside -max 4000 $request_in
set_input_delay  {*}$clk_outside -min 0    $request_in
set_output_delay {*}$clk_outside -max 4000 [get_ports req_ready]
set_output_delay {*}$clk_outside -min 0    [get_ports req_ready]

# Result port (east)
set result_out [get_ports {res_valid res_quad*}]
set_output_delay {*}$clk_outside -max 4000 $result_out
set_output_delay {*}$clk_outside -min 0    $result_out
set_input_delay  {*}$clk_outside -max 4000 [get_ports res_ready]
set_input_delay  {*}$clk_outside -min 0    [get_ports res_ready]

# Miss port (north)
set miss_out [get_ports {miss_valid miss_data*}]
set_output_delay {*}$clk_outside -max 4000 $miss_out
set_output_delay {*}$clk_outside -min 0    $miss_out
set_input_delay  {*}$clk_outside -max 4000 [get_ports miss_credit]
set_input_delay  {*}$clk_outside -min 0    [get_ports miss_credit]

# Fill port (north)
set fill_in [get_ports {fill_valid fill_data*}]
set_input_delay  {*}$clk_outside -max 4000 $fill_in
set_input_delay  {*}$clk_outside -min 0    $fill_in
set_output_delay {*}$clk_outside -max 4000 [get_ports fill_credit]
set_output_delay {*}$clk_outside -min 0    [get_ports fill_credit]

# Register ring (south)
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# Scan ports (south): chains 0 to 6 on clk, chain 7 on ring_clk
set scan_core_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside  -max 4000 $scan_core_in
set_input_delay  {*}$clk_outside  -min 0    $scan_core_in
set_output_delay {*}$clk_outside  -max 4000 $scan_core_out
set_output_delay {*}$clk_outside  -min 0    $scan_core_out
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Each reset is launched on its own clock so that no input lacks a delay; the
# bound below replaces the clocked requirement.
set_input_delay {*}$clk_outside  0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set reset_in [get_ports {rst_n ring_rst_n}]

# The resets reach only their two-flop synchronizers, which take them at any
# time, so each wire gets the functional one-period bound.
set_max_delay -ignore_clock_latency $clk_period -from $reset_in
# A synchronizer input has no hold relation to its clock.
set_false_path -hold -from $reset_in

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them.
# Functional crossings keep the functional bound on their wires in place of a
# clock group.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing, no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing, bounded as above.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossing, no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
