.. ============================================================================
.. stage_margins_7.rst  Stage margins with placement density 0.50
.. ============================================================================

===================================================
Run 65: Stage Margins 7, Placement Density of 0.50
===================================================

1 What was run
==============

The layouts of revision C were rebuilt from commit 60b5632 in a new checkout (``make finish
THREADS=4`` and the same with ``GRADE=1000``). Both final DEFs equal those of the record runs
(Runs 62 and 63) byte for byte, and ``make stage-margins STAGE_REFERENCE=final`` repeated the
800 MHz miss of Run 62 to the tenth of a picosecond.

The trial layouts were then built in scratch checkouts of the same commit, each with one
placement setting changed, from the synthesized netlist and floorplan of that rebuild, and
judged the same way against the finish stage's extraction. Each placed database was also
routed globally in a scratch session without timing, to find its most crowded spot. The
setting that passed, a target density of 0.50, was committed as c416379 and built again on
placement seeds 2 and 3 of both grades (``PLACE_SEED=n``). The flow's margins are unchanged:
synthesis 405, placement 175, clock tree 90 and routing 10 ps.

2 Cause
=======

The placement of revision C at a target density of 0.60 put the densest cells of the block,
68% of the rows in a 15 x 20 um window, in the channel between replay macros 0 and 1. The
global route of the routing stage left 12 gcell edges over capacity, all on or just south of
replay macro 0 (x 203 to 211 um, y 71 to 92 um), where only 3 to 6 horizontal tracks cross each
gcell. The net that set the miss at the clock tree and routing stages, an INVx1 with ten loads
south of the macro, routed 58 um for a span of 17 um (Run 62, section 4). The global route of
the placed database showed the same spot before the clock tree was built:

.. code-block:: text

   tightest area (208.6, 67.3) (210.9, 69.5) um asks for 115% of what detailed routing fills
   with ease; 1% of the die asks for over 100%, and what passes 115% adds up to 23 tracks

The cells take 36% of the rows at placement (the placer's minimum feasible density is
0.3619), so the 0.60 target let the placer crowd cells into the replay macros' channels. Two
settings of the placer's routing-driven mode and the target density itself were tried.

3 Trials
========

The table gives, for seed 1 of the 800 MHz grade, the worst error of each stage net of its
margin (the check fails above 15 ps), the finish stage's worst setup slack at SS, and the gcell
edges left over capacity by the routing stage's global route.

=====================================  =========  ==========  =======  ============  ========
Setting                                Placement  Clock tree  Routing  Finish, SS    Overflow
                                       (ps)       (ps)        (ps)     (ps)          (edges)
=====================================  =========  ==========  =======  ============  ========
revision C, density 0.60               +32.5      +55.2       +16.7    +118.6        12
routing-driven target ratio 0.9        +3.4       +44.7       +12.0    +122.2        4
routing-driven density cap 0.80        +32.5      +55.2       +16.7    +118.6        12
target density 0.50                    -47.6      -45.0       +5.5     +179.4        0
=====================================  =========  ==========  =======  ============  ========

The cap of 0.80 changed nothing, since the placer never reached it. A target ratio of routing
demand to capacity of 0.9 left the same tightest spot at 114% and missed at the clock tree
stage. At 0.50 the densest window of the placement holds 58% and the densest window of the
finished layout 58% (against 78% at 0.60, beside bank 1's data macro after the clock tree
stage), the spot south of replay macro 0 asks for 115% on 10 tracks with no part of the die
over 100%, and global routing ends with no edge over capacity.

4 Seeds
=======

Each cell gives the mean and spread (standard deviation) of the stage's error, its slack less
the sign-off slack before the margin, and the worst error net of the margin, in ps, against the
finish stage's extraction. The sign-off column is the finish stage's worst setup slack at SS.

=====  ====  ==========  =====================  =====================  =====================  =====================  =====
Grade  Seed  Sign-off    Synthesis              Placement              Clock tree             Routing                Check
             worst (ps)
=====  ====  ==========  =====================  =====================  =====================  =====================  =====
800    1     +179.4      +25.5 / 89.2 / -149.3  +48.7 / 15.4 / -47.6   -29.7 / 10.6 / -45.0   -24.2 / 6.6 / +5.5     pass
800    2     +187.0      +29.3 / 103.6 / -37.5  +70.3 / 13.7 / -52.2   -30.9 / 19.6 / -59.6   -30.3 / 9.2 / -9.4     pass
800    3     +203.8      +27.7 / 98.8 / -130.5  +57.6 / 15.5 / -34.8   -19.2 / 16.3 / -11.0   -25.5 / 12.1 / +14.9   pass
1 GHz  1     +8.5        +40.2 / 39.7 / -178.2  +29.7 / 17.4 / -50.1   -25.5 / 8.4 / -78.6    -14.2 / 6.3 / -2.9     pass
1 GHz  2     +7.0        +54.7 / 37.9 / -146.5  +35.5 / 19.6 / -5.0    -23.7 / 9.0 / -45.0    -12.7 / 5.9 / +18.3    fail
1 GHz  3     +15.8       +44.7 / 39.1 / -171.0  +28.2 / 19.5 / -42.6   -24.3 / 5.7 / -74.6    -18.3 / 6.1 / -0.7     pass
=====  ====  ==========  =====================  =====================  =====================  =====================  =====

Revision C's seed 1 read, in the same terms, +92.1 / 21.6 / +32.5 at placement, -3.1 / 24.6 /
+55.2 at the clock tree stage and -19.2 / 10.7 / +16.7 at routing at 800 MHz, and passed at
1 GHz with +5.2 ps at routing.

Five of the six layouts hold every stage. Seed 2 of the 1 GHz grade misses at the routing stage
at one output port:

.. code-block:: text

   route       10     1000      -4.0    -22.7     5.9    -22.4    -17.5     18.3  FAIL
   route   output port       1     18.3     0     0.2    28.1

The port is ``res_quad[163]``, launched by ``u_resolve.u_drain.g_result[3].result[19]``. The
routing stage reads 82.2 ps of slack and the extraction 53.9 ps; the clock moves both ends
alike (launch 18.5 ps later, required time 18.3 ps later), and the data delay from the register
to the port is 28.1 ps longer once extracted. The routing stage of this layout also ended with
two endpoints failing on the global-route estimate (-4.0 ps). Seed 3 of the 800 MHz grade holds
its routing stage with 0.1 ps to spare.

Over the six layouts the worst error less the 15 ps allowed is 352.5 ps at synthesis, 155.0 at
placement, 64.0 at the clock tree and 13.3 at routing. The routing
figure comes from the one port above; without it the six layouts give 9.9 ps. The routing
margin stays 10 ps: it is also the routing stage's repair target, the record layouts of both
grades hold it, and one endpoint of one seed is not a reason to move it.

5 Result
========

The target density in the common settings went from 0.60 to 0.50 (commit c416379). The record
runs of revision D, Runs 68 and 69, judge the stage margins of both grades against sign-off's
own extraction.

6 What was not checked
======================

* The trials were judged against the finish stage's extraction, not by sign-off, which ran on
  seed 1 of each grade only (Runs 68 and 69).
* No other target density was tried. The 1 GHz grade's finish slack fell from +15.8 to +8.5 ps
  at seed 1; its worst endpoint moved to the read address of replay macro 2.
* The 28.1 ps of wire delay at 1 GHz seed 2 was not traced to its nets.
* Revision C's record gave the spot south of replay macro 0 a cell density of 76%. Measured as
  cell area over row area, the rows of the window x 200 to 215 um, y 70 to 90 um, hold 52% at
  both densities; the crowding lies in the channel east of the macro and in the routes across
  it.
