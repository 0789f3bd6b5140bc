.. ============================================================================
.. release_1_3.rst  Release 1.3: both grades and ECO 1 on each
.. ============================================================================

===========================================================
 Runs 46 to 49: Release 1.3, Both Grades and ECO 1 on Each
===========================================================

1 What was run
==============

Release 1.3 is commit 15f735d. It holds the RTL, testbench, constraints and flow of release 1.2
for both grades, ECO 1 with the scan enable keep-clear of Run 42, and the figures of the record
runs in ``runs/signoff.csv``: Runs 40 and 41 for the grades and Runs 44 and 45 for the ECOs.

Four clean checkouts of that commit in the project's work folder, each with an empty build
folder, first built their layouts side by side with ``make finish`` (and the same ``GRADE`` and
``ECO``) at four threads each, and then ran the commands below one after the other. Each
sign-off command started when the one before had printed its verdict, so one sign-off ran at a
time; the project's checks of one run overlapped the next run's sign-off command.

.. code-block:: text

   make signoff GRADE=1000 THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release              (Run 46)
   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release                         (Run 47)
   make signoff GRADE=1000 ECO=eco1 THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release     (Run 48)
   make signoff ECO=eco1 THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release                (Run 49)

Every build reproduced its record run byte for byte. The final DEFs are 3609f91d… (800 MHz),
1d5bca1b… (1 GHz), 98b85c52… (ECO 1 at 800 MHz) and 46f9c6c3… (ECO 1 at 1 GHz), the ECO
checkouts' start layouts equal the grades', and the synthesized netlists equal those of the
record runs (d44b5da8… and e69c9a1f… for the grades, 3bfd44a5… for the 800 MHz ECO's patched
copy). The grades' builds took 8 minutes and the ECOs' 14, all four side by side.

Run 49 was cut off in its first sign-off command when the machine was shut down, and its log
was lost with that machine's build folders. It was run again on the replacement machine from
the same clean checkout with a new, empty build folder, alone: ``make finish ECO=eco1 THREADS=4``
took 10 min 35 s and gave the same synthesized netlists (d44b5da8… and 3bfd44a5…) and final DEFs
(3609f91d… and 98b85c52…), and the sign-off command above followed it. The logs of Runs 46 to 48
were lost with the first machine too; their verdicts and figures below were read from those
logs and reports before it stopped.

2 Verdicts
==========

The sign-off command printed the lines below.

.. code-block:: text

   SIGNOFF PASS tru-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru-1000-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tru-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars passed in all four runs. The lock check passed with three items each (the
locked files, the pending list and the configuration's own locked limits file). The record
check found every figure within its bar of ``runs/signoff.csv``. The mutants check caught 29
of 30 mutants over all modules and 19 of 20 in control logic in each run, with survivors 5 and
100. On both ECO configurations the frozen check was judged against the grade's released layout
and passed (ports, pins, pin order, outline, placement and clock tree unchanged but for the
named exceptions: the 29 removed cells of the old read multiplexer and the ten new flops' clock
pins), the equivalence of the final netlist to the patched synthesized netlist and to the
patched RTL passed (269 of 269 outputs and 13,538 of 13,538 registers at 800 MHz, Run 49), and
the ECO's goals passed: at 800 MHz 72 cells added (at most 80), 29 removed, none moved or
resized, 375 nets rerouted (at most 450).

3 Figures and project checks
============================

=====================  ===============  ===============  ===============  ===============
Figure                 800 MHz,         1 GHz,           ECO 1, 800 MHz,  ECO 1, 1 GHz,
                       Run 47           Run 46           Run 49           Run 48
=====================  ===============  ===============  ===============  ===============
setup slack at SS      +163.5 ps        +6.3 ps          +156.9 ps        +5.4 ps
hold slack at FF       +3.6 ps          +5.4 ps          +3.5 ps          +6.4 ps
IR drop, VDD / VSS     0.87% / 0.70%    1.24% / 0.80%    0.87% / 0.70%    1.24% / 0.80%
power at TT            138.1 mW         154.4 mW         138.2 mW         154.4 mW
routed utilization     53.3%            53.4%            53.3%            53.4%
placed cells           68,752           69,559           68,795           69,645
nets rerouted          \-               \-               375              584
=====================  ===============  ===============  ===============  ===============

The project's own checks that ``make signoff`` runs gave the record runs' results: scan shift
through every chain, the four-state reset runs (and on each ECO its final netlist),
check-routed and the clock report passed in all four, the stage margins passed on both grades
(an ECO has no flow stages to judge), and the RC correlation failed in all four with the
figures of the pending list; Run 49's were those of Run 44 (54.2, 65.6, 63.4, 48.6, 56.0 and 54.6%
on M2 to M7), so ``make signoff`` ended with status 2 there, as in the other three. The worst
scan enable slew stayed at its record run's value: 0.2479 ns at a clock gate's scan enable in
sign-off's electrical check of Run 49 (start 0.2494 ns) and 0.221755 ns in Run 48 (start
0.221785 ns).

The sign-off command and the project's checks took 43 min 49 s in Run 46 and 35 min 58 s in
Run 47, after the side-by-side builds, and 42 min 17 s in Run 49 after its own build; Run 48's
time was lost with its log.

4 Open items
============

Release 1.3 is signed off with the items below open, each in the release commit's
``signoff/pending`` where it is a check of ``make signoff``.

* RC correlation, all four configurations: 48.5 to 65.5% (800 MHz), 49.3 to 68.3% (1 GHz),
  48.6 to 65.6% (ECO 1, 800 MHz) and 49.4 to 68.0% (ECO 1, 1 GHz) of nets over 20 um within
  10% of sign-off's extraction, against 90% (Texture Residency Unit Design Review, R40).
* Stage margins: seed 3 of the 800 MHz grade misses at the routing stage at one output port
  (Run 31: Stage Margins 5); the final run of each grade passes.
* Mutants 5 and 100 survive in all four; three hand changes to the ECO's new logic survive in
  the patched bench, with their reasons in the bench's notes.
* The flow's design repair does not time the scan enable, which both modes hold constant, so
  its tree is sized by the leaf-drive rule alone (R41, open for the next base flow).
