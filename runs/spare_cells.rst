.. ============================================================================
.. spare_cells.rst  Spare cell islands of revision B
.. ============================================================================

=======================================
Run 51: Spare Cell Islands, Revision B
=======================================

1 What was run
==============

Both grades were built from synthesis to the finish stage at commit 9240faa, which adds the
spare cell islands to the placement stage (Texture Residency Unit Specification, section 14),
with ``make finish THREADS=4`` and the same with ``GRADE=1000``, in a checkout of their own.
The same RTL without spares, built at commit 7b2729b, is the reference for the cost. On the
800 MHz placed layout, the floorplan check, the placed design's checks in both modes, the cell
check and the equivalence run of the placed netlist were run by hand with the commands that CI
runs. The islands and distances below are from each grade's ``2_place_spares.rpt``, and the
counts from the finish stage's ``5_final_spares.rpt``.

2 Islands
=========

Both grades place 60 islands of 18 cells (1,080 spare cells, 780 of them gates), none of them
added for the 25 um reach. The table gives the islands by where their point came from and the
distance from each register's centre to the centre of its nearest island.

=======  ======  ======  =====  ========  ========  ===================  ===================  ===================
Grade    Grid    South   East   ring_clk  All       South max / mean um  East max / mean um   All max / mean um
=======  ======  ======  =====  ========  ========  ===================  ===================  ===================
800 MHz  49      6       5      6         60        18.4 / 8.9           11.8 / 6.4           21.3 / 10.1
1 GHz    49      7       4      6         60        15.6 / 7.6           12.9 / 7.2           23.3 / 10.0
=======  ======  ======  =====  ========  ========  ===================  ===================  ===================

South counts the 1,218 registers of ``u_registers`` and the reset synchronizers, east the 192
of the result register ``u_resolve.u_drain.g_result``, and all every one of the 13,538
registers. The pool holds 780 gates, 180 flops and 60 plain flops, against the least pool of
315, 30 and 18, and its 1,080 cells take 142.6 um2, 0.31% of the core, 2.38 um2 an island.

The first trial, a dense grid at 15 um over the whole box of each region's registers and a
grid point kept however far its free box lay, gave 85 islands (2.2% of the logic cells). The
result register's flops stand in two groups, one beside the drain and one at the east edge,
so the box spanned half the die. Dense points are now kept only where eight of the region's
registers lie within 15 um, and a grid point whose free box lies more than 10 um away, deep in
a macro, is dropped, with the reach left to the islands that remain. The second trial put
every island on ``clk``, because ``ring_clk`` registers are nowhere the majority, so the six
islands with the most ``ring_clk`` registers within 15 um now take ``ring_clk``.

3 Checks with the spares in
===========================

The first runs stopped at two faults, each mended before the runs above: a tie net marked
before its pins were joined (the layout tool refuses a connection to a marked net), and the
scan enable net, which placement holds from repair until its tree is built, refusing the spare
scan flops' enable pins. The equivalence checker refused its own handling of unread registers
as spares on this design (``candidate-lacks-reset`` on 12,250 of 13,947 storage cells, with
``resets: all``), so the equivalence job leaves the spares out of its netlist copy and ties the
spare scan flops' scan outputs low in their place (``tools/README.rst``).

====================================  =============================================================
Check on the 800 MHz placed layout    Result
====================================  =============================================================
floorplan check                       PASS, 13 of 13, scan flops 13,634 with none left plain,
                                      chains of 1,868 (seven) and 558 flops
placed design, func and shift         PASS in both modes
cells                                 PASS, 65,296 logic cells, SLVT 0.5%
equivalence of the placed netlist     EQUIVALENT (exit 0), 1,080 spare cells left out of the copy
spare count at finish                 PASS at both grades, 60 islands complete
spare count, one spare removed        FAIL as expected (``tests/cases/spare_count_bad.py``)
====================================  =============================================================

4 Cost
======

The finish stage's figures of both grades with and without the spares are given below. The
utilization is the project's own measure of the routed layout.

=======  =======================  ====================  ====================  ===============
Grade    Layout                   Setup at SS (ps)      Hold at FF (ps)       Utilization
=======  =======================  ====================  ====================  ===============
800 MHz  without spares           +166.0                0.0                   53.1%
800 MHz  with spares              +183.1                +7.8                  53.4%
1 GHz    without spares           +6.0                  +6.4                  53.2%
1 GHz    with spares              +6.0                  +5.6                  53.6%
=======  =======================  ====================  ====================  ===============

At 1 GHz the finish stage read -2.8 ps of hold at SS on two endpoints, and its repair round
mended them with five hold buffers (+3.8 ps after it). The spares take 0.3 to 0.4 points of
utilization, and both grades stay under the 54% limit. The islands move the placement, so the
timing differences between the two builds are the spread of another placement, not a cost of
the spares.
