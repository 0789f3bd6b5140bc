.. ============================================================================
.. eco1_1000.rst  ECO 1 on the released 1 GHz layout
.. ============================================================================

==============================================
 Run 37: ECO 1 on the 1 GHz Grade, Record Run
==============================================

1 What was run
==============

ECO 1 (Texture Residency Unit Specification, section 13) on the released 1 GHz layout of
release 1.2. A clean checkout of commit 206fdff with an empty build folder ran the first command
below, at six threads beside the 800 MHz checkout's flow. The checkout was then brought to commit
9846b6c, which changes the bound of the cells-added goal and the make calls of the project's
checks, and ran the second, after Run 36's sign-off command had ended.

.. code-block:: text

   make finish ECO=eco1 GRADE=1000 THREADS=6
   make signoff ECO=eco1 GRADE=1000 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

The stages' stamps hold the thread count, so the second command rebuilt the start layout and
the ECO at eight threads before the sign-off command ran. Both builds gave the same files.

==========================  ==================  ======================================
File                        sha256 (first 16)   Same as
==========================  ==================  ======================================
start synthesized netlist   e69c9a1f6456eb4f    Runs 32 and 34
start final DEF             1d5bca1b7a2426a7    Runs 32 and 34
ECO final DEF               2afbc44210005228    the work folder's build
==========================  ==================  ======================================

2 Netlist change
================

The patched RTL synthesized at 1.0 ns differs from the start netlist, by simulation on 262,144
random values, at the same sink as at 800 MHz, the D pin of ``u_registers.u_node.ring_out_data[4]``,
with the same ten new flops. Its read multiplexer came out with other structure than the start's,
so the patch copies 98 cells and reuses 57 start nets. Two more start nets had the structure of
patched nets but other values in the layout, where repair had moved loads across an inverter pair,
and were not reused. Before that check was added the equivalence check had failed on
``u_fault_status.fault_seen``, whose cone reused one of them.

3 ECO stage
===========

=============================  =====  ==========================================================
Figure                         Count  Of which
=============================  =====  ==========================================================
cells added                    115    98 copied, 10 flops, 2 scan enable buffers, 4 port buffers,
                                      1 hold buffer
cells removed                  29     the old read multiplexer of ``ring_out_data[4]``
cells moved, cells resized     0
nets rerouted                  537    259 touched by the change, the rest by the router
routing violations             0
=============================  =====  ==========================================================

The ``clk`` scan flops joined chains 3 and 4 and the ``ring_clk`` ones chain 7.

4 Timing before and after
=========================

Sign-off's worst slacks of the start (Run 32) and of the ECO are listed below.

==================  ===========  ===========  ====================================================
Slack               Run 32 (ps)  Run 37 (ps)  Worst path of the ECO
==================  ===========  ===========  ====================================================
setup, SS           +6.3         +6.1         ``req_valid`` to a slot table clock gate enable
setup, TT           +103.0       +103.0       ``fill_valid`` to a fill buffer clock gate enable
setup, FF           +142.6       +142.8       ``fill_valid`` to the fill buffer count
hold, SS            +23.4        +23.4        ``fill_data[43]`` to the fill buffer
hold, TT            +13.9        +16.0        ``req_quad[185]`` to a slot table register
hold, FF            +5.4         +6.0         ``fill_data[0]`` to the fill buffer
==================  ===========  ===========  ====================================================

The grade's worst paths are those of the start, away from the change, and move by 0.2 ps.

5 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS tru-1000-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed its seven items with the 29 removed cells and ten new flops excepted.
The equivalence check proved the final netlist equal to the patched netlist, and the RTL check
to the patched RTL. The bench, at 1.0 ns, gave 0.8766 quads a cycle and 13 cycles. Mutants: 29
of 30 caught, survivors 5 and 100. The goals passed (115 of at most 124 cells added, 29
removed, none moved or resized, 537 of at most 600 nets rerouted). The record check wrote the
run's figures to ``runs/signoff.csv``.

==========================  ============================  ============================
Figure                      Run 32                        Run 37
==========================  ============================  ============================
routed utilization          53.39%                        53.41%
cell area                   10,681.2 um2                  10,690.4 um2
placed cells                69,559                        69,645
SLVT share                  7.6% (5,278 cells)            7.6% (5,282 cells)
power at TT, 1.0 ns         154.42 mW                     154.43 mW
IR drop, VDD / VSS          1.244% / 0.797%               1.244% / 0.797%
worst slew                  0.221785 ns                   0.222101 ns
DRC stock markers           69,972                        70,094
==========================  ============================  ============================

The project's checks after the sign-off command: scan shift through every chain, the
four-state reset run of the patched RTL and netlist, check-routed (14 of 14) and the clock report
pass. The RC correlation fails as at the start, with 54.7, 68.1, 63.3, 49.3, 53.4 and 53.4% of
nets over 20 um on M2 to M7 within 10% of sign-off's extraction.

6 Missed and not checked
========================

The scan enable's worst slew, at ``u_resolve.u_slot_table.g_info[52].u_info_gate.u_cell/SE``,
rose by 0.32 ps to 0.222101 ns, so the ECO's target that it be no higher than the start's
(Texture Residency Unit Design Review, R39) is missed here as at 800 MHz, with 28 ps to the
limit. The stage margins are not judged on an ECO layout, and the RC correlation misses as at
the start.

The four-state reset run of the ECO's final netlist was not part of ``make signoff`` at the
record run's commit, which ran it on the patched RTL and synthesized netlist. It was run by hand
afterwards, in the same checkout on the same final netlist, with ``scripts/reset_x.py --netlist``,
and passed (no control output unknown after the resets, 9 of 9 outputs). ``make signoff`` on an
ECO runs it from the next commit on.
