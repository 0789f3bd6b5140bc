.. ============================================================================
.. eco1_records_1_3.rst  Record runs of ECO 1 with the scan enable keep-clear
.. ============================================================================

======================================================================
 Runs 44 and 45: Record Runs of ECO 1 with the Scan Enable Keep-Clear
======================================================================

1 What was run
==============

Run 42 changed the ECO stage (the scan enable keep-clear of Texture Residency Unit
Specification, section 13.4), so both ECO layouts changed in their routing and their record
runs were made again. Each ran from a clean checkout of commit 63a2cac, one after the other:

.. code-block:: text

   make signoff ECO=eco1 THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record              (Run 44)
   make signoff GRADE=1000 ECO=eco1 THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record   (Run 45)

Each call built its grade's start layout, release 1.2's byte for byte (final DEF 3609f91d… at
800 MHz and 1d5bca1b… at 1 GHz), then the ECO, whose final DEFs equal those of Run 42's trial
(98b85c52… and 46f9c6c3…).

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS tru-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tru-1000-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run wrote its configuration's figures to ``runs/signoff.csv`` in place of those of Runs 36
and 37; the grades' own rows did not change. The 1 GHz ECO's setup slack at SS is 0.7 ps below
Run 37's and 0.9 ps below the start's (+6.3 ps), and the keep-clear rerouted 47 more nets there. The frozen check was judged against each grade's released layout and passed, and the
equivalence of the final netlist to the patched netlist and RTL passed.

3 Figures
=========

Sign-off's figures of both runs, with those of Runs 36 and 37 before the keep-clear.

=================================  ===================  ===================  ===================  ===================
Figure                             Run 36 (800 MHz)     Run 44 (800 MHz)     Run 37 (1 GHz)       Run 45 (1 GHz)
=================================  ===================  ===================  ===================  ===================
Setup at SS / TT / FF (ps)         +157.6 / 306.9 /     +156.9 / 306.9 /     +6.1 / 103.0 /       +5.4 / 102.6 /
                                   378.7                378.7                142.8                143.1
Hold at FF / TT / SS (ps)          +3.4 / 14.9 / 19.1   +3.5 / 15.0 / 18.5   +6.0 / 16.0 / 23.4   +6.4 / 15.2 / 22.8
Worst scan enable slew (ns)        0.249486             0.247884             0.222101             0.221755
(start's: 0.249365, 0.221785)
Cells added, removed, moved,       72, 29, 0, 0         72, 29, 0, 0         115, 29, 0, 0        115, 29, 0, 0
resized
Nets rerouted (goal)               306 (450)            375 (450)            537 (600)            584 (600)
Utilization                        53.3%                53.3%                53.4%                53.4%
Static IR drop                     0.87%                0.87%                1.24%                1.24%
Power at TT on the workload        138.2 mW             138.2 mW             154.4 mW             154.4 mW
=================================  ===================  ===================  ===================  ===================

4 Project checks
================

``make signoff`` then ran the project's checks on each ECO layout. Scan shift through all eight
chains of the final netlist, the four-state reset runs of the patched RTL, the patched
synthesized netlist and the final netlist, check-routed (14 of 14) and the clock report passed.
The RC correlation failed as before, with the figures of the pending list (Texture Residency
Unit Design Review, R40): at 800 MHz 54.2, 65.6, 63.4, 48.6, 56.0 and 54.6% of the nets over
20 um on M2 to M7 came within 10% of sign-off's extraction, and at 1 GHz 54.7, 68.0, 63.1, 49.4,
54.0 and 53.3%.

With the project's checks, Run 44 took 38 min 32 s and Run 45 33 min 19 s, the start, ECO and
finish stages included.
