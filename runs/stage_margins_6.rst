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
on a rebuild of that flow, which is reported in the runs table's notes.
