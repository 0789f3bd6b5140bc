.. ============================================================================
.. grade_1000_attempt_3.rst  Hold cells and margins by stage, both grades
.. ============================================================================

=========================================================================
Run 29: 1 GHz Attempt 3, Delay Cells, Hold Margins and Sign-Off's Timer
=========================================================================

1 What was run
==============

Four layouts of each grade, ``make finish GRADE=1000 THREADS=4`` and ``make finish
THREADS=4``, built side by side from synthesis in working copies that became commit a2e6e89,
which holds layout (d). Each layout added to the one before:

(a) Hold repair may place the kit's HB1xp67 to HB4xp67 delay cells (LVT), which give more
    delay for their area than the buffers it used; synthesis and setup repair still never
    choose them. Each mode's constraints are read with only its slow scene in view, so that
    the port delays refer to the register that sign-off picks at SS. Hold margins 10 ps after
    the tree and just under zero after global routing.
(b) The layout tool times the inputs of a gate that carry one signal one by one, as sign-off
    does (Run 26: Views Read-Back Trace). Hold margin 12 ps after global routing.
(c) The clock tree stage's setup repair, which also mends the hold misses that it finds, runs
    after the clock nets are routed and extracted, with the clock cells held in place. Hold
    repair mends only the endpoints under its margin and pads none that meet it. Margins 14 ps
    after the tree and 7 ps after global routing.
(d) Hold margin 12 ps after global routing (commit a2e6e89).

2 Results
=========

The finish stage's report, setup at SS and hold at SS and FF, with the cell area and the hold
buffers that the routing stage added.

======  =====  ==========  ==========  ==========  ===============  ===================
Layout  Grade  Setup (ps)  Hold SS     Hold FF     Cell area (um2)  Routing stage's
                           (ps)        (ps)                         hold buffers
======  =====  ==========  ==========  ==========  ===============  ===================
(a)     1 GHz  +11.8       -1.5        +1.5        24,394           0
(a)     800    +140.6      +15.0       +2.6        24,214           0
(b)     1 GHz  +8.6        +29.7       +13.6       24,385           1,164
(b)     800    +156.7      +23.4       +10.0       24,377           951 of 6,098
(c)     1 GHz  +5.2        +12.1       +5.3        24,210           7
(c)     800    +166.7      -1.5        -2.8        24,154           11
(d)     1 GHz  +7.5        +22.3       +7.5        24,214           72 of 2,744
(d)     800    +165.4      +17.8       +2.9        24,157           63 of 2,724
======  =====  ==========  ==========  ==========  ===============  ===================

Utilization of the core (45,351 um2) after placement and after the clock tree stage, from
the stages' own reports (standard cells and macros):

======  =====  ==================  ==================
Layout  Grade  After placement     After clock tree
======  =====  ==================  ==================
(a)     1 GHz  23,773 um2 (52.4%)  24,390 um2 (53.8%)
(a)     800    23,697 um2 (52.3%)  24,214 um2 (53.4%)
(b)     1 GHz  23,776 um2 (52.4%)  24,316 um2 (53.6%)
(b)     800    23,707 um2 (52.3%)  24,325 um2 (53.6%)
(c)     1 GHz  23,776 um2 (52.4%)  24,208 um2 (53.4%)
(c)     800    23,707 um2 (52.3%)  24,153 um2 (53.3%)
(d)     1 GHz  23,776 um2 (52.4%)  24,208 um2 (53.4%)
(d)     800    23,707 um2 (52.3%)  24,153 um2 (53.3%)
======  =====  ==================  ==================

Release 1.1 (Run 24) had +178.2 ps of setup and +9.7 ps of hold at FF at sign-off, 24,238 um2
of cells and 3,496 hold buffers, 1,651 of them from the routing stage.

* The delay cells cut the hold buffers' area: in (a) 3,229 of the 1 GHz grade's 5,194 hold
  cells are HB1xp67, 0.216 um wide against 0.270 for BUFx2, and 1,739 more are HB2xp67 to
  HB4xp67.
* At a positive margin the hold repair after global routing pads endpoints that meet the
  margin narrowly: 951 buffers for 50 endpoints in (b). Mending only the endpoints under the
  margin, (c) and (d), brought the routing stage to 2.3 to 2.6% of the hold buffers.
* The extraction of the routed block took up to 10 ps of hold from the global-route
  estimate, most of it on input ports (``req_quad`` into the request entries, ``scan_in`` into
  the bank control), whose reference register moves with the clock wires: (c) missed by 2.8 ps
  at FF on the 800 MHz grade with a 7 ps margin; (d) with 12 ps holds both grades.
* The cell area of the 1 GHz grade in (d) is 24,214 um2, 53.4% of the core, with 5,278 SLVT
  cells (6.9%). The 800 MHz grade's is 24,157 um2 (53.3%), 81 um2 less than release 1.1's.
* The 800 MHz grade's setup slack at SS is 12.8 ps lower than release 1.1's, with 165 ps
  still in hand. The cause was not traced; the clock tree stage now repairs setup on the
  routed clock nets rather than on their estimate, and every stage stops at its margin.

Layout (d) is the flow of both grades' final runs. Its stage margins on three placement seeds
of each grade are Run 31: Stage Margins 5, and its sign-off Runs 32 and 33.
