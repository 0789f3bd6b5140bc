.. ============================================================================
.. sixth_signoff.rst  Sixth whole sign-off run, the 800 MHz grade
.. ============================================================================

=========================================
Run 33: Sixth Whole Sign-Off, 800 MHz
=========================================

1 What was run
==============

In a clean checkout of commit 05e7612 inside the project's work folder, with an empty build
folder, ``make finish THREADS=8`` built the 800 MHz grade from synthesis while Run 32: First
Sign-Off of the 1 GHz Grade ran its sign-off command, and ``make signoff THREADS=8
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` then ran ``signoff run signoff/tru.toml -j 12
--record`` and the project's own checks once that command had ended. The sign-off command and
the checks took 37 minutes. The final DEF is the same file, byte for byte, as that of the
800 MHz layout (d) of Run 29 with the scan enable sizing of commit 05e7612, built at
``THREADS=4`` in the work folder, where ``make views``, ``make hold-buffers`` and ``make
picture`` ran on it.

The commit holds, against release 1.1, the common flow changes of Runs 27 to 29 (threshold
swaps first, hold repaired on routed and extracted clock nets with the delay cells, the layout
tool timing as sign-off does, the constraints read at SS alone) and the scan enable sizing of
Run 32, and the same RTL and testbench.

2 Results
=========

The sign-off run ended with the line below and wrote the grade's figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed with its three items, the locked limits among them.

==========================  ====================  ===================
Figure                      Release 1.1, Run 24   Run 33
==========================  ====================  ===================
setup slack, SS / TT / FF   +178.2 / +306.7 /     +163.5 / +308.1 /
(ps)                        +367.9                +379.7
hold slack, FF / TT / SS    +9.7 / +15.8 /        +3.6 / +14.6 /
(ps)                        +22.0                 +22.3
worst slew at SS (ns)       0.2324                0.2494
IR drop, VDD / VSS          0.94% / 0.70%         0.87% / 0.70%
power at TT (mW)            138.1                 138.1
cells synthesized           60,089                60,089
cells placed                69,189                68,752
cell area (um2)             10,704                10,625
routed utilization          53.4%                 53.3%
SLVT cells                  about 0.2%            340 (0.5%)
hold buffers                3,496, 1,651 from     2,724, 63 from
                            routing               routing
DRC markers in stock rules  69,531 in 17          72,140
mutant survivors            5, 100                5, 100
==========================  ====================  ===================

Setup slack at SS is 14.7 ps lower and hold at FF 6.1 ps lower than in release 1.1. Hold is
now repaired once, on the routed and extracted clock nets, with 772 fewer hold buffers, to
margins that end at +3.6 ps at FF on this layout; the clock tree stage also repairs setup on
those clock wires, and every stage stops at its margin. The cause of the setup change was not
traced further. Cells, cell area, utilization and IR drop are lower than in release 1.1. The
worst slew is at a clock gate's scan enable pin, 0.6 ps inside the limit: the scan enable is
constant in both modes, so the flow does not time its tree, and only the leaf drive that the
routing stage now gives its buffers holds it.

The project's own checks gave the results below.

==================  ========  ==============================================================
Check               Result    Figures
==================  ========  ==============================================================
scan shift          PASS      8 of 8 chains on the final netlist
reset-x             PASS      9 of 9 outputs, RTL and synthesized netlist
check-routed        FAIL      13 of 14, the chain trace of Run 32; with commit e9f9f14 it
                              passes 14 of 14 on the same DEF
stage margins       PASS      net of margin: synthesis -93.6, placement -31.4, clock tree
                              -23.5, routing +5.2 ps at the worst, against sign-off's SS
                              parasitics
clock report        PASS      macro clock offset -13.9 ps at FF at the least
RC correlation      FAIL      55.3, 65.5, 63.4, 48.5, 56.2 and 54.3% of nets within 10% on
                              M2 to M7, against 90%
views               PASS      read-back in both timers within 0.2 ps; every model arc of
                              SS, TT and FF within 3.40 ps of flat timing
==================  ========  ==============================================================

3 Not checked
=============

The DRC deck ran on 98 of the die's 486 windows. The views, the picture and the hold buffer
report were made in the work folder on the byte-identical DEF. The integration notes'
800 MHz figures of sections 2 to 11 remain those of Run 24; the ones that moved are listed
above.
