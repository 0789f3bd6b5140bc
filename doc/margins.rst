.. ============================================================================
.. margins.rst  Setup margins of the layout stages
.. ============================================================================

====================================
Texture Residency Unit Stage Margins
====================================

1 Margins
=========

Each stage of the flow repairs setup against its own view of the wires and clocks, and keeps a
margin in hand for what the later stages take away. Texture Residency Unit Requirements (flow
deliverable 2) allows a stage to read its slack, less its margin, at most 15 ps above sign-off's
extracted slack, at every one of the 1,000 worst sign-off endpoints. The margins are set in the
common flow settings.

A stage's error is its slack less sign-off's at one endpoint, before the margin. Each margin is
set to the worst error over the layouts measured, less the 15 ps allowed, and rounded up. The
layouts are those of Run 22: Stage Margins 4, Modelled Causes over Three Seeds, two rounds of
three placement seeds with the flow of release 1.1. The table below gives each margin with its
reason, and the mean, spread (standard deviation) and worst error of the last round's three
seeds.

==========  ======  ===========================================================  ==============  ===========  ==========
Stage       Margin  Reason                                                       Mean (ps)       Spread (ps)  Worst (ps)
==========  ======  ===========================================================  ==============  ===========  ==========
synthesis   405 ps  Synthesis has no placement, so the length of each wire       -0.2 to +15.3   79 to 103    +361.0
                    across the die and the clock skew at each register are
                    unknown to it. It builds the buffer trees of wide data nets
                    and times the planned clock leads of section 2. It read up
                    to 416 ps above sign-off (seed 2 of the third round).
placement   175 ps  Placement times ideal clocks with the planned leads, so the  +53.4 to +62.5  15 to 23     +146.3
                    tree's derated insertion and its skew are missing. They
                    put placement about 60 ps above sign-off on the mean, and
                    the wire spread of the clock tree row adds the tail, up to
                    188 ps.
clock tree  90 ps   The stage prices wires from the placement. Nets with many    -27.4 to -21.0  18 to 20     +160.3 [1]
                    loads extracted up to 45% more capacitance once routed,
                    which took up to 105 ps from the drain's head entries.
routing     10 ps   The detailed router and the extraction remain. The stage     -38.0 to -24.9  12 to 20     +15.0
                    reads sign-off low on the mean, so the margin is a
                    repair target more than a bound.
==========  ======  ===========================================================  ==============  ===========  ==========

[1] On the write enables of two replay macros of seed 2, whose paths the routing stage's hold
repair lengthened by 7 and 11 buffers (section 4). The margin does not cover them. The worst
of the other endpoints of the round is +105 ps.

The placement and clock tree margins are also their stage's repair target (``repair_timing
-setup_margin``), so each change to them gives a new layout. The synthesis margin serves the
check alone, because synthesis reads none. The repairs after placement change only the cells of
failing paths, so what placement timed is what ships, and placement repairs toward its margin of
175 ps rather than the 370 ps of release 1.0.

Two margins remain much larger than the spread of their stage. Synthesis cannot know the wire
length between two registers before they are placed, and the error of one endpoint follows its
placement, so only a placed estimate would narrow it. Placement carries a mean offset of about
60 ps from the clock tree still to come. The offset could be entered as a clock uncertainty, but
that would only move the same figure from the margin into the constraints.

The slew and capacitance repairs keep margins on the limits of 250 ps and the kit's pin
capacitances, as listed below.

============  ======  ================================================================
Stage         Margin  Reason
============  ======  ================================================================
placement     20%     The clock trees and the placement changes of the later stages are
                      still to come.
clock tree,   10%     Sign-off's extraction put six pins of Run 9 up to 12 ps (5%) over
routing               the slew limit at SS where the flow's own saw them within it. With
                      10% kept, Run 10 passed sign-off's electrical check.
============  ======  ================================================================

2 Planned clock leads
=====================

Placement times ideal clocks, but the clock tree stage reaches some clock pins well ahead of the
mean register. Placement gives those pins an ideal latency below zero, as listed below, and
holds every register clock pin at zero, because a clock gate's latency would otherwise pass to
the registers behind it. Synthesis sets the same latencies before it writes its endpoint report,
and the stage check reads placement with them too.

=====================  =========  ====================================================================
Clock pins             Latency    Source
=====================  =========  ====================================================================
macro clock pins       -80 ps     ``macro_tap_lead``, the lead of the macro branch in the clock tree
                                  stage (Texture Residency Unit Specification, section 9.3)
clock gates            -80 ps     ``gate_clock_lead``, measured on Run 9: Third Whole Sign-Off at SS,
                                  205 ps at the gates against 285 ps at the registers on the mean
registers              0 ps       held, so that a gate's latency does not pass to them
=====================  =========  ====================================================================

The leads removed 22 of the 27 clock gate enables that placement read beyond the limit on the
layout of Run 9. The gate lead varies from about 50 to 150 ps between gates, so the leads are
a plan, and the placement margin covers the rest.

3 Check
=======

``make stage-margins`` takes the 1,000 endpoints with the least setup slack at SS in ``func``
and compares each stage's slack there with sign-off's. An endpoint fails when its stage slack,
less the stage margin, is more than 15 ps above its sign-off slack. The check fails when any
endpoint of any stage fails, or when a stage has no slack for one of them. The scan outputs are
the only exception: the netlist ties them low until placement stitches the chains, so synthesis
has no path to them, and they are listed and judged from placement on.

The reference is sign-off's own slack. The sign-off command reports only the five worst paths
of each group, so the check times the final database on the SS parasitics that sign-off's
parasitics check extracted from the final layout (``parasitics/SS.spef`` of its run folder, by
default ``build/signoff/tru``), and reads the constraints again on them, since the port delays
refer to the register nearest the mean clock arrival. The check fails when those parasitics are
missing or older than the final DEF. On the five worst setup paths that sign-off reported for
the layout of Run 9, the reference agrees with sign-off within 0.7 ps, as listed below. On the
layout of Stage Margins 3 the five worst ``clk`` paths agree within 0.7 ps as well, with the
reference the lower. An extraction of the database by the layout tool, as used before, reads
about 12% more capacitance and was up to 10.3 ps off.

============================================================  ==========  ==========
Endpoint (setup, ``func``, SS)                                Sign-off    Reference
                                                              (ps)        (ps)
============================================================  ==========  ==========
``u_resolve.u_replay_scheduler.u_head_gate.u_cell/ENA``       181.5       181.4
``u_resolve.u_slot_table.unit_empty$_DFF_P_/D``               183.7       183.6
``u_resolve.u_slot_table.slots_free[6]$_DFF_P_/D``            183.8       183.7
``u_registers.u_counters.counter[0].value[31]$_DFF_P_/D``     188.0       187.4
``u_registers.u_counters.counter[0].value[30]$_DFF_P_/D``     192.6       192.5
============================================================  ==========  ==========

Each stage is timed from its own database as it saw itself, as listed below.

=========== ================================== ============================================ ==============================
Stage       Input                              Wires                                        Clocks
=========== ================================== ============================================ ==============================
synthesis   the synthesis endpoint report      fan-out estimate                             ideal
placement   placed database                    placement estimate                           ideal, with the leads above
clock tree  clock-tree database                placement estimate, clock nets extracted     propagated
routing     routed database                    global-route estimate, clock nets extracted  propagated
sign-off    final database                     sign-off's SS SPEF                           propagated
=========== ================================== ============================================ ==============================

The clock tree and routing stages time the clock nets on their routed and extracted wires from
Run 28: 1 GHz Attempt 2 on (section 7). Before it they timed them on the same estimate as the
signal nets.

The report also tables the endpoints beyond the limit by the class of their sign-off path
(macro input, clock gate enable, macro output, input port, output port or register), with the
count that carries hold buffers and the median change of clock skew and data delay from the
stage to sign-off. The worst path of each endpoint is written beside its slack
(``*_paths.txt``).

4 Causes
========

The causes below were found on the worst endpoints of each stage, first on the layout of Run 20:
Fourth Whole Sign-Off and then on the layouts of Run 22. Those listed as modelled are handled at
their stage, and the rest are carried by the margins of section 1.

==========  ===========================================  ========================================  ========
Stage       Cause                                        Effect, before the fix                    Handling
==========  ===========================================  ========================================  ========
synthesis   A signal with eight or more data loads was   ``req_ready`` 292 ps above sign-off in    modelled
            left to layout and timed as one wire.        Run 20
synthesis   Clock gates were timed with ideal clocks,    gate enables up to 242 ps above sign-off  modelled
            80 ps behind the tree's lead.                in Run 20
placement,  The later stages' setup repair sized every   counters 321 ps and ``read_leaves[1]``    fixed
clock tree  cell again for slack and area, and rebuilt   57 ps above sign-off in Run 20
            the logic of paths that met.
synthesis   Wire lengths and skew at each register are   up to 416 ps in Run 22                    margin
            unknown before placement.
placement   Ideal clocks: the tree's derated insertion   about 60 ps on the mean, 188 ps at the    margin
            and skew are still to come.                  tail
clock tree  Single nets' capacitance once routed, 20 to  up to 105 ps on the drain's head          margin
            45% above the placement estimate.            entries
clock tree  Hold buffers that the routing stage added    160 ps on two replay macro write          fixed
            on the global route's clock wires, until     enables, seed 2 of Run 22
            Run 28.
clock tree, Nets that detoured around cells crowded      55 ps beyond the clock tree margin and    fixed
routing     beside the replay macros, where global       17 ps beyond the routing margin, at a
            routing overflowed, at a placement target    slot table head pointer path of Run 62
            density of 0.60.
==========  ===========================================  ========================================  ========

The first two are modelled in synthesis, which builds the buffer tree of every signal that
reaches eight or more register or macro data pins and sets the planned leads of section 2
before its endpoint report. On the endpoints of Run 20 they moved the error of synthesis from
-27.4 ps on the mean, 88.8 ps spread and +292.4 ps at the worst to -13.7, 83.9 and +225.5 ps.
The third is fixed in the flow: setup repair after placement now changes only the cells of
failing paths. The write enable trees of the key FIFO, which this section named for Run 9, were
no longer among the worst endpoints in Run 20. The change of slew and capacitance margin after
the tree did not rebuild them, since the clock tree stage's design repair added 12 buffers in 9
nets there.

The last cause was left open in release 1.1. Run 28: 1 GHz Attempt 2 moved hold repair onto the
routed and extracted clock wires of the clock tree stage, and Run 29: 1 GHz Attempt 3 brought the
routing stage's share of the hold buffers from 47% to under 3% (section 7). Whether every seed
now holds its margins is judged in section 8. The capacitance spread of single nets is the one
that limits the RC correlation (section 6).

5 Results
=========

The table below gives, for each run, the most that a stage read above sign-off net of its
margin (ps) and the count of endpoints beyond 15 ps. Run 9 is judged here against sign-off's
own parasitics with its own margins, so its figures differ from those of its record.

==========  ==============  ==============  ==============  ==============  ==============  ==============
Stage       Run 9           Run 17          Run 18          Run 19          Run 20          Run 24
==========  ==============  ==============  ==============  ==============  ==============  ==============
synthesis   280.0 (181)     -6.9 (0)        -10.2 (0)       -103.3 (0)      -52.6 (0)       -78.8 (0)
placement   258.6 (184)     69.5 (15)       -77.6 (0)       -77.3 (0)       -49.1 (0)       -29.1 (0)
clock tree  -20.2 (0)       3.8 (0)         26.0 (5)        -8.7 (0)        17.3 (2)        -14.2 (0)
routing     -1.0 (0)        -17.8 (0)       -13.2 (0)       -16.3 (0)       -18.6 (0)       5.0 (0)
margins     80, 40, 25, 10  345, 300,       345, 370,       345, 370,       345, 370,       405, 175,
                            25, 10          25, 10          40, 10          40, 10          90, 10
==========  ==============  ==============  ==============  ==============  ==============  ==============

The records are Run 17: Stage Margins 1, Planned Clock Leads at Placement, Run 18: Stage Margins
2, Placement Margin of 370 ps, Run 19: Stage Margins 3, Clock Tree Margin of 40 ps, and Run 20:
Fourth Whole Sign-Off, and Run 24: Fifth Whole Sign-Off. Runs 17 to 19 used the synthesized
netlist of Run 9, and their sign-off runs ran the parasitics check alone. Runs 20 and 24 are
whole sign-off runs, the second on the flow of release 1.1. The twelve layouts of Run 22 are
tabled in its record.

6 Wire RC Estimate
==================

6.1 Values by layer
-------------------

The placement and global-route estimates price each wire by a resistance and a capacitance
per um for its layer. The technology set-up writes them from the kit's extraction rules at
build time. The resistance is the rules' value at the minimum width. The capacitance is twice
the rules' value per side at the minimum spacing over the layer below, with a neighbour on
30% of the sides and 30% of the layer above covered. On M7 the cover is the share under the M8
supply straps, which the set-up takes from the partition's grid settings (two straps of 0.36 um
in each 2.7 um, 27%, for this block). The values of this revision are listed below. The next
partitions take the method unchanged, so the values are never fitted to this block.

=====  ====================  =========================
Layer  Capacitance (fF/um)   Resistance (ohm/um)
=====  ====================  =========================
M2     0.1546                29.7
M3     0.1543                31.3
M4     0.1760                18.0
M5     0.1651                19.0
M6     0.1780                11.9
M7     0.1742                12.5
=====  ====================  =========================

6.2 Check
---------

``make rc-correlation`` estimates every net of the routed block from the global-route guides
that the routing stage saved, and compares the estimate with sign-off's own SS extraction of
the final layout. The check fails when those parasitics are missing or older than the final
DEF. The layout tool's extraction of the same database is reported beside it and not judged,
since it reads 9% more capacitance in sum and 15% more on the median net than sign-off's
(Run 23: RC Correlation, Attempt 4: Sign-Off's Extraction). The finish stage extracts with
OpenROAD, as sign-off does, and its SPEF equals sign-off's. A net over 20 um of
routed length counts on the layer that carries most of that length. Each layer from M2 to M7
passes when 90% of its nets have an estimated capacitance within 10% of the extracted one.
The report splits each net's error into a length part (the estimate over the layer values on
the routed length of each layer) and a capacitance-per-length part (those values over the
extracted capacitance).

6.3 Result
----------

The check fails on every layer of the final database, Run 24: Fifth Whole Sign-Off, as listed
below. The share is that of nets within 10%, with the median and the 10th to 90th percentile of
the error and of its two parts, against sign-off's extraction.

=====  =====  ==============  ==========  ========  ===================
Layer  Nets   Part            Within 10%  Median    10th to 90th %ile
=====  =====  ==============  ==========  ========  ===================
M2     358    total           56.7%       +7.3%     -4.7 to +27.4%
              length          34.9%       +13.3%    -8.1 to +29.8%
              cap per length  32.1%       -3.7%     -22.0 to +23.1%
M3     2,010  total           64.1%       +3.8%     -6.7 to +23.1%
              length          43.7%       +10.6%    -3.7 to +22.5%
              cap per length  37.9%       -6.7%     -19.2 to +20.6%
M4     3,371  total           66.3%       +3.1%     -7.5 to +23.7%
              length          39.8%       +10.8%    -6.9 to +25.4%
              cap per length  37.2%       -8.0%     -20.3 to +22.5%
M5     2,323  total           55.1%       +4.6%     -9.8 to +31.1%
              length          50.2%       +3.0%     -16.4 to +18.2%
              cap per length  32.6%       -0.2%     -18.5 to +48.3%
M6     2,195  total           52.4%       +6.3%     -8.0 to +30.0%
              length          47.3%       +5.1%     -15.7 to +19.8%
              cap per length  32.6%       +0.7%     -18.7 to +44.9%
M7     681    total           51.1%       +4.9%     -10.6 to +23.5%
              length          65.5%       +0.1%     -17.7 to +11.6%
              cap per length  35.2%       +5.2%     -15.3 to +37.6%
=====  =====  ==============  ==========  ========  ===================

The spread of the capacitance per length sets the limit. The coupling of a wire to its
neighbours about doubles its capacitance between a lone track and a full one, and wires over
the macros extract about a quarter less per um than the rest because the macros block M1 to M4
and no routed metal lies under those wires. Even values fitted to this block on the exact
routed lengths would put at most 43% of the nets within 10% on any layer (Run 13: RC
Correlation, Attempt 1: Error Split and Saved Guides), so no set of values per layer can meet
the target. The four attempts are listed below, with the share of nets within 10% on M2 to M7.

=======  ==============================================================  ===============
Run      Attempt                                                         Within 10%
=======  ==============================================================  ===============
13       saved global-route guides in place of a new global route        46.1 to 61.8%
14       values for lone and crowded wires                               42.8 to 61.7%
15       the layout tool's forecast from the extraction rules, not       60.2 to 68.2%
         adopted
23       sign-off's extraction as the reference, M7 cover from the       51.1 to 66.3%
         grid settings
=======  ==============================================================  ===============

The miss stands among the open items, with the best figure of the adopted method from Run 24.

7 Hold Repaired before Routing
==============================

7.1 Reason
----------

Until Run 28 the clock tree stage repaired hold on the placement estimate of the clock wires, and
the routing stage repaired it again on the global route's estimate. In release 1.1 the routing
stage added 1,651 of the block's 3,496 hold buffers (Run 24: Fifth Whole Sign-Off), on paths
that the earlier stages had already timed for setup. On seed 2 of the last round of Run 22 they
lengthened the write enables of two replay macros by 7 and 11 buffers, about 160 ps at SS, and
the clock tree stage read those endpoints 70.3 ps beyond its margin (section 4). At 1.0 ns the
same paths have 250 ps less.

7.2 Flow
--------

Hold is now repaired in the clock tree stage, on clock wires that are already routed and
extracted. After the trees, the macro branch, the scan chains' second stitch and the design
repair, the stage takes the steps below.

1. The clock nets alone are routed, globally and in detail. Every other signal net is held back
   meanwhile and released after.
2. The routed clock nets are extracted with the finish stage's extraction, which sign-off uses
   as well, and their parasitics are read over the placement estimate of the signal nets.
3. Setup is repaired on those wires, by threshold swaps first and then a few cells at a time,
   and hold is repaired after it at both corners.
4. The cells on the clock nets keep their place during legalization, so the clock wires stay as
   routed.

The routing stage times the clock nets on the same extracted parasitics, over the global-route
estimate of the signal nets, and repairs hold again where it misses its margin. Where the finish
stage's extracted timing misses in any scene, an ECO round repairs the routed database on those
parasitics and routes incrementally, and the finish stage runs again.

Hold repair may place the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (LVT). The platform's
settings bar them, and synthesis and setup repair never choose them, but they give more delay
per area than ``BUFx2`` and ``BUFx4``, and the outline has little area to spare (Texture
Residency Unit Specification, section 12.4).

Each hold repair mends only the endpoints under its margin and pads none that meet it. By
default the layout tool also padded endpoints that met the margin narrowly, and on the 800 MHz
layout (b) of Run 29 it added 951 buffers after global routing to lift 50 endpoints at a margin
of 12 ps. The hold margins are listed below.

==========  =======  ================================================================
Stage       Margin   Wires timed
==========  =======  ================================================================
clock tree  14 ps    routed and extracted clock nets, placement estimate of the
                     signal nets
routing     12 ps    the same clock parasitics, global-route estimate of the signal
                     nets
==========  =======  ================================================================

The margins keep in hand what the signal wires still take. On the trial layouts the routing
stage's estimate took up to 7 ps of hold from what the clock tree stage had timed, and the
extraction of the routed block up to 10 ps more, mostly at input ports, whose reference
register moves with the clock wires. The target is that the routing stage adds at most a tenth
of the hold buffers.

7.3 Attempts
------------

Three attempts at 1 GHz led to this flow. Each figure below is from the flow's finish report,
except where a sign-off run is named.

Run 27: 1 GHz Trial made the first full layout at 1.0 ns, with setup repair swapping threshold
voltages first and the flow otherwise as in release 1.1. Its worst setup slack was +33.7 ps after
placement on ideal clocks (+30.5 ps without the swaps first), -126.8 ps after the clock tree, -19.0 ps after global routing and
-4.2 ps at the finish. It held 8,768 hold buffers. The clock tree stage added 7,003 of them, 233
inside its setup repair, and the routing stage 1,762. Its cells took 24,773 um2, over the
24,490 um2 that 54% of the core allows, and 2,714 cells (3.3%) were SLVT.

Run 28: 1 GHz Attempt 2 repaired hold on the routed and extracted clock nets before the signal
nets were routed. The routing stage still added 1,839 of 6,951 hold buffers (26%), because it
padded endpoints that met its margin of 5 ps narrowly, and the area stayed over the limit.

Run 29: 1 GHz Attempt 3 made four layouts of each grade, each with one change more than the
layout before it, as listed below.

(a) Hold repair may place the HB delay cells, each layout session reads the constraints with
    only the slow corner in view, and the hold margins are 10 ps after the tree and -0.5 ps
    after global routing.
(b) The layout tool times the inputs of a gate one by one, as sign-off does, and the margin
    after global routing is 12 ps.
(c) The clock tree stage's setup repair also runs on the extracted clock nets, which mends hold
    as well, hold repair mends only the endpoints under its margin, and the margins are 14 ps
    and 7 ps.
(d) The margin after global routing is 12 ps again. This is the flow as it stands.

The worst slacks and the cell area of each layout are listed below, against release 1.1. The
area is given as a share of the core as the utilization limit counts it.

==============================  ==========  ==========  ==========  ============  ======
Layout                          Setup, SS   Hold, SS    Hold, FF    Cell area     Share
                                (ps)        (ps)        (ps)        (um2)
==============================  ==========  ==========  ==========  ============  ======
Run 24, 800 MHz, sign-off       +178.2      +22.0       +9.7        24,238        53.4%
Run 27, 1 GHz                   -4.2        +16.1       +8.0        24,773        54.6%
Run 28, 1 GHz                   +16.3       +14.7       +7.2        24,595        54.2%
Run 29 (a), 1 GHz               +11.8       -1.5        +1.5        24,394        53.7%
Run 29 (b), 1 GHz               +8.6        +29.7       +13.6       24,385        53.7%
Run 29 (c), 1 GHz               +5.2        +12.1       +5.3        24,210        53.4%
Run 29 (d), 1 GHz               +7.5        +22.3       +7.5        24,214        53.4%
Run 29 (a), 800 MHz             +140.6      +15.0       +2.6        24,214        53.4%
Run 29 (b), 800 MHz             +156.7      +23.4       +10.0       24,377        53.7%
Run 29 (c), 800 MHz             +166.7      -1.5        -2.8        24,154        53.3%
Run 29 (d), 800 MHz             +165.4      +17.8       +2.9        24,157        53.3%
==============================  ==========  ==========  ==========  ============  ======

Layout (c) at 800 MHz missed hold at ``req_quad`` inputs after extraction, with 7 ps kept after
global routing, so (d) returned that margin to 12 ps. On layout (d) at 1 GHz, 5,278 of the
76,040 cells (6.9%) were SLVT.

The hold buffers of the layouts whose counts were taken by stage are listed below, before and
after the change. On the 1 GHz layouts (a), (b) and (c) of Run 29 the routing stage added none,
1,164 and 7.

==============================  ============  ===============  =============
Layout                          Hold buffers  Added by the     Share of the
                                              routing stage    routing stage
==============================  ============  ===============  =============
Run 24, 800 MHz (release 1.1)   3,496         1,651            47%
Run 27, 1 GHz                   8,768         1,762            20%
Run 28, 1 GHz                   6,951         1,839            26%
Run 29 (b), 800 MHz             6,098         951              15.6%
Run 29 (d), 1 GHz               2,744         72               2.6%
Run 29 (d), 800 MHz             2,724         63               2.3%
==============================  ============  ===============  =============

The target of a tenth is met on both grades' layouts (d). The layouts of Runs 27 to 29 were
judged by the flow's finish report only. The stage margins on the new flow are judged in
section 8, and the sign-off of both grades on it in Run 32: First Sign-Off of the 1 GHz Grade
(SIGNOFF PASS) and Run 33: Sixth Whole Sign-Off (SIGNOFF PASS); the stage margins pass on both final runs.

8 Margins of the 1 GHz Grade
============================

The grade's setup margins stand in its own settings, which make reads with ``GRADE=1000`` after
the common and the block's settings, so that a change for the grade leaves the 800 MHz build as
it is. They keep the 800 MHz grade's values, listed below. As at 800 MHz, the placement, clock
tree and routing margins are also their stage's repair targets.

==========  ======
Stage       Margin
==========  ======
synthesis   405 ps
placement   175 ps
clock tree  90 ps
routing     10 ps
==========  ======

The values were set on the release 1.1 flow at 800 MHz (section 1). The grade has 250 ps less in
each cycle, and the flow of section 7 removes the cause that made one seed of Run 22 miss at the
clock tree stage. The margins are therefore judged again on three placement seeds of each grade
with the flow of section 7, in Run 31: Stage Margins 5. ``make stage-margins GRADE=1000`` judges
the grade against sign-off's SS parasitics of its own final layout. The table gives each
stage's error, its slack less sign-off's before the margin, as mean / spread / worst net of the
margin, in ps, against the finish stage's extraction, which equals sign-off's SS parasitics but
for the file's date line.

=====  ====  =====================  =====================  =====================  =====================  =======
Grade  Seed  Synthesis              Placement              Clock tree             Routing                Check
=====  ====  =====================  =====================  =====================  =====================  =======
1 GHz  1     +44.7 / 42.5 / -196.4  +19.2 / 19.7 / -47.2   -37.6 / 11.7 / -57.7   -19.1 / 5.6 / -3.2     pass
1 GHz  2     +38.2 / 40.0 / -192.7  +37.4 / 13.2 / -55.1   -25.8 / 8.6 / -57.8    -17.1 / 5.2 / -9.2     pass
1 GHz  3     +21.0 / 49.2 / -155.6  +18.1 / 16.0 / -36.3   -34.6 / 9.6 / -46.9    -16.8 / 4.4 / -1.0     pass
800    1     +6.6 / 82.5 / -92.2    +73.4 / 18.0 / -20.3   -25.6 / 17.3 / -33.1   -24.5 / 10.2 / -3.7    pass
800    2     +1.3 / 80.9 / -103.0   +49.6 / 11.2 / -24.4   -29.7 / 14.8 / -37.5   -25.8 / 7.4 / +0.2     pass
800    3     -2.5 / 84.9 / -79.2    +47.2 / 16.1 / -27.7   -18.0 / 13.9 / -25.9   -26.0 / 8.6 / +19.0    fail
=====  ====  =====================  =====================  =====================  =====================  =======

At 1 GHz every stage holds on every seed, the routing stage with 1.0 to 9.2 ps to spare, and
the clock tree stage reads sign-off with a spread of 8.6 to 11.7 ps. The synthesis and
placement margins hold with 155 to 197 and 36 to 55 ps to spare, so smaller ones would hold on
these seeds too; as repair targets they were not lowered, since the grade closes with them.
Seed 3 of the 800 MHz grade misses at the routing stage at one output port, 19.0 ps net of
the margin, where the extraction moved the register that output ports are timed against and
the path's skew by 22 ps; that port has 193.9 ps of setup slack, and the miss is listed
(Run 31: Stage Margins 5).

Revision D, whose placement targets a density of 0.50, was judged the same way on three
placement seeds of each grade (Run 65: Stage Margins 7, Placement Density of 0.50). Five of the
six layouts hold every stage. Seed 2 of the 1 GHz grade misses at the routing stage at one
output port, 18.3 ps net of the margin, where the extracted wires from the launch register to
the port are 28.1 ps slower than the global-route estimate. The worst error less the 15 ps
allowed is 352.5 ps at synthesis, 155.0 at placement and 64.0 at the clock tree, each under its
margin. At routing it is 13.3 ps from that one port and 9.9 ps without it, and the margin stays
10 ps, the repair target on which the record layouts of both grades hold.
