.. ============================================================================
.. snapshot_reset.rst  Counter snapshot across a short core reset
.. ============================================================================

==================================================
Run 60: Counter Snapshot across a Short Core Reset
==================================================

1 Fault
=======

On the RTL of release 2.0 (commit 81e332c), a SNAPSHOT followed within a few ns by a core reset
of three ``clk`` edges could leave STATUS bit 1 set until a ring reset. The core answered a
snapshot by toggling a flag in the ``clk`` domain, and ``rst_n`` cleared the flag, its request
synchronizer and the edge detector behind it. With the flag at 1 from an earlier snapshot and a
new request pending, the reset dropped the flag to 0, and two cycles after the release the
re-armed synchronizer saw the request still high and toggled the flag back to 1. The 0 lasted
less than a ``ring_clk`` period, the ring saw no change, and its request stayed high while the
core, which had already seen the request, never captured again. Every later SNAPSHOT was
ignored and COUNT kept its old contents.

2 Repair
========

The snapshot became a level request and acknowledge, like the tail fault clear (commit f8ecf76).
The core's request synchronizer and acknowledge run through ``rst_n``, so each request is
answered once, also while the core is held in reset, and the held words stay still while the
acknowledge is high. The ring raises a request only while the previous acknowledge is low and
holds a SNAPSHOT taken in that tail as pending. The other answers from ``clk`` to the ring were
read for the same fault: the copy acknowledge is a level that the ring waits for, and a core
reset that drops it is answered again by the load after the reset; the read-back and tail fault
clear acknowledges already ran through ``rst_n``.

3 Test
======

``+test=snapshot_reset +seed=17`` of ``tb/run.sh`` (Texture Residency Unit Testbench, section
4) is written from the interface's rules and runs at 1.25 ns. It makes 59
tries: 48 with ``rst_n`` falling 0 to 4 ns after the ``ring_clk`` edge S that takes the
SNAPSHOT, 6 with it one to three ``clk`` cycles later and 5 with the SNAPSHOT written while
``rst_n`` is low, each reset held for three ``clk`` edges (eight in two tries). Edge S fell in
all ten phase bins of 0.125 ns after a ``clk`` edge. STATUS bit 1 must read 1 up to S + 3 and 0
from S + 4, and COUNT must hold the counters from before the reset or zero. The run's results
on both RTLs are below.

=====================  =======  ============  ==============================================
RTL                    Result   Tries failed  Latest edge at which bit 1 read set
=====================  =======  ============  ==============================================
81e332c (release 2.0)  FAIL     19 of 59      8 with a reset, 6 without (limit 3)
f8ecf76 (repaired)     PASS     0 of 59       3 with a reset (limit 3), 5 after a close
                                              predecessor (limit 5)
=====================  =======  ============  ==============================================

On release 2.0's RTL, 11 tries stayed set until both resets, with COUNT left from the snapshot
before and the next SNAPSHOT ignored, and 8 cleared late at S + 4 or later with COUNT zero. The
first lines of that run are below.

.. code-block:: text

   BENCH FAIL snapshot_reset cycle 2747: STATUS bit 1 reads 1 at ring_clk edge 6 after the
     SNAPSHOT taken at 2385.835 ns, which clears it at edge 3 (try 0: SNAPSHOT edge 0.210 ns
     after a clk edge, rst_n 0.005 ns after it for 3 clk edges from clk edge 1 after it, ...)
   snapshot_reset: 59 tries, 19 failed; SNAPSHOT edge in 10 of 10 phase bins of 0.125 ns
   BENCH FAIL snapshot_reset: 52 errors

On the repaired RTL, COUNT held the counts from before the reset in 55 tries and zero in 4,
and all 19 runs of ``tb/run.sh`` passed (34.0 s). The four-state reset run of the repaired RTL
knew the snapshot request, pending bit, acknowledge, its synchronizer and the held words at the
release of the power-on reset, read by a probe in a scratch copy of the reset bench that was not
kept.

4 Not checked
=============

The simulation has no delays, so no synchronizer resolves late. Sign-off's bench has twelve runs
already, so sign-off's bench, gate-level, coverage and mutants checks do not run this test; CI
runs it (``make ci-bench``). The check of COUNT was not seen to fail on a mix of counters from
two ``clk`` edges alone (Texture Residency Unit Testbench, section 4).
