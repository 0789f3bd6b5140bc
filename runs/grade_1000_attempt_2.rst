.. ============================================================================
.. grade_1000_attempt_2.rst  Hold repaired on routed clock nets at 1 GHz
.. ============================================================================

=====================================================
Run 28: 1 GHz Attempt 2, Hold on Routed Clock Nets
=====================================================

1 What was run
==============

``make finish GRADE=1000 THREADS=4`` on the netlist and placement of Run 27: 1 GHz Trial and
First Attempt, with the clock tree stage changed as below, in a working copy that became
commit a2e6e89 with the further changes of Run 29: 1 GHz Attempt 3.

After the trees, the macro clock branch, the scan restitch and the setup repair, the clock
tree stage routes the clock nets alone, in global and detailed routing, while every other
signal net is held special so that both routers leave it. It extracts them with the finish
stage's extraction (the one that sign-off's equals) and reads their parasitics over the
placement estimate of the signal nets. Hold is repaired on those clock wires, and the cells on
clock nets stay where they are while the new buffers are legalized, so that the clock wires
stay as routed. The routing stage times the clock nets on the same parasitics over its
global-route estimate.

A scratch session on the release 1.1 layout, with its clock nets routed this way, showed the
size of the effect: on one register of the drain, the placement estimate of the clock wires
put the clock 319.4 ps late at SS, and the layout tool's extraction of the routed clock nets
272.8 ps.

2 Result
========

=============================  ==========  ==========  ==========  ==============
Layout                         Setup (ps)  Hold SS     Hold FF     Cell area
                                           (ps)        (ps)        (um2)
=============================  ==========  ==========  ==========  ==============
Run 27, attempt 1              -4.2        +16.1       +8.0        24,773
attempt 2                      +16.3       +14.7       +7.2        24,595
=============================  ==========  ==========  ==========  ==============

The cell area was 23,773 um2 (52.4% of the 45,351 um2 core) after placement, as in Run 27,
and 24,444 um2 (53.9%) after the clock tree stage, against 24,623 um2 (54.3%) in Run 27.

Setup now met at the finish stage, with the port delays read against the register that the
constraints pick over all scenes (Run 29 moved this to SS alone). Hold buffers fell from
8,768 to 6,951, but the routing stage still added 1,839 of them (26%): its hold repair at a
5 ps margin also padded endpoints that met the margin narrowly, after the global-route
estimate had taken up to 2.7 ps from them. The cell area of 24,595 um2 is 54.2% of the core,
still over the limit, and setup repair in the clock tree stage also mended hold on the
estimated clock wires before they were routed (233 buffers).

The attempt was kept; Run 29 took on the rest of the hold buffers.
