.. ============================================================================
.. revb_records.rst  Record runs of revision B
.. ============================================================================

==================================================
Runs 54 and 55: Record Runs of Revision B
==================================================

1 What was run
==============

A clean checkout of commit 33df336 built both grades from synthesis to the finish stage, side
by side, and then ran the whole sign-off of each grade with the project's own checks, one after
the other.

.. code-block:: text

   make finish THREADS=4 ; make finish GRADE=1000 THREADS=4
   make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record              (Run 54)
   make signoff GRADE=1000 THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record   (Run 55)

Both final DEFs equal those of Run 51 at commit 9240faa byte for byte (f24df232e7e167fc at 800
MHz and f1611522e996b015 at 1 GHz), and the synthesized netlists are 3bfd44a5d1ca0a02 and
2705d8951952610c. The 800 MHz netlist is the one that ECO 1's patched RTL gave in release
1.3. The 1 GHz finish stage read -2.8 ps of hold at SS on two endpoints and ran its repair
round, which added five hold buffers; the scan enable met its target at both grades, so the
round did not repair the tree.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tru-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run wrote its grade's figures to ``runs/signoff.csv``. The project's checks passed but the
RC correlation: scan shift through the eight chains of the final netlist, the four-state reset
runs of the RTL and the synthesized netlist, the routed floorplan check, the stage margins and
the clock report. The RC correlation failed at both grades with the figures of the pending
list, so ``make signoff`` ended with status 2.

3 Figures
=========

The table gives sign-off's figures of both runs, and the project's checks' where named.

===========================================  =========================================  =========================================
Figure                                       800 MHz (Run 54)                           1 GHz (Run 55)
===========================================  =========================================  =========================================
setup slack at SS / TT / FF                  +183.0 / +330.7 / +389.7 ps                +5.7 / +95.0 / +145.8 ps
hold slack at SS / TT / FF                   +15.8 / +13.2 / +7.3 ps                    +3.8 / +10.8 / +5.8 ps
worst slew of any pin                        0.2120 ns, a scan input                    0.2327 ns, a logic pin
IR drop VDD / VSS                            1.15% / 0.70%                              1.05% / 0.80%
power at TT on the workload                  138.1 mW                                   154.6 mW
DRC markers in stock classes                 72,970                                     73,159
mutants caught, all / control                29 of 30 / 19 of 20                        29 of 30 / 19 of 20
coverage, lines / branches                   1,116 of 1,116 / 447 of 447                1,116 of 1,116 / 447 of 447
bench                                        12 runs, the latency run with the six      the same, at 1.0 ns
                                             fault runs
RC correlation, M2 to M7                     50.6, 66.5, 60.2, 44.9, 58.4, 51.9%        51.8, 64.1, 57.7, 46.2, 51.0, 52.4%
stage margins, worst net of margin           +6.5 ps (routing)                          -1.7 ps (routing)
macro clock offset at FF, least              +0.4 ps                                    -5.2 ps
===========================================  =========================================  =========================================

Sign-off's electrical check reports the worst slew of any pin, which at 1 GHz is a logic pin
above the scan enable's target. The scan enable's own worst was therefore taken by the
project's check (``scripts/scan_enable_slew.tcl``, ``make scan-enable``, added after these
runs and run on their databases by hand) on sign-off's own SS extraction of each run, with the
case analysis lifted: 136.6 ps at 800 MHz and 203.6 ps at 1 GHz, within the 225 ps target, the
same figures as the finish stage's (Run 52). With the limit set to 100 ps the check failed, as
it should.

4 What was not checked
======================

The DRC deck ran on 98 of the die's 486 windows, as in every run, and the SRAM macros' timing
and power come from their typical views only.
