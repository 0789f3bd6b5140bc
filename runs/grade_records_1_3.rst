.. ============================================================================
.. grade_records_1_3.rst  Record runs of both grades ahead of release 1.3
.. ============================================================================

============================================================
 Runs 40 and 41: Record Runs of Both Grades for Release 1.3
============================================================

1 What was run
==============

ECO 1 leaves the RTL, testbench, constraints and flow of both grades as released, but the
project around them changed since release 1.2: the 1 GHz configuration includes its own locked
limits, and the Makefile builds ECOs. The checkouts of Runs 36 and 37, whose start layouts their
own ECO builds had made, ran the grades' record runs one after the other, after the ECO record
runs.

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record              (Run 40, 9846b6c)
   make signoff GRADE=1000 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record   (Run 41, 9846b6c)

The start layouts in those checkouts are release 1.2's byte for byte (final DEF 3609f91d757dd785
and 1d5bca1b7a2426a7), so neither call rebuilt a stage before the sign-off command.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tru-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run wrote its grade's figures to ``runs/signoff.csv``, and they equal the rows of Runs 32
and 33 to the last digit. The lock check on ``tru-1000`` now lists its limits item and passes
(Texture Residency Unit Design Review, R35). The project's checks gave Runs 32 and 33's results:
scan shift, reset-x, check-routed, the stage margins and the clock report pass, and the RC
correlation fails with the figures in the pending list. With the project's checks, Run 40 took
45 min 10 s and Run 41 42 min 3 s, each beside a CI run or an ECO attempt in the work folder.
