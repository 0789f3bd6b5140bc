.. ============================================================================
.. scan_enable_repair.rst  Scan enable tree of revision B and its repair round
.. ============================================================================

=====================================================
Run 52: Scan Enable Tree of Revision B and its Repair
=====================================================

1 What was run
==============

The finish stage of commit 9240faa times the scan enable tree on its extracted parasitics
with the case analysis on ``scan_en`` lifted in both modes, and starts the repair round where
the worst slew at the tree's sinks misses the 220 ps target (Texture Residency Unit Design
Review, R41 and R47). Both grades of Run 51 were timed so. The 800 MHz layout was also timed
without any constraints, as the earlier ECO stage's guard did, and its slack and electrical
checks were run by sign-off (``signoff run --only slack,electrical``).

Neither grade missed the target, so the round did not start. To see the round work, the 800
MHz grade's finish stage was run again in a scratch copy whose target was lowered to 120 ps,
with the routed database of Run 51 (``make -o build/tru/4_route.odb finish``). The margins of
the round follow the target (commit 98da8a8), 52% of the 250 ps limit there.

2 Results
=========

The table gives the worst slew at the tree's sinks and the tree's buffers by cell.

==============================  =================  ===============================================
Layout                          Worst slew (ps)    Tree buffers
==============================  =================  ===============================================
800 MHz, finish stage           136.6              617 BUFx4
800 MHz, no constraints         136.6              617 BUFx4
1 GHz, finish stage             203.6              618 BUFx4
800 MHz, round at 120 ps,       136.6              617 BUFx4
before
800 MHz, round at 120 ps,       119.8 (estimate)   611 BUFx4, 4 BUFx5, 1 BUFx3, 14 BUFx2
after the repair
800 MHz, round at 120 ps,       119.7              as above
finish stage again
==============================  =================  ===============================================

Lifting the case analysis gives the same figure as timing with no constraints at all
(136.568 ps at ``u_bank[4].u_control.kept_data[31]$_DFF_P_/SE``), which Run 42 found within
0.04 ps of sign-off. Sign-off's electrical check of the 800 MHz layout passed with no pin over
its limits and put the worst slew of any pin at 0.2120 ns, a scan input of the chains, so
sign-off's worst slew on the scan enable is below that. The figure that each grade's whole
sign-off run gives is in its record.

In the scratch run the finish stage reported the miss (``target 120.0 ps: missed``), and make
started the round with ``ECO_SCAN_ENABLE=1`` and ``ECO_TIMING=0``. With every other net held,
the design repair found 15 slew violations on the tree, resized six buffers and inserted 13
buffers on 12 of its nets. The router rewired nine nets and the finish stage ran again, with
setup and hold unchanged (+183.1 ps at SS, +7.8 ps at FF), no router marker and every spare in
place. The release layouts do not use this round, since both grades meet the target without
it.

3 What was not checked
======================

The scratch run's layout was not given to sign-off. Capacitance on the tree was repaired with
the same margin but is not reported by the stage; sign-off's electrical check of the 800 MHz
layout found no pin over its capacitance limit.
