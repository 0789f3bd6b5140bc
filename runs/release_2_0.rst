.. ============================================================================
.. release_2_0.rst  Release 2.0: revision B of both grades
.. ============================================================================

=============================================
Runs 57 and 58: Release 2.0, Revision B
=============================================

1 What was run
==============

Release 2.0 is commit 1cd9376. It holds revision B of both grades: release 1.2's RTL,
testbench and model with ECO 1's patches applied, the spare cell islands, the finish stage's
scan enable timing and repair round, the views with the input pin nets beside the models,
and the figures of the record runs (Runs 54 and 55) in ``runs/signoff.csv``.

A clean checkout of that commit in the project's work folder, with an empty build folder,
built both grades side by side with ``make finish`` at four threads each, and then ran the
commands below one after the other, so that one sign-off ran at a time.

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release              (Run 57)
   make signoff GRADE=1000 THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release   (Run 58)

Both builds reproduced the record runs byte for byte: the final DEFs are f24df232e7e167fc (800
MHz) and f1611522e996b015 (1 GHz), and the synthesized netlists 3bfd44a5d1ca0a02 and
2705d8951952610c. The 1 GHz finish stage again ran its repair round for two hold endpoints at
SS, and neither grade's scan enable started it. The sign-off command's last check ended 2,281 s into Run 57,
which ran beside a CI run of the same commit for its first 20 minutes, and 2,250 s into Run 58.

2 Verdicts
==========

The sign-off command printed the lines below.

.. code-block:: text

   SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed in both runs. The lock check passed with three items each (the 49
locked files, the pending list and the grade's locked limits file). The record check found all
19 figures within their bars of ``runs/signoff.csv``. The mutants check caught 29 of 30 mutants
over all modules and 19 of 20 in control logic in each run, with survivors 5 and 100, and the
bench ran the latency run with the six fault runs at each grade's clock.

3 Figures and project checks
============================

The table gives sign-off's figures of both runs and the project's checks that ``make signoff``
runs after it.

======================================  ===========================  ===========================
Figure                                  800 MHz, Run 57              1 GHz, Run 58
======================================  ===========================  ===========================
setup slack at SS / TT / FF             +183.0 / +330.7 / +389.7 ps  +5.7 / +95.0 / +145.8 ps
hold slack at SS / TT / FF              +15.8 / +13.2 / +7.3 ps      +3.8 / +10.8 / +5.8 ps
worst slew of any pin                   0.2120 ns, a scan input      0.2327 ns, a logic pin
IR drop, VDD / VSS                      1.15% / 0.70%                1.05% / 0.80%
power at TT on the workload             138.1 mW                     154.6 mW
DRC markers in stock classes            72,970                       73,159
mutants caught, all / control           29 of 30 / 19 of 20          29 of 30 / 19 of 20
hit latency, throughput                 13 cycles, 0.8766            13 cycles, 0.8766
routed utilization                      53.4%                        53.6%
spare count                             60 islands, 1,080 cells      60 islands, 1,080 cells
scan enable on sign-off's extraction    136.6 ps                     203.6 ps
RC correlation, M2 to M7                44.9 to 66.5%                46.2 to 64.1%
======================================  ===========================  ===========================

The project's checks that ``make signoff`` runs after the sign-off command passed at both
grades but the RC correlation, which failed with the figures of the pending list, so ``make
signoff`` ended with status 2: the scan shift through the eight chains of the final netlist,
the four-state reset runs, the routed floorplan check, the stage margins, the clock report and
the scan enable check. The finish stage's spare count passed on both layouts.

``make views`` and ``make views GRADE=1000`` in the same checkout then wrote and read back the
views of both release layouts. Every part passed, every model arc agreed with the flat block
within 0.79 ps (800 MHz) and 0.62 ps (1 GHz), and both abstracts equal release 1.2's byte for
byte. ``.ci/run`` on another clean checkout of the commit passed in 19 min 55 s.

4 What was not checked
======================

The DRC deck ran on 98 of the die's 486 windows, as in every run, and the SRAM macros' timing
and power come from their typical views only.
