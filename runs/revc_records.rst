.. ============================================================================
.. revc_records.rst  Record runs of revision C
.. ============================================================================

=========================================
Runs 62 and 63: Record Runs of Revision C
=========================================

1 What was run
==============

A clean checkout of commit b0c41e0 built both grades from synthesis to the finish stage and
then ran the whole sign-off of each grade with the project's own checks, one after the other.

.. code-block:: text

   make finish THREADS=4 ; make finish GRADE=1000 THREADS=4
   make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record              (Run 62)
   make signoff GRADE=1000 THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record   (Run 63)

Both final DEFs equal those that commit f8ecf76 built in another checkout byte for byte
(db8833b690e16273 at 800 MHz and 4fd26bf8ae72a198 at 1 GHz), the layouts that the views
(Run 64) and the MTBF (Run 59) were taken from. The synthesized netlists are e286305ca94b06a1
and ccbe9dc9b2ba9d22. Neither finish stage ran its repair round.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tru-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run wrote its grade's figures to ``runs/signoff.csv``. The project's checks passed at
both grades but the RC correlation and, at 800 MHz, the stage margins: scan shift through the
eight chains of the final netlist, the four-state reset runs of the RTL and the synthesized
netlist, the routed floorplan check, the clock report and the scan enable check on sign-off's
own SS extraction. ``make signoff`` therefore ended with status 2 at both grades.

3 Figures
=========

The table gives sign-off's figures of both runs, and the project's checks' where named.

===========================================  =========================================  =========================================
Figure                                       800 MHz (Run 62)                           1 GHz (Run 63)
===========================================  =========================================  =========================================
setup slack at SS / TT / FF                  +118.0 / +285.6 / +368.8 ps                +16.4 / +98.9 / +143.6 ps
hold slack at SS / TT / FF                   +14.0 / +12.9 / +6.8 ps                    +16.0 / +10.1 / +3.2 ps
worst slew of any pin                        0.2294 ns, a logic pin                     0.2427 ns, a macro clock buffer input
IR drop VDD / VSS                            0.90% / 0.70%                              1.14% / 0.80%
power at TT on workload draw 10              137.9 mW                                   154.6 mW
DRC markers in stock classes                 75,291                                     69,663
mutants caught, all / control                29 of 30 / 19 of 20                        29 of 30 / 19 of 20
coverage, lines / branches                   1,111 of 1,113 / 444 of 445                1,111 of 1,113 / 444 of 445
bench                                        12 runs; workload mean 0.837 over 20       the same, at 1.0 ns
                                             draws, least 0.6667
scan enable, worst slew (own check)          193.3 ps                                   166.1 ps
RC correlation, M2 to M7                     56.8, 64.7, 59.0, 50.5, 55.3, 57.0%        48.3, 64.5, 57.5, 41.8, 56.6, 47.4%
stage margins, worst net of margin           +55.2 ps (clock tree stage), against 15:   +5.2 ps (routing)
                                             a miss
macro clock offset at FF, least              -3.6 ps                                    -18.1 ps
===========================================  =========================================  =========================================

The lines and branch not reached by sign-off's bench are the pending SNAPSHOT that waits for the
previous acknowledge to fall (``rtl/tru_registers.sv``, the set of ``snapshot_pending``), which
only the testbench's ``snapshot_reset`` run exercises.

4 Stage margins at 800 MHz
==========================

One endpoint at each layout stage of the 800 MHz grade reads more slack than sign-off, beyond
its stage's margin and the 15 ps allowed. The report lines are below.

.. code-block:: text

   stage   margin  matched     worst     mean      sd   median      p90      max  result
   place      175     1000     249.6    -82.9    21.6    -85.4    -56.2     32.5  FAIL
   cts         90     1000     161.0    -93.1    24.6   -103.2    -59.0     55.2  FAIL
   route       10     1000      80.9    -29.2    10.7    -29.9    -16.8     16.7  FAIL

At placement the endpoint is the clock gate enable of result register group 3, behind
``res_ready``, which is also the grade's worst sign-off endpoint (+118.6 ps). At the clock tree
stage and at routing it is ``u_resolve.u_drain.head_entry[11]``, reached from a slot table head
pointer through 14 gates, with 224.0 ps of sign-off slack. On that path an INVx1 drives ten
loads whose pins span 15.4 x 1.9 um, but its routed net is 58.0 um long: sign-off reads 17.0 fF
on it against 7.8 fF in the placement estimate, and 87.9 ps of delay with 18.2 ps of wire
against 56.2 and 1.8 ps. The rest of the 141 ps of data delay that sign-off adds comes from
smaller increases at each of the other gates. The net lies in the only routing hot spot of the
layout, x 200 to 215 um and y 70 to 90 um, where the cells fill 366 of 480 um2 and global
routing left its 12 gcell edges over capacity (the tightest 115% of what detailed routing can
fill). The 1 GHz layout holds every stage.

The miss is left open in the pending list. Both endpoints keep more than 118 ps of sign-off
slack, and mending the hot spot needs a placement change that would move both grades' layouts
and the 1 GHz grade's slack of a few ps.

5 What was not checked
======================

The DRC deck ran on 98 of the die's 486 windows, as in every run, and the SRAM macros' timing
and power come from their typical views only. Sign-off's bench does not run ``snapshot_reset``.
