.. ============================================================================
.. stage_margins_5.rst  Stage margins of both grades over three seeds
.. ============================================================================

=====================================================
Run 31: Stage Margins 5, Both Grades over Three Seeds
=====================================================

1 What was run
==============

Three layouts of each grade were built from synthesis to the finish stage with the flow of
commit a2e6e89, placement seeds 1, 2 and 3: ``make finish PLACE_SEED=n THREADS=4`` and the
same with ``GRADE=1000``, in checkouts of their own. Seed 1 of each grade is layout (d) of Run
29: 1 GHz Attempt 3. ``make stage-margins STAGE_REFERENCE=final`` then judged each stage
against the finish stage's extraction, which is the file that sign-off's parasitics check
writes but for its date line (checked on the release 1.1 layout: the two SS files differ only
in that line). The sizing of the scan enable tree that the routing stage gained afterwards
(Run 32: First Sign-Off of the 1 GHz Grade) was not in these layouts; it changes only the
buffers of that constant net.

Both grades have the margins of the 800 MHz grade: synthesis 405, placement 175, clock tree
90 and routing 10 ps. The check fails an endpoint whose stage slack, less the margin, lies
more than 15 ps above its sign-off slack, over the 1,000 worst sign-off endpoints.

2 Results
=========

Each cell gives the mean and spread (standard deviation) of the stage's error, its slack less
the sign-off slack before the margin, and the worst error net of the margin, in ps.

=====  ====  ===========  =====================  =====================  =====================  =====================  =======
Grade  Seed  Sign-off     Synthesis              Placement              Clock tree             Routing                Check
             worst (ps)
=====  ====  ===========  =====================  =====================  =====================  =====================  =======
1 GHz  1     +7.5         +44.7 / 42.5 / -196.4  +19.2 / 19.7 / -47.2   -37.6 / 11.7 / -57.7   -19.1 / 5.6 / -3.2     pass
1 GHz  2     +19.5        +38.2 / 40.0 / -192.7  +37.4 / 13.2 / -55.1   -25.8 / 8.6 / -57.8    -17.1 / 5.2 / -9.2     pass
1 GHz  3     +19.9        +21.0 / 49.2 / -155.6  +18.1 / 16.0 / -36.3   -34.6 / 9.6 / -46.9    -16.8 / 4.4 / -1.0     pass
800    1     +165.4       +6.6 / 82.5 / -92.2    +73.4 / 18.0 / -20.3   -25.6 / 17.3 / -33.1   -24.5 / 10.2 / -3.7    pass
800    2     +206.8       +1.3 / 80.9 / -103.0   +49.6 / 11.2 / -24.4   -29.7 / 14.8 / -37.5   -25.8 / 7.4 / +0.2     pass
800    3     +193.9       -2.5 / 84.9 / -79.2    +47.2 / 16.1 / -27.7   -18.0 / 13.9 / -25.9   -26.0 / 8.6 / +19.0    fail
=====  ====  ===========  =====================  =====================  =====================  =====================  =======

Five of the six layouts pass at every stage. Seed 3 of the 800 MHz grade fails at the routing
stage at one endpoint, an output port, which the routing stage read 19.0 ps more optimistic
than sign-off net of its margin: the clock skew of its path changed by 22 ps from the global
route to the extraction. Output ports are timed against the register nearest the mean clock
arrival, and the extraction moved that reference. The block has 193.9 ps of setup slack
there, so no repair was made, and the miss is listed.

3 What the figures say
======================

* At 1 GHz the clock tree stage now reads sign-off with a spread of 8.6 to 11.7 ps, against
  18 to 20 ps in the last round of Run 22: Stage Margins 4, with its clock nets routed and
  extracted before it repairs. Its mean is 26 to 38 ps pessimistic, and no endpoint is within 46 ps of
  the limit.
* The synthesis and placement margins hold with 155 to 197 and 36 to 55 ps to spare at 1 GHz,
  and the routing stage with 1 to 9 ps. Smaller synthesis and placement margins would also
  hold on these seeds; they are the repair targets too, and were not tried, since the grade
  closes with them.
* The 800 MHz grade's means and spreads are close to those of the last round of Run 22. Its
  clock tree stage, which missed by 70.3 ps on seed 2 there, now has its worst endpoint 25.9
  to 37.5 ps under the limit.
