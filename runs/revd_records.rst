.. ============================================================================
.. revd_records.rst  Record runs of revision D
.. ============================================================================

=========================================
Runs 68 and 69: Record Runs of Revision D
=========================================

1 What was run
==============

Revision D is revision C's RTL laid out again with a placement target density of 0.50 (Run
65: Stage Margins 7, Placement Density of 0.50). A clean checkout of commit c416379 built each
grade from synthesis to the finish stage and then ran the whole sign-off of that grade with the
project's own checks, the 800 MHz grade first and then the 1 GHz grade in a second clean
checkout.

.. code-block:: text

   make finish THREADS=4
   make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record              (Run 68)
   make finish GRADE=1000 THREADS=4
   make signoff GRADE=1000 THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record   (Run 69)

Both final DEFs equal those that the same commit built in other checkouts byte for byte
(13a204f13c4fe2d7 at 800 MHz and 2c29c6763fc52490 at 1 GHz), the layouts that the MTBF (Run
66) and the views (Run 67) were taken from. The synthesized netlists are revision C's,
e286305ca94b06a1 and ccbe9dc9b2ba9d22. Neither finish stage ran its repair round.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tru-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run wrote its grade's figures to ``runs/signoff.csv``. The project's checks passed at
both grades but the RC correlation: scan shift through the eight chains of the final netlist,
the four-state reset runs of the RTL and the synthesized netlist, the routed floorplan check,
the stage margins, the clock report and the scan enable check on sign-off's own SS extraction.
``make signoff`` therefore ended with status 2 at both grades.

The stage margin check on sign-off's SS parasitics gave the lines below, the same as Run 65's
seed 1 of each grade on the finish stage's extraction.

.. code-block:: text

   800 MHz
   stage   margin  matched     worst     mean      sd   median      p90      max  result
   synth      405      999     -32.0   -379.5    89.2   -351.5   -310.6   -149.3  PASS
   place      175     1000     237.5   -126.3    15.4   -125.6   -111.5    -47.6  PASS
   cts         90     1000     160.8   -119.7    10.6   -122.3   -106.3    -45.0  PASS
   route       10     1000     148.2    -34.2     6.6    -34.4    -27.7      5.5  PASS

   1 GHz
   synth      405     1000    -102.5   -364.8    39.7   -362.1   -331.5   -178.2  PASS
   place      175     1000      50.9   -145.3    17.4   -150.0   -127.2    -50.1  PASS
   cts         90     1000       9.2   -115.5     8.4   -117.7   -100.8    -78.6  PASS
   route       10     1000      11.7    -24.2     6.3    -23.9    -17.5     -2.9  PASS

3 Figures
=========

The table gives sign-off's figures of both runs against those of revision C (Runs 62 and 63),
and the project's checks' where named.

=====================================  =======================  =======================  =======================  =======================
Figure                                 800 MHz, revision C      800 MHz (Run 68)         1 GHz, revision C        1 GHz (Run 69)
=====================================  =======================  =======================  =======================  =======================
setup slack at SS / TT / FF (ps)       +118.0 / +285.6 /        +179.1 / +315.3 /        +16.4 / +98.9 / +143.6   +8.6 / +100.9 / +150.3
                                       +368.8                   +388.3
hold slack at SS / TT / FF (ps)        +14.0 / +12.9 / +6.8     +20.5 / +10.7 / +3.3     +16.0 / +10.1 / +3.2     +0.6 / +9.9 / +6.6
stage margins, worst net of margin     +55.2 ps, a miss         +5.5 ps                  +5.2 ps                  -2.9 ps
worst slew of any pin                  0.2294 ns                0.1945 ns, a logic pin   0.2427 ns                0.1941 ns, a logic pin
scan enable, worst slew (own check)    193.3 ps                 174.5 ps                 166.1 ps                 157.3 ps
IR drop VDD / VSS                      0.90% / 0.70%            0.84% / 0.70%            1.14% / 0.80%            1.58% / 1.03%
power at TT on workload draw 10        137.9 mW                 138.1 mW                 154.6 mW                 155.2 mW
routed utilization                     53.3%                    53.4%                    53.6%                    53.6%
placed cells / logic cells             69,097 / 59,348          69,512 / 59,348          70,601 / 59,438          70,304 / 59,438
wire length                            734,380 um               762,781 um               707,129 um               759,453 um
SLVT cells (final netlist)             273 (0.4%)               218 (0.3%)               6,002 (8.5%)             5,727 (8.1%)
hold buffers, from routing             2,315, 65                2,545, 35                2,857, 23                1,989, 36
macro clock offset at FF, least        -3.6 ps                  -5.4 ps                  -18.1 ps                 +6.7 ps
spare islands, cells                   63, 1,134                61, 1,098                62, 1,116                68, 1,224
DRC markers in stock classes           75,291                   64,620                   69,663                   64,045
RC correlation, worst layer            50.5%                    42.3%                    41.8%                    41.9%
=====================================  =======================  =======================  =======================  =======================

Both grades kept the netlist, so mutants (29 of 30, 19 of 20 in control logic), coverage
(1,111 of 1,113 lines, 444 of 445 branches) and the bench (12 runs, workload mean 0.837 over
20 draws) read as in revision C. Router markers are 0 and LVS passes at both grades.

The lower placement density spread the cells: wire length rose by 3.9% at 800 MHz and 7.4% at
1 GHz. At 800 MHz setup gained 61 ps, since the detours of section 2 of Run 65 are gone. At
1 GHz setup fell by 7.8 ps, to the read address of replay macro 2 (``raddr_in[1]``), and hold
at SS is the least figure of the run, +0.6 ps, on a bank data macro's output into
``u_bank[1].u_control.result_translation[11]``. The 1 GHz grade's supply drop rose to 1.58%
at a clock buffer of the macro tree in the west, within the 2% allowed.

4 What was not checked
======================

The DRC deck ran on 98 of the die's 486 windows, as in every run, and the SRAM macros' timing
and power come from their typical views only. Sign-off's bench does not run ``snapshot_reset``.
The hold path at SS of the 1 GHz grade was not traced beyond its endpoint; sign-off passes it
with 0.6 ps.
