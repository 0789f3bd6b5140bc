.. ============================================================================
.. release_1_2.rst  Release 1.2 of the residency unit, both grades
.. ============================================================================

==========================================
Runs 34 and 35: Release 1.2, Both Grades
==========================================

1 What was run
==============

Release 1.2 is commit dcb520d, which holds the RTL and testbench of release 1.1, the flow and
constraints of Run 32: First Sign-Off of the 1 GHz Grade and Run 33: Sixth Whole Sign-Off, and
the figures those runs wrote to ``runs/signoff.csv``, a row set for each grade. Two clean
checkouts of that commit in the project's work folder, each with an empty build folder, ran the
commands below, the 1 GHz grade first (Run 34). The 800 MHz grade's flow ran in its checkout
meanwhile, and its sign-off command (Run 35) started when Run 34's had ended, so that one
sign-off ran at a time.

.. code-block:: text

   make signoff GRADE=1000 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
   make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

Each rebuilt its grade from synthesis, ran ``signoff run signoff/tru-1000.toml -j 12
--release`` or ``signoff run signoff/tru.toml -j 12 --release``, and then the project's own
checks. The final DEF of each equals that of its record run byte for byte. Their synthesized netlists are also the record runs' files. Run 34 took 43 min 46 s,
about 34 minutes of it in the sign-off command, which ran beside the 800 MHz grade's flow and
a CI run; Run 35's sign-off command took 34 minutes.

2 Verdicts
==========

The sign-off command printed the lines below.

.. code-block:: text

   SIGNOFF PASS tru-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed at both grades. The lock check passed, with two items on tru-1000
(the locked files and the pending list) and three on tru (the locked limits as well). The
record check found each grade's 19 figures within 2% of ``runs/signoff.csv``, which their
record runs wrote. The mutants check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic at each grade, with survivors 5 and 100.

The project's own checks gave the results of Runs 32 and 33 at each grade, and check-routed,
which the release commit holds with the chain trace of commit e9f9f14, passed 14 of 14 at each:
scan shift, reset-x, check-routed, the stage margins and the clock report pass; the RC
correlation fails with the figures below.

=====================  ==========================  ==========================
Figure                 800 MHz, Run 35             1 GHz, Run 34
=====================  ==========================  ==========================
setup slack at SS      +163.5 ps                   +6.3 ps
hold slack at FF       +3.6 ps                     +5.4 ps
IR drop, VDD / VSS     0.87% / 0.70%               1.24% / 0.80%
power at TT            138.1 mW                    154.4 mW at 1.0 ns
routed utilization     53.3%                       53.4%
placed cells           68,752                      69,559
hold buffers           2,724, 63 from routing      2,744, 72 from routing
RC correlation         48.5 to 65.5%               49.3 to 68.3%
=====================  ==========================  ==========================

3 Open items
============

Release 1.2 is signed off with the items below open. The RC correlation of each grade stands
in the release commit's ``signoff/pending``; the lock row that starts with 'tool:' was added
after it.

* RC correlation, both grades: 48.5 to 65.5% of nets within 10% at 800 MHz (Run 33) and
  49.3 to 68.3% at 1 GHz (Run 32), against 90%.
* Sign-off's lock check on the variant tru-1000 lists no limits item; the project's own
  check of the include stands in (commit 2b8740a, after the release commit).
* Stage margins: seed 3 of the 800 MHz grade misses at the routing stage at one output port
  (Run 31: Stage Margins 5); the final run of each grade passes.
* Mutants 5 and 100 survive at both grades.
