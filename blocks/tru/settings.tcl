# ==============================================================================
# settings.tcl  Layout settings of the texture residency unit
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Outline, frozen at RTL freeze. The core holds the routed cells, taps and
# macros of the first full pass (24,480 um2) at 54%, at 1.5:1, with an even
# row count so that the width is a whole number of sites. The die margins
# keep the die at 1.5:1 as well.
set core_rows            644
set core_sites           4830
set core_margin_x        1.620
set core_margin_y        1.080

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros keep rows this far from their edges, for pin access.
set macro_halo           2.0
# Layer of the macros' signal pins, which must sit on its tracks.
set macro_pin_layer      M4
# West strip for the request input registers, ahead of the region macros.
set request_strip        14.04
# Gap in the north bank row, centred at mid-width, for the miss and fill logic.
set north_gap            40.0
# East strip for the result output registers, behind the replay macros.
set result_strip         16.2
# Rows left between the region block and the north row.
set rail_corridor_rows   2
# Channel between the replay macros that face each other.
set replay_channel       18.0

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# Monitor keep-out: a square centred at mid-width, a third of the die height
# below its north edge.
set keepout_size         25.0
set keepout_across       0.5
set keepout_depth        [expr {1.0 / 3.0}]
set keepout_layers       {M1 M2 M3 M4}
set keepout_row_margin   0.3
# Congestion window around the keep-out, on each side of the box.
set congestion_window    15.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Bus bits run south to north on the west and east edges and west to east on
# the north and south edges.
set pin_layers_vertical  {M5}
set pin_layers_across    {M4}
set pin_edge_margin      3.0
set clock_reset_ports    {*clk *rst_n}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M9 straps run north-south, one VDD and one VSS in each 6.4 um, so that every
# macro, the narrowest being 8.36 um, has both under a whole strap.
set m9_width             1.2
set m9_pitch             6.4
set m9_offset            1.0
# M8 straps run east-west, each on a rail of its own net, one of each net in
# every ten rows. They cover 27% of M7.
set m8_width             0.36
set m8_pitch             2.7
# M8 straps over the supply stripes of the replay macros, and the stacks
# spread evenly along each stripe up to its strap. The replay macros have a
# stripe of each net every 1.536 um, against every 0.768 um on the other
# macros, so a stripe carries about a nineteenth of the macro's current. With
# the M9 straps alone a stripe of 0.096 um was crossed up to 3.2 um from its
# centre, and the drop along it broke the budget. Each stack has one V5 cut of
# 11.8 ohm and four columns on the other cut layers, about 18.9 ohm in all, so
# four stacks give a stripe 4.7 ohm where one stack of 16 columns gave 13.6.
set stripe_macros        {fakeregfile_64x64}
set stripe_strap_width   0.48
set stripe_stacks        4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
# Chains by clock port: seven on the core clock and one on the ring clock.
set scan_chain_ports     {clk {0 1 2 3 4 5 6} ring_clk {7}}
# Height of the serpentine bands that a chain threads through its strip.
set scan_band            5.0
# Height of the bands in which a chain visits the clock tree's leaf groups
set scan_group_band      20.0
# Synchronizer flops stay off the chains.
set scan_skip_pattern    {*sync*}
# The scan enable reaches every flop. It gets a placed tree of at most 24
# loads a buffer (about 33 fF with the wire of a group at SS), so that its
# slew is set by the plan and not left to repair.
set scan_enable_fanout   24
set scan_enable_leaf     BUFx4_ASAP7_75t_L
set scan_enable_trunk    BUFx8_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Macro clock branch
# ------------------------------------------------------------------------------

# Each group of macro clock pins within the reach gets one buffer at its pins,
# hung on the nearest tree net that arrives this much ahead of the mean
# register at FF. The branch buffer and its wire take back part of the lead.
set macro_tap_lead       80
set macro_group_reach    30.0
set macro_clock_buffer   BUFx8_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Mix of one island by role: 13 gates and 3 flops, and the island's ties
# (Texture Residency Unit Specification, section 14.1).
set spare_mix {
  inv1   INVx1_ASAP7_75t_L     1
  inv4   INVx4_ASAP7_75t_L     1
  buf2   BUFx2_ASAP7_75t_L     1
  buf4   BUFx4_ASAP7_75t_L     1
  nand2  NAND2x1_ASAP7_75t_L   2
  nor2   NOR2x1_ASAP7_75t_L    2
  aoi21  AOI21x1_ASAP7_75t_L   1
  aoi22  AOI22x1_ASAP7_75t_L   1
  oai21  OAI21x1_ASAP7_75t_L   1
  xor2   XOR2x1_ASAP7_75t_L    1
  hold   HB1xp67_ASAP7_75t_L   1
  scan   SDFHx1_ASAP7_75t_L    2
  sync   DFFHQNx1_ASAP7_75t_L  1
  tie    TIELOx1_ASAP7_75t_L   2
}
set spare_island_rows    3
# Grid over the core, and a denser one over the registers of each named
# region, where register and status fixes land
set spare_pitch          30.0
set spare_dense_pitch    15.0
set spare_regions        {south {u_registers.* u_ring_reset_sync.*} east {u_resolve.u_drain.g_result*}}
set spare_dense_regions  {south east}
set spare_dense_registers 8
set spare_min_spacing    12.0
# Search radius of the free box for a grid point and a dense point. A grid
# point deep inside a macro is dropped, unless a register needs it for the
# reach.
set spare_grid_radius    10.0
set spare_dense_radius   5.0
# Islands clocked from ring_clk, beside the ring node: ECO 1 put six of its ten
# flops on ring_clk, three times over in islands of three flops
set spare_domain_islands {ring_clk 6}
# Every register within this distance of an island's centre, and the search
# radius of an island added for it
set spare_reach          25.0
set spare_reach_radius   20.0
set spare_max_added      40
# Least pool over both grades: three times ECO 1 at 1 GHz (98 gates and 7 port
# buffers, 10 flops of which 6 synchronizer stages)
set spare_min_gates      315
set spare_min_flops      30
set spare_min_plain      18
