.. ============================================================================
.. workload_draws.rst  Workload figure as the mean of twenty draws
.. ============================================================================

===============================================
Run 61: Workload Figure as the Mean of 20 Draws
===============================================

1 Change
========

The resident-heavy workload (Texture Residency Unit Specification, section 10) is a random
draw, but the workload run played one fixed sequence of footprint tiles, and sign-off's goal of
0.8 quads a cycle read that sequence alone (0.8766). Run 16 had measured 20 other draws, with a
mean of 0.8370. The specification now defines the figure as the mean over draws 1 to 20 of the
testbench's generator, and ``+test=workload`` plays the 20 draws in turn, each after both resets
as at power-up, checks each as before, and prints the mean as ``quads_per_cycle`` with the least
draw and the number of draws (commit 074500e). ``+test=workload +workload_seed=N`` plays draw N
alone. The old fixed sequence is none of these draws: its generator state cannot be reached by
the seed plusarg, and it matches draw 10 only in its figure, cycles, tiles and misses.

2 Results
=========

The run was made with ``tb/run.sh`` on the RTL of commit f8ecf76 at 1.25 ns, in Verilator. Every
draw's figures and counts equal Run 16's table, which gave each draw a simulation of its own, so
the draws are independent of their order in the run. The figures are below; refused cycles had a
quad offered with ``req_ready`` low, and waiting cycles had no result leave while quads waited.

====  ===========  ======  =====  ===========  ======  ========  =======  =======
Draw  Quads a      Cycles  Tiles  Nonresident  Misses  Reissues  Refused  Waiting
      cycle
====  ===========  ======  =====  ===========  ======  ========  =======  =======
1     0.8439       9,480   17     0            70      32        1,342    1,481
2     0.8501       9,411   16     0            65      16        1,349    1,412
3     0.8259       9,686   15     1            62      992       1,624    1,687
4     0.8623       9,278   16     0            64      0         1,140    1,279
5     0.8349       9,582   20     0            80      0         1,444    1,583
6     0.8392       9,533   13     1            54      992       1,471    1,534
7     0.8840       9,050   13     0            52      0         988      1,051
8     0.6667       11,999  19     8            80      7,856     3,861    4,000
9     0.8484       9,430   18     0            72      0         1,368    1,431
10    0.8766       9,126   14     0            56      0         1,064    1,127
11    0.8583       9,321   15     0            61      32        1,183    1,322
12    0.8416       9,506   19     0            76      0         1,368    1,507
13    0.8219       9,734   22     0            88      0         1,596    1,735
14    0.8052       9,935   23     0            94      32        1,797    1,936
15    0.8180       9,780   18     1            73      976       1,642    1,781
16    0.8623       9,278   16     0            64      0         1,216    1,279
17    0.8415       9,507   16     0            65      112       1,369    1,508
18    0.8623       9,278   16     0            64      0         1,140    1,279
19    0.8552       9,354   17     0            68      0         1,292    1,355
20    0.8416       9,506   19     0            76      0         1,368    1,507
====  ===========  ======  =====  ===========  ======  ========  =======  =======

The run's figure lines are below.

.. code-block:: text

   FIGURE quads_per_cycle 0.8370
   FIGURE least_quads_per_cycle 0.6667
   FIGURE draws 20
   FIGURE cycles 191774

The mean of 0.8370 meets the limit of 0.8. One draw of the 20, draw 8 with eight footprints on
nonresident tiles, lies below it (0.6667), and the next lowest is draw 14 (0.8052). Run 16's
summary line ``seeds below 0.8: 8`` lists that draw by its number; ``scripts/workload_seeds.py``
now prints the count as well. Sign-off's bench read ``bench_quads_per_cycle=0.837`` from the run
(``signoff run --only bench``, commit 074500e with the sign-off entries of this work), and the
record runs of revision C judge the goal on it (Runs 62 and 63).

3 Cost
======

The workload run took 10.4 s in ``tb/run.sh``, against 0.7 s for the one sequence, and
sign-off's twelve runs took 30.0 s together in that bench check, within the 40 s that sign-off
asks for. Gate-level simulation repeats the run on both netlists from four starts. Power takes
draw 10 alone (``[power] workload`` in the grades' common sign-off entries), so that the reset
sweeps between draws do not dilute its activity.

4 Not checked
=============

Only Verilator ran the 20 draws here; the netlists ran them in the record runs' gate-level
check. The mean carries the spread of its draws (0.6667 to 0.8840).
