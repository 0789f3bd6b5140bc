.. ============================================================================
.. first_signoff_1000.rst  First whole sign-off of the 1 GHz grade
.. ============================================================================

===============================================
Run 32: First Sign-Off of the 1 GHz Grade
===============================================

1 What was run
==============

``make signoff GRADE=1000 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit 05e7612 inside the project's work folder, with an empty build folder. It
built the grade from synthesis, ran ``signoff run signoff/tru-1000.toml -j 12 --record`` and
then the project's own checks. The whole run took 43 minutes, 33 of them in the sign-off
command. The final DEF is the same file, byte for byte, as that of layout (d) of Run 29 with
the scan enable sizing below, built at ``THREADS=4`` in the work folder, where ``make views``,
``make hold-buffers``, ``make clock-report``, ``make path-classes`` and ``make picture`` then
ran on it.

An earlier run of the same command at commit a2e6e89 failed one check, electrical: four pins
of one scan enable net read 251.4 ps of slew at SS against the 250 ps limit, where the layout
tool read 160 ps. The scan enable is constant in both modes, so no timing repair had timed
its tree, and a repair had left a BUFx2 on a 21 fF wire. Commit 05e7612 gives every buffer of
that tree at least the leaf cell's drive (40 buffers changed); the open timer then read no pin
over the limit on either grade. Every other check of that run passed.

2 Results
=========

The sign-off run ended with the line below and wrote the grade's 17 figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tru-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed with two items, the locked files and the pending list; it lists no
limits item for this configuration, whose name has no locked limits file of its own, and the
configuration includes the locked ``signoff/tru.limits.toml``.

==============================  ================================================
Figure                          1 GHz grade, Run 32
==============================  ================================================
period of ``clk``               1.0 ns, the design description's target
setup slack, SS / TT / FF       +6.3 / +103.0 / +142.6 ps
hold slack, FF / TT / SS        +5.4 / +13.9 / +23.4 ps
worst slew at SS                0.2218 ns, a clock gate's scan enable
IR drop, VDD / VSS              1.24% / 0.80%
power at TT on the workload     154.4 mW at 1.0 ns, 142.0 mW of it in the macros
routed utilization              53.4%
cells                           60,313 synthesized, 69,559 placed; SLVT 5,278 (7.6%)
hold buffers                    2,744; 2,672 from the clock tree stage, 72 from
                                routing, no ECO round
DRC                             no class beyond a stock block's; 69,972 markers
                                in stock rules; 0 router markers; LVS passes
clock                           latency 281 ps, skew 42 ps; macro offset -9.5 ps
                                at FF at the least
mutants                         29 of 30, 19 of 20 in control logic; survivors
                                5 and 100
bench                           hit latency 13 cycles, 0.8766 quads a cycle
==============================  ================================================

The flow's finish report read +3.8 ps of setup at SS and +2.5 ps of hold at FF. The worst
paths by class at SS on the flow's extraction: clock gate enables from ``req_valid`` +3.8 ps,
request inputs +18.6, fill inputs +20.6, register to register +20.7, miss outputs +31.4,
``res_ready`` to the completion +34.3, into the macros +36.1 ps.

The project's own checks gave the results below.

==================  ========  ==============================================================
Check               Result    Figures
==================  ========  ==============================================================
scan shift          PASS      8 of 8 chains on the final netlist
reset-x             PASS      9 of 9 outputs, RTL and synthesized netlist
check-routed        FAIL      13 of 14; the chain trace looked through buffers and inverters
                              only, and hold repair now puts delay cells on scan paths.
                              Commit e9f9f14 looks through them too; on the same DEF it
                              passes 14 of 14 (8 chains of 1,852 to 1,853 flops and 544)
stage margins       PASS      net of margin: synthesis -193.2, placement -45.9, clock tree
                              -53.7, routing -0.5 ps at the worst, against sign-off's SS
                              parasitics
clock report        PASS      macro clock offset -9.5 ps at FF at the least
RC correlation      FAIL      54.4, 68.3, 63.3, 49.3, 53.6 and 53.5% of nets within 10% on
                              M2 to M7, against 90%
views               PASS      read-back in both timers within 0.2 ps; every model arc of
                              SS, TT and FF within 4.61 ps of flat timing
==================  ========  ==============================================================

3 Not checked
=============

The DRC deck ran on 98 of the die's 486 windows. The views, the picture and the hold buffer
report were made in the work folder on the byte-identical DEF, not in the checkout of this
run. The 1 GHz grade's synchronizer MTBF takes the 800 MHz layout's synchronizer delays (Run
30: Synchronizer MTBF at 800 MHz and 1 GHz).
