.. ============================================================================
.. eco1_slew_3.rst  ECO 1, scan enable slew, third attempt
.. ============================================================================

====================================================
 Run 42: ECO 1 Scan Enable Slew, Third Attempt
====================================================

1 Cause, read again
===================

ECO 1's target is a worst scan enable slew no higher than the start's (Texture Residency Unit
Design Review, R39). Runs 36 and 37 missed it by 0.12 ps at 800 MHz and 0.32 ps at 1 GHz, and
the second attempt (Run 39), wider spacing on every rerouted net, was withdrawn.

For this attempt the extracted capacitance of every net on the worst sink's path, from the
leaf net up to the ``scan_en`` port, was compared between the start and the ECO layout with
``scripts/spef_coupling.py`` on sign-off's SS parasitics of the record runs (Runs 33, 36, 41
and 37). The worst sink is the same pin in start and ECO at each grade:
``u_resolve.u_slot_table.g_info[42].u_info_gate.u_cell/SE`` at 800 MHz and ``g_info[52]`` at
1 GHz, both at the far end of a leaf net of about 100 um.

=======  ==============================  ==========  =========  =====================================
Grade    Net                             Start (fF)  Run 36/37  Largest new coupling
=======  ==============================  ==========  =========  =====================================
800 MHz  leaf ``scan_enable_0_5566166``  32.194      32.212     0.036 fF, ``_022513_``
800 MHz  parent ``net6216``              13.574      13.717     0.315 fF, ``eco1_port_res_ready_net``
1 GHz    leaf ``scan_enable_0_5336413``  30.125      30.203     0.138 fF, ``_021153_``
1 GHz    root ``scan_en``                24.941      24.789     0.120 fF, ``eco1_30_Y``
=======  ==============================  ==========  =========  =====================================

The other nets of both paths changed by less than 0.01 fF, except the 800 MHz root ``scan_en``
(+0.079 fF). At 1 GHz the rise therefore comes
from the leaf net alone: ``_021153_``, rerouted by the ECO, runs 1.26 um on the M6 track next
to it. The root net ``scan_en`` lost 0.15 fF in Run 37; the gain of 0.69 fF on it that Run 39
reports belongs to Run 39's own layout, and the pending row that blamed the root for Run 37 was
wrong. At 800 MHz the new net from the ``res_ready`` port buffer runs beside the parent net on
M6 and M4 and over it on M6, but the trial below shows that the parent's 0.13 fF does not move
the sink's slew: a slew at the far end of a 100 um leaf net follows that net's own load, about
4 ps per fF at SS.

2 Fix
=====

The ECO keeps its wires off the few nets that set the worst slew, and leaves every other net
to the router as before:

- A new stage (``flow/scan_enable_worst.tcl``) times the start layout at SS on its own
  extracted parasitics, without constraints, so that the constant enable's slews propagate as
  in sign-off's slew check. It lists the leaf nets of the sinks within 5 ps of the worst and
  every net above them to the port: one leaf net and six parents at each grade (worst 249.506
  ps at 800 MHz and 221.889 ps at 1 GHz, against sign-off's 249.365 and 221.785 ps).
- The new scan enable buffers hang only under inner buffers whose output net is not on that
  list.
- Before detailed routing, ``flow/eco_keep_clear.tcl`` puts temporary obstructions on the
  tracks that couple most to each listed net: two tracks each side on its own layer, and the
  track over it and one each side two layers up and down. Every shape already there is cut out
  with its spacing, and a micron round each cell whose pins the ECO routes stays free for pin
  access. M2 to M7 are kept.
- The router still moves neighbours it need not move, and one of them can take the place of a
  start wire that it moved away. After routing, every net with a wire on a kept track that was
  not there at the start loses its wires and is routed again with the track closed, for up to
  three more passes. The obstructions are removed before the database is written.

3 Result
========

Both ECO layouts were built in a work folder that held commit aa3492e and the flow files of
63a2cac, twice (the second time with the files byte for byte as committed; the same final DEFs,
sha256 98b85c52… at 800 MHz and 46f9c6c3… at 1 GHz), and sign-off's electrical, frozen and
goals checks ran on them with ``--only``. A first
trial kept M3 to M7 only and had no rerouting passes.

==================  ============  ============  ============  ==============  ==============
Grade               Start (ns)    Run 36/37     First trial   This run (ns)   Rise (ps)
==================  ============  ============  ============  ==============  ==============
800 MHz             0.249365      0.249486      0.249486      0.247884        -1.48
1 GHz               0.221785      0.222101      0.222096      0.221755        -0.03
==================  ============  ============  ============  ==============  ==============

The first trial cleared the 800 MHz parent net (+0.009 fF) but left the leaf: ``_022513_``
still ran on M2 two tracks from it, and at 1 GHz ``net2532``, which the router moved without
need, took the M6 track that ``_021153_`` had taken in Run 37. With M2 kept and the rerouting
passes, the leaf nets end at 31.950 fF (800 MHz, -0.244 fF from the start, since two start
neighbours were moved off its kept tracks) and 30.120 fF (1 GHz, -0.005 fF), and the root at
1 GHz at 24.792 fF. The frozen check passed at both grades (no start cell moved or resized, the
clock tree as allowed), and the goals on cells and nets passed: 72 and 115 cells added, 29
removed, and 375 and 584 nets rerouted against the goals of 450 and 600 (Runs 36 and 37: 306
and 537). The finish stage reads setup at SS of +157.1 ps (800 MHz) and +8.2 ps (1 GHz) and
hold at FF of +2.5 and +4.2 ps; the record runs give sign-off's figures.

The target is met at both grades. The change stays in the flow, and the two pending rows on
the scan enable slew are removed. The ECO records are made again with it.

4 Weaknesses
============

- The margin at 1 GHz is 0.03 ps. The guard covers the tracks beside and two layers from the
  listed nets; wires that cross them on the layers right above and below still add load, and
  the result depends on what the router does with the rest.
- The tracks two layers away are laid on the guarded wire's centre, not on that layer's track
  grid, so a wire on a neighbouring track can lie within spacing of one. The rerouting passes
  count such a wire as being on the kept track: at 800 MHz three nets and at 1 GHz eight were
  still counted after the third pass, and were rerouted in every pass without need. Laying
  those tracks on the grid would save those passes and some rerouted nets.
- The 5 ps band and the choice of tracks follow these two layouts; a change whose wires land
  near other sinks of the tree would need the band read again.
