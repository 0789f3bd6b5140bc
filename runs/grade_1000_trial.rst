.. ============================================================================
.. grade_1000_trial.rst  Trial of the 1 GHz grade and the first closure attempt
.. ============================================================================

=======================================
Run 27: 1 GHz Trial and First Attempt
=======================================

1 What was run
==============

The RTL of release 1.1 was synthesized and placed with ``clk`` at 1.0 ns (``make place
check-placed GRADE=1000 THREADS=4``), with the flow of release 1.1 and the grade's settings of
commit 989fd1b, whose stage margins are the 800 MHz grade's. The worst setup paths of the
placed block were read by class with ``make path-classes GRADE=1000 CLASS_STAGE=place``:
ideal clocks with the planned leads of the clock gates (80 ps) and macros (80 ps), placement
estimate, SS, the port delays of the constraints. The report holds the 1,000 worst endpoints
of each path group, 2,659 in all; a class that is missing had no endpoint among them.

The first attempt then built the whole layout (``make finish GRADE=1000 THREADS=4``) with one
change to the common flow: setup repair after placement, after the clock tree and after global
routing first swaps threshold voltages alone, which keeps every footprint, and then sizes and
buffers what is left (commit 989fd1b).

2 Worst paths by class after placement
======================================

==========================  =========  ===========  ===================================================
Class                       Endpoints  Worst (ps)   Endpoint and start
==========================  =========  ===========  ===================================================
clock gate enables          138        +30.5        a lane gate of the slot table, from ``req_valid``
inputs ``req_*``            827        +39.4        ``u_resolve.u_slot_table.slots_free[5]``, from
                                                    ``req_valid``
inputs ``fill_*``           2          +40.8        the fill buffer's count, from ``fill_valid``
register to register        1,101      +77.7        the replay scheduler's choice, from its candidates
inputs ``res_*``            17         +82.3        the completion's oldest count, from ``res_ready``
into macros                 18         +84.1        a replay slot macro's read address, from
                                                    ``res_ready``
resets, ring, scan          35         +680.0       and more; the reset synchronizers, ring and scan
==========================  =========  ===========  ===================================================

The area after placement was 23,752 um2 (52%), against 23,689 um2 for the 800 MHz placement
of release 1.1.

The plan expected the path from ``res_ready`` through the drain's advance to the replay read
address and the drain's clock gate to be the tightest, with about 270 ps of room against about
340 ps needed (Texture Residency Unit Design Review, R31). It is not: the ``res_ready``
classes have 82 ps, and the request and fill inputs and the clock gates that they enable are
tighter. Its closure is read on the layouts below.

3 First attempt: threshold swaps first
======================================

The stages' reports of the first full layout (SS setup, SS and FF hold):

==========================  ==========  ==========  ==========  ==============
Stage                       Setup (ps)  Hold SS     Hold FF     Cell area
                                        (ps)        (ps)        (um2)
==========================  ==========  ==========  ==========  ==============
placement (ideal clocks)    +33.7                               23,773
clock tree                  -126.8      +18.8       +6.9        24,623
global route                -19.0       +22.8       +10.5       24,773
finish (extracted)          -4.2        +16.1       +8.0        24,773 (54.6%)
==========================  ==========  ==========  ==========  ==============

By class on the final layout at SS, with the port delays read at SS alone as sign-off reads
them: ``fill_valid`` to the fill buffer's count -4.4 ps, clock gate enables +0.4, request
inputs +3.0, into macros +8.5 (a replay read address from the slot table's head), register to
register +24.5, ``res_ready`` to the completion +25.3, ``miss_credit`` +46.5, miss outputs
+57.0. The ``res_ready`` class closes in the flow, so the two-entry output buffer at the east
pins that finding R31 proposed was not added, and the RTL stays the same for both grades.

The attempt missed on area. The cell area of 24,773 um2 is 54.6% of the core, over the 54%
limit. The clock tree stage added 7,003 hold buffers (233 of them inside its setup repair) and
the routing stage 1,762, 8,768 in all, against 3,496 in release 1.1: the clock tree stage
repaired hold on its estimate of the clock wires, which put some register arrivals tens of ps
off their routed values, and the threshold swaps sped up short paths beside long ones. SLVT
cells were 2,714 (3.3%).

4 What followed
===============

The hold buffers, not the setup paths, decided the next attempt: hold repaired on the routed
and extracted clock nets (Run 28: 1 GHz Attempt 2).
