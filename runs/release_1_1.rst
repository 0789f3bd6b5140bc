.. ============================================================================
.. release_1_1.rst  Release 1.1 of the residency unit
.. ============================================================================

=====================
Run 25: Release 1.1
=====================

1 What was run
==============

Release 1.1 is commit f2c1290, which holds the RTL of release 1.0, the testbench with the
short reset pulse and refill join cases, the flow and constraints of Run 24: Fifth Whole
Sign-Off and the figures that run wrote to ``runs/signoff.csv``. A clean checkout of that
commit in the project's work folder, with an empty build folder, ran the command below.

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It rebuilt the block from synthesis, ran the sign-off command as ``signoff run
signoff/tru.toml -j 8 --release``, and then the project's own checks. The synthesized netlist
and the final DEF equal those of Run 24 byte for byte. The whole run took 48 min 57 s.

The stages took the times below at eight threads.

=================================  ==========
Stage                              Time
=================================  ==========
technology set-up and synthesis    18 s
floorplan                          9 s
placement                          17 s
clock trees                        1 min 37 s
routing                            1 min 48 s
finish                             1 min 43 s
sign-off command                   40 min 4 s
project's own checks               3 min 1 s
=================================  ==========

2 Verdict
=========

The sign-off command printed the line below.

.. code-block:: text

   SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed. The lock check, which Run 24 could not run outside the work folder,
passed, and the record check found the run's 19 figures within 2% of ``runs/signoff.csv``. The
mutants check, on the testbench of this commit, caught 29 of 30 mutants over all modules and 19
of 20 in control logic, with survivors 5 and 100. The project's own checks gave the results of
Run 24: scan shift, reset-x, check-routed, the stage margins and the clock report pass, and the
RC correlation fails.

The figures against release 1.0 are listed below.

==========================  ===================  ===================
Figure                      Release 1.0          Release 1.1
==========================  ===================  ===================
setup slack at SS (ps)      +217.9               +178.2
hold slack at FF (ps)       +6.0                 +9.7
IR drop, VDD / VSS          0.98% / 0.70%        0.94% / 0.70%
power at TT (mW)            137.7                138.1
routed utilization          53.4%                53.4%
macro clock offset at FF    -9.1 ps              +2.7 ps
mutant survivors            5, 100, 101, 108     5, 100
stage margins               clock tree misses    every stage holds
RC correlation, M2 to M7    47.6 to 62.4%        51.1 to 66.3%
==========================  ===================  ===================

Setup slack at SS is 39.7 ps lower, because placement repairs toward its margin of 175 ps
rather than 370 ps, and the stages after it no longer resize the cells of paths that meet.

3 Open items
============

Release 1.1 is signed off with the items below open. The first two stand in
``signoff/pending``.

* RC correlation of the flow's wire estimate: 56.7, 64.1, 66.3, 55.1, 52.4 and 51.1% of the nets
  over 20 um on M2 to M7 within 10% of sign-off's extraction, against 90%, after the fourth
  attempt. The spread of single nets' capacitance per length sets the limit (Runs 13 to 15 and
  23).
* Read-back of the hand-off views: the open timer reads the ``func`` setup slack at SS 1.2 ps
  above the finish report, against a tolerance of 1 ps. The cause, a path inside the block,
  is not traced. The timing models agree with flat timing within 4.6 ps on every arc.
* Mutants 5 and 100 survive. A unit proof shows 100 equal to the design at the key stage's
  ports, and the proof of 5 shows a change at the classify stage's ports.
* One of three placement seeds of Run 22 misses the clock tree margin on two replay macro write
  enables.
* The SRAM macros' timing and power rest on typical views, and their layouts are empty cells in
  the GDS, for the chip to fill.
* Each DRC run judges 98 of the die's 486 windows.

The hand-off views of this commit were not built in this run. Those of Run 24, built from the
same layout, are the ones the integration notes describe.
