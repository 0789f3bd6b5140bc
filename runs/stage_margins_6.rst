.. ============================================================================
.. stage_margins_6.rst  Stage margins of revision B over three seeds
.. ============================================================================

====================================================
Run 53: Stage Margins 6, Revision B over Three Seeds
====================================================

1 What was run
==============

Three layouts of each grade were built from synthesis to the finish stage with the flow of
commit 9240faa, placement seeds 1, 2 and 3: ``make finish PLACE_SEED=n THREADS=4`` and the
same with ``GRADE=1000``, each in a checkout of its own. Seed 1 of each grade is the layout
of Run 51, which the record runs of commit 33df336 rebuilt byte for byte. ``make
stage-margins STAGE_REFERENCE=final`` then judged each stage against the finish stage's
extraction, as in Run 31: Stage Margins 5. The flow's margins are unchanged from Run 31:
synthesis 405, placement 175, clock tree 90 and routing 10 ps, and the check fails an
endpoint whose stage slack, less the margin, lies more than 15 ps above its sign-off slack,
over the 1,000 worst sign-off endpoints.

2 Results
=========

Each cell gives the mean and spread (standard deviation) of the stage's error, its slack less
the sign-off slack before the margin, and the worst error net of the margin, in ps. The
sign-off column is the finish stage's worst setup slack at SS.

=====  ====  ===========  =====================  =====================  =====================  =====================  =====
Grade  Seed  Sign-off     Synthesis              Placement              Clock tree             Routing                Check
             worst (ps)
=====  ====  ===========  =====================  =====================  =====================  =====================  =====
800    1     +183.1       -28.2 / 79.7 / -235.7  +50.4 / 13.1 / -54.5   -27.6 / 15.7 / -49.8   -28.5 / 9.3 / +6.5     pass
800    2     +190.4       -26.7 / 94.1 / -51.5   +61.1 / 16.4 / -40.1   -23.1 / 26.6 / -9.0    -30.2 / 12.2 / +13.4   pass
800    3     +188.6       -24.2 / 85.4 / -152.2  +55.6 / 10.8 / -68.8   -23.3 / 15.1 / -54.6   -27.8 / 9.2 / +4.2     pass
1 GHz  1     +6.0         +46.2 / 34.5 / -186.2  +31.8 / 14.8 / -61.5   -40.8 / 12.4 / -69.7   -12.8 / 4.5 / -1.7     pass
1 GHz  2     +15.8        +28.6 / 38.2 / -219.7  +33.6 / 18.2 / -48.0   -24.7 / 7.0 / -80.3    -16.9 / 5.7 / -3.0     pass
1 GHz  3     +5.0         +30.5 / 51.3 / -174.6  +38.7 / 21.1 / -28.5   -28.5 / 13.5 / -54.1   -15.6 / 6.6 / +6.3     pass
=====  ====  ===========  =====================  =====================  =====================  =====================  =====

All six layouts pass at every stage. Seed 3 of the 800 MHz grade, which failed at one output
port in Run 31, passes with 10.8 ps to spare at the routing stage. The closest stage is
routing at 800 MHz seed 2, 1.6 ps inside the limit.

3 Margins set again
===================

Each margin is the worst error over the layouts less the 15 ps allowed. Over these six
layouts that gives the values below, each under the flow's margin, so the margins stay.

==========  ===========  ======================  ===========  ==========================================
Stage       Worst error  Worst error less 15 ps  Flow margin  Reason kept
==========  ===========  ======================  ===========  ==========================================
synthesis   +353.5       +338.5                  405          the repair target of synthesis; 66 ps in
                                                              hand
placement   +146.5       +131.5                  175          43 ps in hand, the clock tree's insertion
                                                              still missing at placement
clock tree  +81.0        +66.0                   90           24 ps in hand, the signal wires still to
                                                              come
routing     +23.4        +8.4                    10           1.6 ps in hand, the detailed router and the
                                                              extraction still to come
==========  ===========  ======================  ===========  ==========================================

The margins are also the repair targets of their stages, so a smaller one would change every
layout. The synthesis, placement and clock tree margins could be lowered by the figures above;
that was not tried, because the 1 GHz grade closes with 5.0 to 15.8 ps of setup slack and the
margins are what keeps its repair ahead of the later stages.

4 What was not checked
======================

The seeds were judged against the finish stage's extraction, not against sign-off's own run,
which was made only for seed 1 (the record runs). Run 31's failing case at seed 3 was traced
on a rebuild of that flow, in section 5.

5 Run 31's Seed 3, Traced
=========================

5.1 What was run
----------------

The flow of commit a2e6e89 was rebuilt at placement seed 3 of the 800 MHz grade in a scratch
checkout (``make finish PLACE_SEED=3 THREADS=4``), and ``make stage-margins
STAGE_REFERENCE=final`` was run on it. The layout repeats Run 31: the finish stage reads 193.9
ps of setup slack at SS, and the check fails at the routing stage at one endpoint, as below.

::

  route       10     1000     176.3    -36.0     8.6    -37.1    -25.6     19.0  FAIL
  route   output port       1     19.0     0    22.0     7.0

The endpoint is the scan output ``scan_out[5]``, whose output delay is half the period (625 ps)
against the register nearest the mean clock arrival. The routing stage reads 296.1 ps of slack
there and the finish stage's extraction 267.1 ps, an error of 29.0 ps, or 19.0 ps net of the 10
ps margin. The next endpoint, ``scan_out[4]``, is at 7.5 ps. The path was then timed again in
sessions of the layout tool set up as the stage check sets them up (routed database on the
global-route estimate with the clock tree stage's clock parasitics, and final database on the
finish stage's extraction), with the full clock paths reported and the latency of every
register clock pin taken from the same procedure that the constraints use to pick the
reference.

5.2 Terms of the path
---------------------

The registers of the path are listed below, with their latency at each stage as the midpoint
of early and late arrival, which is what the reference is chosen on, and its distance from the
mean of the 12,997 register clock pins.

====================  =================================================================  ============  ===============
Role                  Register                                                           Routing (ps)  Extraction (ps)
====================  =================================================================  ============  ===============
launch                ``u_resolve.u_slot_table.g_slot[2].g_lane[2].entry[0]$_DFFE_PP_``  263.2 (-0.4)  281.9 (-0.7)
routing reference     ``u_resolve.u_slot_table.g_slot[0].g_lane[3].entry[2]$_DFFE_PP_``  263.6 (0.0)   282.2 (-0.3)
extraction reference  ``u_accept.g_entry[2].stored[169]$_DFFE_PP_``                      265.3 (+1.6)  282.5 (0.0)
====================  =================================================================  ============  ===============

The table below gives each term of the setup check at SS, late launch and early capture, in ps.

=====================================  =======================  =======================  ======
Term                                   Routing stage            Extraction               Change
=====================================  =======================  =======================  ======
Launch clock arrival, late             286.6                    306.0                    +19.5
Clock to output                        120.2                    119.2                    -1.0
Data delay to the port                 158.0                    165.0                    +7.0
Mean register latency, mid             263.6                    282.5                    +18.9
Reference register                     routing reference        extraction reference
Reference clock arrival, early         240.2                    258.1                    +17.9
Last clock pin shared with launch      ``clkbuf_leaf_35_clk``   ``clkbuf_1_0_0_clk``
Reconvergence pessimism credit         30.7                     9.2                      -21.5
Output delay                           625.0                    625.0                    0.0
Clock uncertainty                      35.0                     35.0                     0.0
Required time                          860.9                    857.3                    -3.6
Slack                                  296.1                    267.1                    -29.0
=====================================  =======================  =======================  ======

Of the 29.0 ps, 21.5 ps is the loss of reconvergence pessimism credit, 1.5 ps the change of the
nominal skew between the launch and reference registers, and 6.0 ps the launch register's
output and the data wires. The 22.0 ps that the check's class table gives as skew is the
launch at the register output 18.4 ps later and the required time 3.6 ps earlier. The reference
follows the mean by construction, so the latencies themselves nearly cancel.
Exchanging the references confirms the split: the routing stage with the extraction's register
reads 275.4 ps (credit 8.7 ps) and the extraction with the routing stage's register reads 290.0
ps (credit 32.2 ps), so with the same reference at both the error would be 6.1 to 8.3 ps, inside
the 10 ps margin.

5.3 Cause
---------

The output delay follows whichever register lies nearest the mean arrival, and the
reconvergence pessimism credit of the launch path runs only down the branch that the launch
and reference registers share. At the routing stage the chosen register hung on the same leaf
buffer as the launch register, so 212.9 ps of late arrival was shared. At the extraction the
chosen register lay in ``u_accept`` on the other half of the tree (``clkbuf_2_0__f_clk``), and
only the first two buffers were shared. The reference moved because the clock nets gained
coupling capacitance from the signal wires routed beside them: the clock tree stage extracted
the clock nets while they were the only wires in the block, and the routing stage times the
clock nets on that extraction. The clock wires themselves were kept. The ground capacitance of the
1,236 clock nets was 3.06 pF at the clock tree stage and 3.19 pF at the extraction, and the
detailed router changed 388 of them, on the three nets of this path by jogs of 0.3 um or less.
Their coupling capacitance rose from 0.41 to 1.95 pF, about 50% more wire capacitance on the
median clock net. On the two branches of
this path the nets gained 22% (``clknet_2_1_0_clk``) to 58% (``clknet_0__015031_``).

Every register latency rose by 18.9 ps on the mean, with a spread of 2.5 ps (7.4 to 29.5 ps).
Because the tree is balanced, 153 registers lie within 0.1 ps of the mean at the routing stage
and 253 at the extraction, so a spread of that size reorders them. The routing stage's
register ended 0.32 ps from the mean (710th nearest), and the extraction's register had been
1.65 ps away (2,982nd). Which branch wins is thus close to arbitrary, and any port path can gain
or lose up to the late and early spread of the branch it shares with the reference, 30.7 ps at
the leaf buffer of this path, and more for a register behind the same clock gate. The routing stage cannot see this
because its clock parasitics carry no signal coupling and its estimate of the signal wires does
not reach the clock nets.

5.4 Revision B
--------------

In the current flow the clock tree stage, the clock wire procedures and the extraction script
are unchanged from commit a2e6e89, and the routing stage adds only the scan enable buffer
sizing after hold repair. The clock nets are still routed with every other net held back,
extracted alone, and timed on that extraction through global routing, and the stage check times
the routing stage on the same clock parasitics. The constraints and the sign-off procedure that
picks the reference are unchanged too, so the same mechanism is present. Nothing in the flow
guards it. The routing margin of 10 ps is smaller than the credit that one change of reference
can take, the routing hold margin of 12 ps was set for the hold side of the moving reference at the
input ports,
and the stage check finds a case only after the layout is finished. That all six layouts of
Run 53: Stage Margins 6 pass says that the draw of the reference was kind on them (the routing
stage of 800 MHz seed 2 is 1.6 ps inside the limit), not that the cause is gone.

5.5 What was not checked
------------------------

* The sign-off command was not run on the rebuilt layout. The reference is the finish stage's
  extraction, timed by the layout tool, and whether sign-off's own timer picks the same
  reference register was not checked.
* The 7.0 ps rise of the data delay (the port buffer's input wire) was not traced further.
* Revision B was not rebuilt. Its scripts were read, and Run 53 was read for its figures.
* The other port paths of this layout were not surveyed for their share of the tree with the
  reference, and the 1 GHz grade was not traced.
