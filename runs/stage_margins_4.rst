.. ============================================================================
.. stage_margins_4.rst  Modelled causes and margins over three seeds
.. ============================================================================

==========================================================
Run 22: Stage Margins 4, Modelled Causes over Three Seeds
==========================================================

1 What was run
==============

Twelve layouts were built from synthesis to the finish stage (``make finish THREADS=4
PLACE_SEED=n``) in four rounds, on the RTL of release 1.0 and the flow that became commit
92d08bc. The rounds differed only in the margins listed in section 4, and each round drew
placement seeds 1, 2 and 3 but the first, which drew seed 1 three times with three
margins. For each layout ``signoff run signoff/tru.toml --only parasitics`` extracted the
final DEF into a folder of its own, and was stopped once its SS parasitics were written, and
``make stage-margins`` judged the stages against them. The last round also ran ``make
rc-correlation`` (Run 23: RC Correlation, Attempt 4).

2 Causes
========

On the layout of Run 20: Fourth Whole Sign-Off, judged against sign-off's own parasitics, the
stages read sign-off as listed below. The error is the stage's slack less sign-off's, before
the margin, over the 1,000 worst sign-off endpoints.

==========  ==========  ==========  ==========  =============================================
Stage       Mean (ps)   Spread      Worst (ps)  Worst endpoints
                        (sd, ps)
==========  ==========  ==========  ==========  =============================================
synthesis   -27.4       88.8        +292.4      ``req_ready``, the clock gate enables of the
                                                drain and fill buffer
placement   +99.1       38.0        +320.9      the 32-bit event counters
clock tree  -15.8       13.8        +57.3       the drain's head entry and the replay reads
routing     -23.7       7.8         -8.6
==========  ==========  ==========  ==========  =============================================

Three causes were traced and modelled at their stage.

* Synthesis left 62 nets with eight or more data loads to layout and timed each as one wire.
  ``req_ready`` reached sign-off behind such a tree. Synthesis now builds those trees itself,
  so its endpoint report times them.
* Synthesis timed the clock gates with ideal clocks, while the tree reaches them about 80 ps
  ahead of the registers. Its endpoint report now sets the planned leads of the layout settings
  on the clock gates and the macro clock pins, as placement does. With both changes the report's
  error on the Run 20 endpoints went from -27.4/88.8/+292.4 ps (mean, spread, worst) to
  -13.7/83.9/+225.5 ps.
* After placement, every setup repair sized all cells again for slack and area before
  detailed routing, and rebuilt the logic of paths that met. The clock tree stage took the
  counters' slack back for area, and the routing stage rebuilt
  ``read_leaves[1]``, whose path at sign-off had other cells than at the clock tree stage and
  46 ps more data delay. The repairs after placement now change only the cells of failing
  paths, so the paths that placement timed are the ones that ship. The change of slew and
  capacitance margin from 20% to 10% after the tree was not the cause: the clock tree stage's
  design repair added 12 buffers in 9 nets.

The write enable trees of the key FIFO, named in section 4 of Texture Residency Unit Stage
Margins for Run 9, were no longer among the worst endpoints of Run 20.

3 What is left
==============

Two causes remain, as found on the worst endpoints of the last round.

* Placement times ideal clocks. The tree's insertion at SS is about 280 ps, and its derates and
  skew put placement 53 to 63 ps above sign-off on the mean with a spread of 15 to 23 ps. This
  offset is a plan, not an estimate, until the tree is built, and the margin carries it.
* The stages before routing price wires from the placement. On ``head_entry[6]`` of the drain
  (seed 3 of the second round) the clock tree stage and sign-off time the same cells, and every
  net of the path extracted 20 to 45% more capacitance than the stage estimated (14.9 fF
  against 21.3 fF on the worst), which added 91 ps of data delay. This is the spread of single
  nets' capacitance that also limits the RC correlation, and no per-layer value removes it.

A third cause showed on seed 2 of the last round, as noted in section 5.

4 Results
=========

The table gives each layout's error (mean, spread and worst, ps) by stage and the worst
sign-off slack of its 1,000 endpoints. Round 1 drew seed 1 with the margins named.

=====  ====  ===================  =================  =================  ================  ==========
Round  Seed  Synthesis            Placement          Clock tree         Routing           Sign-off
                                                                                          (ps)
=====  ====  ===================  =================  =================  ================  ==========
1      1     -2.0/72.6/+239.6     +64.5/16.2/+120.9  -34.1/13.9/+72.9   -32.8/10.7/+13.9  +207.8 [1]
1      1     +18.5/85.8/+334.5    +67.0/16.5/+151.5  -23.7/17.7/+44.1   -28.2/11.3/+0.7   +162.3 [2]
1      1     +14.9/77.3/+246.1    +73.7/15.2/+135.8  -29.2/24.6/+33.6   -28.1/10.1/-1.2   +159.1 [3]
2      1     +16.3/89.1/+319.5    +59.4/20.0/+171.1  -25.3/20.4/+53.7   -26.9/12.4/+8.6   +161.4
2      2     +45.6/133.1/+368.5   +56.7/20.5/+148.0  -26.6/15.3/+59.3   -29.1/10.1/+5.8   +183.9
2      3     +19.2/75.4/+323.4    +70.6/14.4/+125.6  -6.3/22.4/+99.8    -21.3/15.5/+13.4  +122.2
3      1     -3.4/85.4/+283.6     +54.8/18.4/+135.9  -20.0/14.2/+46.7   -21.5/9.7/+1.5    +158.9
3      2     +104.9/158.9/+415.9  +81.1/32.0/+188.3  -32.9/15.9/+50.5   -37.2/9.9/+4.7    +168.8
3      3     +1.2/82.0/+264.2     +57.5/13.7/+152.2  -25.3/20.4/+104.8  -31.3/13.9/+10.1  +205.7
4      1     +12.1/102.9/+326.2   +62.5/22.7/+145.9  -21.0/19.9/+75.8   -24.9/19.5/+15.0  +177.8
4      2     +15.3/85.5/+361.0    +58.4/15.6/+146.3  -27.4/18.0/+160.3  -38.0/12.4/+12.2  +166.7
4      3     -0.2/78.5/+250.8     +53.4/14.7/+114.8  -23.4/18.3/+86.0   -35.2/11.7/+11.8  +195.6
=====  ====  ===================  =================  =================  ================  ==========

[1] Margins 345, 370, 40 and 10 ps (synthesis, placement, clock tree, routing). [2] 345, 120,
40 and 10 ps. [3] 345, 60, 25 and 10 ps. Round 2 used 345, 150, 60 and 10 ps, round 3 360, 165,
85 and 10 ps, and round 4 405, 175, 90 and 10 ps.

Each margin was set to the worst error seen so far less the 15 ps allowed, and the round was
drawn again, since the placement and clock tree margins are also their stage's repair target.
The margins of round 4 cover every error of the twelve layouts but one. The check's verdicts of
the last two rounds are listed below.

=====  ====  ============  ============  ============  ============
Round  Seed  Synthesis     Placement     Clock tree    Routing
=====  ====  ============  ============  ============  ============
3      1     PASS          PASS          PASS          PASS
3      2     FAIL (67)     FAIL (10)     PASS          PASS
3      3     PASS          PASS          FAIL (1)      PASS
4      1     PASS          PASS          PASS          PASS
4      2     PASS          PASS          FAIL (2)      PASS
4      3     PASS          PASS          PASS          PASS
=====  ====  ============  ============  ============  ============

5 Not closed
============

On seed 2 of round 4 the clock tree stage read the write enables of two replay macros 160.3 and
130.6 ps above sign-off, up to 70.3 ps beyond its margin. Their sign-off paths, from classify's
``outcome_complete[0]``, carry 7 and 11 hold buffers, which the routing stage added on the
global route's clock wires. The clock tree stage
cannot see that repair, and a margin to cover it would be about 145 ps against a spread of
18 ps. Seed 1, which the final run builds, passes every stage. The margins therefore rest on
three layouts of one netlist, and one of the three still misses.

The routing stage reads sign-off 21 to 38 ps low on the mean, so its margin of 10 ps is
pessimistic. Each sign-off extraction here was stopped after its SS parasitics, so none gave a
verdict, and no other sign-off check was run on these layouts. The placement margin of 175 ps
is the stage's repair target, and the worst sign-off slack fell from +217.8 ps in Run 20 to
+158.9 to +207.8 ps here, since placement no longer repairs toward 370 ps.
