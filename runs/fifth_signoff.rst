.. ============================================================================
.. fifth_signoff.rst  Fifth whole sign-off run
.. ============================================================================

================================
Run 24: Fifth Whole Sign-Off
================================

1 What was run
==============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 7a79e06,
outside the project's work folder, with its own empty build folder. It built the block from
synthesis, ran the whole sign-off with eight jobs, and then the project's own checks. The
sign-off run wrote ``runs/signoff.csv``. The whole run took 56 minutes, 46 of them in the
sign-off command. ``make views``, ``make hold-buffers`` and ``make picture`` then ran in the
same checkout.

The commit holds, against Run 20: Fourth Whole Sign-Off, the RTL of release 1.0, its
testbench with the FILL timing sweeps of commit ba9285f, and the flow of Run 22: Stage Margins 4, Modelled Causes over Three Seeds and Run 23: RC
Correlation, Attempt 4: Sign-Off's Extraction. Its final DEF is the same file, byte for byte,
as that of seed 1 of the last round of Run 22, built at ``THREADS=4``.

2 Results
=========

The sign-off run ended with the line below.

.. code-block:: text

   SIGNOFF PASS tru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no locked limits beside the checkout, and so compared nothing, because
the checkout stood outside the project's work folder. The release run, Run 25, was started
inside it, and its lock check passed. The figures against Run 20 are listed below.

==========================  ===================  ===================
Figure                      Run 20               Run 24
==========================  ===================  ===================
setup slack, SS / TT / FF   +217.9 / +335.2 /    +178.2 / +306.7 /
(ps)                        +393.2               +367.9
hold slack, FF / TT / SS    +6.0 / +14.2 /       +9.7 / +15.8 /
(ps)                        +23.7                +22.0
worst slew at SS (ns)       0.2417               0.2324
IR drop, VDD / VSS          0.98% / 0.70%        0.94% / 0.70%
power at TT (mW)            137.7                138.1
cells synthesized           60,165               60,089
cells placed                69,190               69,189
cell area (um2)             10,674               10,704
wire length (um)            731,421              730,373
DRC markers in stock rules  72,289 in 18         69,531 in 17
mutant survivors            5, 100, 101, 108     5, 100, 108       
==========================  ===================  ===================

Setup slack at SS fell by 39.7 ps, because placement now repairs toward its 175 ps margin
rather than 370 ps. Hold at FF and the other figures held or improved. The mutant survivors
are 5, 100 and 108, since the mutant cases of release 1.1 came after this commit.

The project's own checks gave the results below.

==================  ========  ==============================================================
Check               Result    Figures
==================  ========  ==============================================================
scan shift          PASS      8 of 8 chains on the final netlist
reset-x             PASS      9 of 9 outputs, RTL and synthesized netlist
check-routed        PASS      14 of 14, utilization 53.4%
stage margins       PASS      net of margin: synthesis -78.8, placement -29.1, clock tree
                              -14.2, routing +5.0 ps at the worst
clock report        PASS      macro clock offset +2.7 ps at FF at the least
RC correlation      FAIL      51.1 to 66.3% of nets within 10% on M2 to M7, against 90%
hold buffers        (report)  3,496, 1,651 of them added by the routing stage
views               FAIL      every model arc within 4.6 ps of flat timing; the open timer
                              read the func setup slack at SS 1.2 ps above the finish report
==================  ========  ==============================================================

3 Not checked
=============

The stage margins pass on this layout, and on seed 3 of the last round of Run 22, but seed 2
of that round missed at the clock tree stage. The DRC deck ran on 98 of the die's 486 windows.
The lock check compared nothing here, for the reason given above.
