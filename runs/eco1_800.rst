.. ============================================================================
.. eco1_800.rst  ECO 1 on the released 800 MHz layout
.. ============================================================================

================================================
 Run 36: ECO 1 on the 800 MHz Grade, Record Run
================================================

1 What was run
==============

ECO 1 adds the tail fault flag, STATUS bit 4 and CONTROL bit 3 (Texture Residency Unit
Specification, section 13) to the released 800 MHz layout of release 1.2. A clean checkout of
commit 206fdff with an empty build folder ran the first command below. The checkout was then
brought to commit e67e9cc, which changes only the bound and comment of the cells-added goal, and
ran the second. Its sign-off command was the only one on the machine, beside a CI run and the
1 GHz checkout's flow.

.. code-block:: text

   make finish ECO=eco1 THREADS=8
   make signoff ECO=eco1 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

The first command rebuilt the start layout with the released RTL and scripts, applied the
patches of ``eco/eco1`` to a copy of the sources, synthesized the copy, and ran the ECO stage and
the finish stage. The rebuilt start equals release 1.2 byte for byte, and the ECO layout equals
the one built in the work folder with six threads.

==========================  ==================  ======================================
File                        sha256 (first 16)   Same as
==========================  ==================  ======================================
start synthesized netlist   d44b5da8d0d61f79    Runs 33 and 35
start final DEF             3609f91d757dd785    Runs 33 and 35
ECO final DEF               31ccccad2e599418    the work folder's build
ECO final netlist           8e2833e227134a9e    the work folder's build
==========================  ==================  ======================================

2 Netlist change
================

The patched RTL was synthesized at 1.25 ns. Simulated on 262,144 random values of every
register, port and macro output, the start and patched netlists differ at one existing sink,
the D pin of ``u_registers.u_node.ring_out_data[4]`` (the STATUS read), and the patched one has
ten new flops. A comparison of structure alone, tried first, marked 7,607 sinks as changed,
since synthesis had restructured much of the logic. The patch copies 54 cells and reuses 62 start
nets whose cones have the same structure and whose layout values agree (none was refused).

3 ECO stage
===========

The ECO stage's summary report lists the figures below, and sign-off's frozen check gives the
same counts.

=============================  =====  ==========================================================
Figure                         Count  Of which
=============================  =====  ==========================================================
cells added                    72     54 copied, 10 flops, 2 scan enable buffers, 4 port buffers
                                      (``res_ready``, ``ring_in_valid``, ``ring_in_data[3]`` and
                                      ``[4]``), 2 repair buffers
cells removed                  29     the old read multiplexer of ``ring_out_data[4]``
cells moved, cells resized     0
nets rerouted                  306    202 touched by the change, the rest by the router
routing violations             0
=============================  =====  ==========================================================

The ``clk`` flops stand near the result register and the ``ring_clk`` flops near the ring node,
each clocked from the leaf net of the nearest start flop of its clock (2.8 to 42 um away). The
scan flops joined chain 3 (``clk``) and chain 7 (``ring_clk``) ahead of their nearest start scan
flops, and the scan enable buffers hang under two inner buffers of the tree.

Two faults of the first builds were found by sign-off and mended in the script. The new logic
was joined to the ports' own nets, ahead of their input buffers, which failed the electrical
check's port buffer item and took 20 ps from ``res_ready``'s paths at the finish stage: each
port now feeds a buffer of its own behind its input buffer. A buffer instance had the same name
as its net, which stopped sign-off's netlist reader.

4 Timing before and after
=========================

Sign-off's worst slacks of the start (Run 33) and of the ECO are listed below.

==================  ===========  ===========  ====================================================
Slack               Run 33 (ps)  Run 36 (ps)  Worst path of the ECO
==================  ===========  ===========  ====================================================
setup, SS           +163.5       +157.6       ``res_ready`` to the replay scheduler's head gate
setup, TT           +308.1       +306.9       the same
setup, FF           +379.7       +378.7       ``res_ready`` to the replay read address
hold, SS            +22.3        +19.1        ``scan_in[6]`` to a bank's scan input
hold, TT            +14.6        +14.9        ``req_quad[32]`` to the accept register
hold, FF            +3.6         +3.4         the same
==================  ===========  ===========  ====================================================

The port buffer of ``res_ready`` adds one input pin and a short wire to the net of its input
buffer, which drives the paths that set setup at SS, so those lose 5.9 ps.

5 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS tru-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed its seven items with the 29 removed cells and the ten new flops excepted
(no other start cell moved or was removed, and ports, pins, pin order, outline and the clock
tree's cells and places are the start's). The equivalence check proved the final netlist equal
to the patched netlist, and the RTL check to the patched RTL. The bench ran on the patched copy
with the six ECO runs after the latency run: 0.8766 quads a cycle and 13 cycles, as at the start.
Mutants: 29 of 30 caught, 19 of 20 in control logic, survivors 5 and 100 as at the start.
Coverage: every line and branch counted. The goals of the ECO passed (72 of at most 80 cells
added, 29 removed, none moved or resized, 306 of at most 450 nets rerouted). The record check
wrote 17 figures to ``runs/signoff.csv``.

==========================  ============================  ============================
Figure                      Run 33                        Run 36
==========================  ============================  ============================
routed utilization          53.27%                        53.28%
cell area                   10,624.8 um2                  10,630.6 um2
placed cells                68,752                        68,795
power at TT                 138.14 mW                     138.15 mW
IR drop, VDD                0.874%                        0.874%
worst slew                  0.249365 ns                   0.249486 ns
wire length                 728,088 um                    730,119 um
==========================  ============================  ============================

6 Missed and not checked
========================

The scan enable's worst slew, at ``u_resolve.u_slot_table.g_info[42].u_info_gate.u_cell/SE``,
rose by 0.12 ps to 0.249486 ns, so the ECO's target that it be no higher than the start's
(Texture Residency Unit Design Review, R39) is missed, though the limit of 0.25 ns holds. No
net of that path gained a pin and none was rerouted. The extraction gives its nets up to 0.14 fF
more (``scan_en`` 15.32 to 15.40 fF, ``net6216`` 13.57 to 13.72 fF), from rerouted wires beside
them. Only this one attempt was made.

The project's checks ran at commit 9846b6c, once the make calls of ``make signoff`` on an ECO
had been mended (they had added the ECO's name to the grade twice and stopped). Being run at
four threads, they first rebuilt the start and the ECO, to the same files. Scan shift through
every chain, the four-state reset run of the patched RTL and netlist, check-routed (14 of 14)
and the clock report pass. The rebuild left the final DEF newer than sign-off's extraction, so
the RC correlation's script was run by hand on the same DEF (sha256 as above) without its age
check: 53.9, 65.6, 63.3, 48.8, 56.3 and 54.7% of nets over 20 um on M2 to M7 within 10% of
sign-off's extraction, a miss as at the start. The stage margins are not judged, since the
flow's stages did not make the ECO's layout. Hand-made changes to
the new logic that the ECO's bench does not catch, and why, are in the bench's own notes
(Texture Residency Unit Testbench): a clear that wins over a fault at its own edge, a held clear
kept through a ring reset, and the acknowledge cleared by the core reset.

The four-state reset run of the ECO's final netlist was not part of ``make signoff`` at the
record run's commit, which ran it on the patched RTL and synthesized netlist. It was run by hand
afterwards, in the same checkout on the same final netlist, with ``scripts/reset_x.py --netlist``,
and passed (no control output unknown after the resets, 9 of 9 outputs). ``make signoff`` on an
ECO runs it from the next commit on.
