=========================================
Texture Residency Unit Integration Notes
=========================================

1 Block
=======

The texture residency unit is a hardened block of the texture processor, one for each texture
processor. It sits between the texture processor's request side on its west edge, the texel
cache on its east edge and the MMU on its north edge, and it is one node of the chip's register
ring. It is hardened flat as the single level ``tru`` on ASAP7, with 23 SRAM macros. The routed
block of Run 33: Sixth Whole Sign-Off holds 68,752 placed cells and 13,528 flops, at 53.3% of
the core.

The block is signed off: Run 24 ended with SIGNOFF PASS at commit 7a79e06, and in release 1.2
both grades did, the 800 MHz grade in Run 33 and the 1 GHz grade in Run 32 (section 12). One
deliverable of the flow remains open, the RC correlation, as section 15 lists. Release 1.2's
800 MHz layout is that of Run 33, which its release run (Run 35) rebuilt byte for byte. Unless
another run is named, every figure of sections 1 to 11 comes from the routed database of Run 33.
The views, their read-back and the model comparison of section 2 were made by ``make views`` on
another build whose final DEF and netlist are identical to those of Run 33 byte for byte.

Revision B, released as release 2.0, is a new base layout of both grades with ECO 1's tail
fault status in the RTL and spare cells for metal-only ECOs. It keeps release 1.2's pins,
outline and blockages, and section 14 gives what changes for the chip.

2 Views
=======

2.1 Contents
------------

``make views`` writes the views listed below into ``build/tru/views`` from the routed database.
They are built, not committed. Each timing model is written in a session with only its corner's
Liberty loaded, from the functional constraints without their driving cells, since a driving
cell would be counted into every arc of the model and make hold at the chip look better than it
is.

============== ====================== ===========================================================
View           File                   Content
============== ====================== ===========================================================
GDS            ``tru.gds``            routed layout merged with the kit's cell layouts
LEF            ``tru.lef``            outline, signal pins, supply pins on the M8 and M9 straps,
                                      every layer in use blocked over the die
Liberty        ``tru_ss.lib``         SS, 0.63 V, 100 C
               ``tru_tt.lib``         TT, 0.70 V, 25 C
               ``tru_ff.lib``         FF, 0.77 V, 0 C
netlist        ``tru.v``              final Verilog with the eight scan chains, no fill cells
SPEF           ``tru.spef``           parasitics of the kit's single extraction corner
pin nets       ``tru_pin_nets.spef``  from revision B: the net of each input with one load, from
                                      the port to the model's pin of the same name, for a chip
                                      that times the block by its models
SDC            ``tru_func.sdc``,      delivered constraints of ``func`` and ``shift``, with the
               ``tru_shift.sdc``      port delays tied to the register nearest the mean clock
                                      arrival at SS
============== ====================== ===========================================================

From revision B each model starts at the first cell of each input that has one load, and the
wire from the port to that cell is delivered beside the models in ``tru_pin_nets.spef``, which
the chip must read on its net to the block's pin. A chip that reads the models without it is
optimistic on setup by up to 43 ps at those inputs. A Liberty pin holds its net as one lumped
capacitance, so a driver outside would see all of a long pin net's capacitance at once, and the
setup arcs would miss how the net's own delay grows with the input slew (section 2.4).

The kit's extraction rules hold one corner, so the one SPEF serves SS, TT and FF alike. The kit
has no layout for its SRAM macros, and their LEF names them as foreign cells. The GDS therefore
holds the 23 macro instances as empty cells named ``fakeram7_256x32``, ``fakeram_256x64`` and
``fakeregfile_64x64``, which chip integration must fill with the memory layouts.

2.2 Read-back
-------------

``make views`` ends by reading each view back with the tool that consumes it at the chip, in
the step ``make read-views``. The checks listed below were run on the views of Run 33: Sixth
Whole Sign-Off. All of them passed, so ``make read-views`` passes on these views.

=================== =================================== ===============================================
Views               Read by                             Checked
=================== =================================== ===============================================
LEF                 empty layout session with the       size equal to the routed die, 687 signal pins
                    kit's technology and cell LEFs      as in the routed DEF, each on its edge and that
                                                        edge's layer, VDD and VSS on M8 and M9, and each
                                                        routing blockage of the routed DEF (the keep-out
                                                        on M1 to M4) blocked
Liberty, 3 corners  the same session, as three corners  every signal pin of the LEF, a clock tree delay
                                                        on each clock pin, and a path through each
                                                        model once the block is linked into a one-cell
                                                        top from the LEF and Liberty
netlist and SPEF    the layout tool's timer at SS and   every driver with a load annotated, worst setup
                    FF, and OpenSTA at SS               and hold slack at SS within 1 ps of the finish
                                                        report (``func`` in both timers, ``shift`` in
                                                        the layout tool's), port slack
GDS                 KLayout                             one top cell ``tru`` over the die, every placed
                                                        master as often as in the routed DEF, every
                                                        master drawn except the three SRAM masters
Liberty against     the layout tool's timer, one        every port arc and clock insertion of each
netlist and SPEF    session for each corner and side    model within 5 ps of the flat block
                                                        (section 2.4)
=================== =================================== ===============================================

The following were not read back. No view was placed or routed in a chip, and the Liberty
models were compared with the block on its own, not with flat timing of the block inside a top.
The GDS was not run through DRC or LVS after the copy, which is the same file that the sign-off
run checks. The netlist was not simulated by the chip, and the delivered ``shift`` constraints
were not read at FF. ``make cases`` shows that the read-back fails on a broken copy of the
abstract, of the FF model, of the functional constraints and of the routed DEF, and that the
model comparison fails on an arc shifted by 6 ps, on an arc taken out and on a missing model.

The worst setup and hold slacks read back from the views of Run 33 are listed below, as setup
and hold, against the finish report of Run 33. Only SS is judged. The finish report reads the
constraints with only the SS scene in view, as the delivered constraints are written, so its FF
figures take the same port reference register as the read-back and agree with it as well. In
``shift`` OpenSTA carries the scan enable's case analysis through the scan flops and drops
their functional inputs, so ``shift`` is judged in the layout tool's timer only.

=========================== ================== ================== ==========
Session                     Read back (ps)     Finish report (ps) Result
=========================== ================== ================== ==========
layout tool, ``func``, SS   160.6 / 19.1       160.6 / 19.1       pass
layout tool, ``shift``, SS  867.8 / 19.1       867.8 / 19.1       pass
layout tool, ``func``, FF   369.0 / 2.8        369.0 / 2.8        not judged
OpenSTA, ``func``, SS       160.8 / 19.2       160.6 / 19.1       pass
=========================== ================== ================== ==========

OpenSTA reads the setup and hold slack of ``func`` at SS within 0.2 ps of the finish report,
inside the 1 ps tolerance. On the views of Run 24 (release 1.1) it read the setup slack 1.2 ps
above the finish report, and the check failed. Run 26: Views Read-Back Trace found the cause.
The layout tool timed the inputs of a gate that carry one signal as switching together, which
OpenSTA and sign-off do not, and one such OA332x1 on the worst path took 4.0 ps more there. The
port reference register picked over all scenes gave 0.69 ps of the hold gap. From release 1.2
on, the layout tool times such inputs one by one and reads the constraints at SS alone.

2.3 Estimates
-------------

The kit's SRAM views are typical only, and every corner reads them with a derate of 10% on the
macros' own delays. The following figures rest on those views and are estimates.

* Every path into or out of a macro, at every corner. Among the ports only ``res_ready`` reaches
  a macro, the read enable and address of the replay macros, so its setup and hold arcs in all
  three models are estimates.
* The macros' clock pin loads and their share of the clock tree delays.
* The macros' power in the models and the 3 mW per macro of the IR-drop check (section 5).

The parasitics of every corner come from the one extraction corner of the kit, so the SS and FF
views carry no wire spread.

2.4 Models against the Flat Block
---------------------------------

``make compare-models``, which ``make read-views`` runs last, holds each timing model to the
routed block. The block is timed flat from the delivered netlist and SPEF, and the model as the
one instance of a top with the same ports. Both are timed in the layout tool's timer with
propagated clocks under the delivered ``func`` constraints, with the same driving cell, output
load and derates, one corner and one side a session. The models serve ``func`` only. No model
is written for ``shift``, so nothing is compared in that mode, and its port timing is read back
flat at SS (section 2.2). The comparison of the three corners takes about 15 seconds.

The figures below are compared for each port and each transition at the port, and they differ
between the two sides exactly as the model's arcs differ from the block's paths.

* Input setup and hold: the setup and hold requirement of each input at its capturing registers,
  clock gates and macros, taken from the worst slack at the port.
* Clock to output: the late and the early arrival at each output.
* Clock insertion: the earliest and latest arrival of each clock at its register and macro clock
  pins, against the clock tree delays of the model, both without derates.

The port delays lose their reference pin on both sides, which shifts both by the same amount.
The models' clock-to-output arcs carry no derate, and the delivered derates act on them as they
will at the chip, while their setup and hold arcs already hold the block's derates, which a cell
delay derate at the chip leaves alone. The clock tree delays of the models carry no derate
either, so the chip must derate them itself. The resets are bounded by one period without clock
latency in the delivered constraints, which a model arc cannot express. The models give them
clocked setup arcs, so both sides drop that bound and compare the clocked requirement, and the
chip must take the bound from the delivered constraints.

Every arc must agree within 5 ps. An arc found on one side only, or a corner that gives no
figures, also fails. The tolerance covers what the model abstraction loses at the boundary. Up to
release 1.3 the model held each input's net as a lumped pin capacitance. In the SPEF of Run 33 the
``fill_data`` nets carry up to 17.6 fF of wire from the north edge into the block, each to a
single buffer (``fill_data[40]`` has 11.5 fF of wire to one ``BUFx3_ASAP7_75t_L``), so the slew
and delay along the wire are lost and those arcs move by up to 3.4 ps, the largest difference
that the boundary explains. Clock to output agrees within 3.0 ps at the 10 fF load, and clock
insertion within 2.5 ps. The check arcs hold the block's own derates, so a chip with other
derates is not covered by the tolerance.

On revision B the lumped pin nets broke the tolerance (Run 56: Hand-off Views of Revision B,
LEF Compared). The placement stage's setup repair left ``fill_data[45]`` of the 800 MHz grade
with a pin net of 24.1 fF behind 1.3 kOhm of wire (an Elmore delay of 28.1 ps, against at most
12.5 ps in release 1.2). The delivered driving cell then charged the lumped capacitance 15.4 ps
slower than the real net, the model's setup table missed 7.1 ps of the net's growth with slew,
and the arc read 9.72 ps off. Across the 74 ``fill_data`` pins the setup difference followed
the pin net's Elmore delay. With the pin nets delivered beside the models, and read on the
model side of the comparison as the chip must read them, every arc of both grades of revision
B and of release 1.2 agrees within 0.8 ps, and clock insertion within 0.01 ps. The comparison
fails when the pin-net file is missing.

The worst difference of each port group, corner and arc is listed below, as the model's figure
less the block's, with the port and its transition (r rising, f falling). A negative setup or
hold difference, a negative maximum or a positive minimum clock-to-output difference means that
the model is optimistic. The figures come from the views of Run 33. ``ring`` holds
``ring_rst_n`` as well as the ring ports, and ``scan_in[7]`` and ``scan_out[7]`` are timed on
``ring_clk``.

=========== ======== ======================== ======================== ========================
Arc         Group    SS (ps)                  TT (ps)                  FF (ps)
=========== ======== ======================== ======================== ========================
setup       fill     +3.40 fill_data[40] f    +3.15 fill_data[50] f    +2.62 fill_data[9] f
setup       miss     -2.10 miss_credit f      -1.93 miss_credit r      -2.03 miss_credit r
setup       req      -2.12 req_quad[190] r    -1.95 req_quad[190] r    -2.05 req_quad[190] r
setup       res      -2.10 res_ready r        -1.94 res_ready r        -2.01 res_ready r
setup       ring     +1.71 ring_in_data[5] f  +1.82 ring_in_data[5] f  +1.50 ring_in_data[5] f
setup       rst      -1.52 rst_n r            -1.47 rst_n r            -1.63 rst_n r
setup       scan     -2.10 scan_in[2] f       -1.94 scan_in[0] r       -2.04 scan_in[3] r
hold        fill     -2.35 fill_data[40] f    -2.18 fill_data[50] f    +1.80 fill_data[42] r
hold        miss     +2.55 miss_credit f      +2.38 miss_credit r      +2.41 miss_credit r
hold        req      +2.55 req_quad[125] r    +2.37 req_quad[136] r    +2.40 req_quad[136] r
hold        res      +2.53 res_ready f        +2.36 res_ready r        +2.39 res_ready r
hold        ring     +1.69 ring_in_valid r    +1.79 ring_in_valid r    +1.80 ring_in_valid r
hold        scan     +2.56 scan_in[0] r       +2.38 scan_in[0] r       +2.41 scan_in[0] f
output, max fill     +2.90 fill_credit r      +2.78 fill_credit f      +2.80 fill_credit r
output, max miss     +2.94 miss_data[36] r    +2.78 miss_data[36] f    +2.82 miss_data[33] f
output, max req      +2.98 req_ready f        +2.77 req_ready f        +2.83 req_ready r
output, max res      +2.94 res_valid f        +2.79 res_quad[156] f    +2.82 res_quad[156] f
output, max ring     +2.17 ring_out_data[1] f +2.31 ring_out_valid f   +2.23 ring_out_valid f
output, max scan     +2.95 scan_out[2] f      +2.82 scan_out[0] f      +2.88 scan_out[4] f
output, min fill     +1.65 fill_credit f      +1.75 fill_credit r      +1.96 fill_credit r
output, min miss     +2.05 miss_data[61] f    +1.91 miss_valid f       +2.01 miss_data[55] f
output, min req      +1.65 req_ready f        +1.74 req_ready f        +1.94 req_ready r
output, min res      +2.04 res_quad[103] f    +1.89 res_quad[118] f    +2.02 res_quad[111] r
output, min ring     +1.16 ring_out_data[6] f +1.38 ring_out_data[0] f +1.38 ring_out_valid r
output, min scan     +2.14 scan_out[3] f      +1.80 scan_out[3] f      +1.97 scan_out[0] f
insertion   clk      +2.43 max                +2.27 max                +2.30 max
insertion   ring_clk +1.62 max                +1.72 max                +1.73 max
=========== ======== ======================== ======================== ========================

All 2,296 arcs of each corner agree within 5 ps on the views of Run 33, so the comparison
passes. The worst is +3.40 ps, the setup of a falling ``fill_data[40]`` at SS.

The comparison failed on the views of Run 20: Fourth Whole Sign-Off (the release 1.0 layout).
Of the 2,296 arcs of each corner, only the setup arcs of ``miss_credit`` exceeded 5 ps there:
one at SS (11.7 ps), both at TT (6.2 ps) and one at FF (6.0 ps). The model was optimistic, and
the error lies in the layout tool's model writer, not in the flow's inputs to it or in the
comparison.

The port reaches only the three bits of the miss sender's ``credits`` counter. They are plain
flops on an ungated leaf of ``clk``, and no exception, case analysis or derate of their own acts
on the paths. On Run 20 the worst path ran through a full adder (``FAx1``) from ``A`` to ``CON``
and then through the cell's arc from its ``CON`` output to its ``SN`` output, which the kit
gives as a conditional arc between two outputs. The writer leaves that arc out and times the
shorter arc from ``A`` to ``SN`` in its place. With the ``CON`` to ``SN`` arcs of the full adders
disabled, the flat block gave each model's figure exactly. Every figure of the flat block came
from ``credits[0]``, and so did those without the arc except the falling ones at SS and TT,
which came from ``credits[1]``. The comparison itself keeps the driving cell, so its differences
were slightly larger. The setup requirements at the port below were read from the views of
Run 20 in a session set up as for writing each model, with ideal input edges and without
uncertainty.

====== ====== =============== ===================== ==========
Corner Edge   Flat block (ps) Flat without arc (ps) Model (ps)
====== ====== =============== ===================== ==========
SS     rise   +8.77           -2.82                 -2.82
SS     fall   -3.19           -5.15                 -5.15
TT     rise   -15.00          -20.83                -20.83
TT     fall   -15.56          -21.67                -21.67
FF     rise   -23.85          -26.70                -26.70
FF     fall   -22.15          -28.05                -28.05
====== ====== =============== ===================== ==========

OpenSTA's ``write_timing_model`` was tried in the writer's place at each corner, from the
delivered netlist and SPEF of Run 20 under the same constraints. OpenROAD writes the same file.
It follows the ``CON`` to ``SN`` arc, since its rising ``miss_credit`` setup at SS (-17.3 ps) was
the flat path through that arc with the derates taken off. Its check arcs are single values
that hold none of the block's derates, and each clock-to-output arc has one table for both the
late and the early arrival. Its models put 2,292 arcs at SS and 2,290 at TT and FF beyond 5 ps,
the ``miss_credit`` setup arcs among them by 26.8 ps, 19.5 ps and 15.5 ps, and the early
arrivals at the outputs up to 280 ps late. The views therefore keep the layout tool's models.
That trial was not repeated on Run 24 or Run 33.

On Run 33 the ``miss_credit`` arcs agree within 2.6 ps, and their setup arcs within 2.1 ps,
because the adder's ``CON`` to ``SN`` arc is off the port's worst path. Read from the views of
Run 33 in OpenSTA at SS under the delivered ``func`` constraints, the worst setup path from the
port ends at ``credits[2]`` and passes from ``A`` to ``CON`` in two full adders and from ``A`` to
``SN`` in a third. The worst paths to ``credits[0]`` and ``credits[1]`` pass through a ``CON``
to ``SN`` arc and have 51.8 ps and 26.9 ps more slack. The writer still leaves the arc out, so a
layout in which a path through it is the worst at a port gets an optimistic model arc again,
and the comparison fails it only beyond 5 ps (section 15).

The ``fill_data`` hold arcs of Run 33 are up to 2.4 ps optimistic, within the tolerance,
against 3.9 ps of hold slack at FF on that bus (section 7), so the chip must keep its own hold
margin on ``fill_data``. The early arrivals at the outputs are up to 2.2 ps late in the models,
which is optimistic for hold at the receiving block.

3 Outline, Pins and Layers
==========================

The die is 264.06 x 176.04 um and the core 260.82 x 173.88 um, both 1.5:1, with the core's
south-west corner at (1.62, 1.08) from the die origin. Coordinates below are in um from the die
origin and give the centres of the first and last pin of each group, read from the LEF of the
Run 9 database. The pin placement has not changed since, and the final DEF of Run 33 gives the
same centres and counts.

========================= ====== ======= ===================== ======= =========================
Group                     Edge   Layer   Centres (um)          Pins    Neighbour
========================= ====== ======= ===================== ======= =========================
request                   west   M4      y 4.33 to 126.54      258     texture processor
result                    east   M4      y 49.36 to 126.54     194     texel cache
miss and fill             north  M5      x 115.12 to 148.96    196     MMU
ring, scan and clocks     south  M5      x 111.95 to 130.43    39      register ring, test
                                                                       controller, clock and
                                                                       reset sources
========================= ====== ======= ===================== ======= =========================

The pins of each group stand in the order given here, each bus from bit 0, south to north on the
west and east edges and west to east on the north and south edges.

* West: ``req_valid``, ``req_quad[255:0]``, ``req_ready``.
* East: ``res_valid``, ``res_quad[191:0]``, ``res_ready``.
* North: ``miss_valid``, ``miss_data[63:0]``, ``miss_credit``, ``fill_valid``,
  ``fill_data[127:0]``, ``fill_credit``.
* South: ``scan_en``, ``scan_in[7:0]``, ``ring_in_data[7:0]``, ``ring_in_valid``,
  ``ring_out_data[7:0]``, ``ring_out_valid``, ``scan_out[7:0]``, ``clk``, ``ring_clk``,
  ``ring_rst_n``, ``rst_n``.

The clocks and resets lie at the east end of the south group, nearest the centre. Each pin is
0.024 um wide and reaches 0.084 um into the die. The exact positions are in the LEF.

The block routes signals on M2 to M7, and its supply rails and straps on M1, M2, M8 and M9 with
via stacks between them. The LEF blocks every layer from M1 to M9 over the whole die, so the
chip routes nothing over the block and joins it only at its pins. Port budgets are in Texture
Residency Unit Interface, section 1, and the port timing as delivered in section 7 below.

4 Monitor Keep-Out
==================

The block leaves a 25 um square for the chip's process and thermal monitor, centred at
mid-width and a third of the way down from the north edge of the die. For the frozen outline it
is centred at (132.03, 117.36) and spans x 119.53 to 144.53 um and y 104.86 to 129.86 um.

Inside the block the square holds no cell, no followpin rail and no wire on M1 to M4. The block's
own signals may cross it on M5 to M7, and the M8 and M9 straps cross it. The LEF blocks the
square on M1 to M4 like the rest of the die, and on M5 to M9 as well, so the chip may route
nothing over it. The block reserves no route from the square to its edge. The monitor's supply
and signal connections need a path agreed with chip integration, which is still open.

5 Power
=======

The supplies are VDD and VSS. The block's supply pins are its straps, listed below. The M9
straps run the full height of the die, and the chip's grid must contact them along their length
through V9 from the Pad layer, or at the north and south edges on M9. The M8 straps are pins as
well, since they carry the same nets under every M9 strap, but they stop 1.62 um inside the die
edges.

====== ====================================================== =========================
Layer  Straps                                                 Pin shapes in the LEF
====== ====================================================== =========================
M9     north to south, 1.2 um wide, one VDD and one VSS       123 a net (41 straps)
       every 6.4 um, over the whole die height
M8     east to west, 0.36 um wide, one of each net every      310 on VDD, 311 on VSS
       2.7 um, stopping at the macro halos, and 0.48 um
       wide over the supply pins of the replay macros
====== ====================================================== =========================

The static IR drop must stay within 2% of the supply on each rail, 14 mV at 0.70 V (Texture
Residency Unit Specification, section 9.4). The block holds that whole budget, measured from its
M9 straps with 3 mW assumed for each of the 23 macros. The drops of the levels add, so the chip's
own drop down to the straps comes on top of the block's and must fit the chip's limit with it.
The share that the block uses is listed below, from the IR check of Run 33, which feeds every M9
strap as an ideal supply.

====== ============== ==================== =========================
Rail   Block's        Block's drop         Left for the chip if its
       budget                              limit is also 2%
====== ============== ==================== =========================
VDD    2% (14 mV)     0.87% (6.12 mV)      1.13% (7.9 mV)
VSS    2% (14 mV)     0.70% (4.87 mV)      1.30% (9.1 mV)
====== ============== ==================== =========================

6 Clocks
========

``clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz, asynchronous to each other. Both run at
100 MHz during scan shift. The block's clock trees are built inside it from the clock pins. The
insertion delays below are the late arrivals at the register clock pins from the clock pin, on
extracted wires with derates and the constraints' driving cell, as the clock report of Run 33
gives them. Skew is the spread of those arrivals.

====== ============ ======== ======== ========== ========== ========== ==========
Corner Clock        Sinks    Count    Least (ps) Mean (ps)  Most (ps)  Skew (ps)
====== ============ ======== ======== ========== ========== ========== ==========
SS     ``clk``      flops    12,974   292.3      313.0      342.5      50.1
SS     ``clk``      macros   23       140.4      224.1      248.3      107.9
SS     ``ring_clk`` flops    554      224.9      231.0      234.1      9.2
FF     ``clk``      flops    12,974   169.5      187.3      214.3      44.7
FF     ``clk``      macros   23       78.4       139.0      160.5      82.1
FF     ``ring_clk`` flops    554      131.0      133.9      139.7      8.7
====== ============ ======== ======== ========== ========== ========== ==========

The macro clock pins take an early branch of the ``clk`` tree, so that they receive their clock
no later than 20 ps after the flops that drive them, at FF (Texture Residency Unit
Specification, section 9.3). In Run 33 no macro clock pin arrives more than 13.9 ps after the
earliest flop that drives it at FF (``u_bank[4].u_tag_ram``), inside that bound. Hold into the
macros is met by 10 hold buffers.

The Liberty models give each clock pin a clock tree delay, which the chip must use to balance
its clocks to the block. At an ideal input edge, without derates, the models of Run 33 give the
figures below (rising, earliest and latest sink).

====== ===================== =====================
Model  ``clk`` (ps)          ``ring_clk`` (ps)
====== ===================== =====================
SS     105.5 to 300.3        181.0 to 200.4
TT     78.5 to 231.4         135.4 to 150.4
FF     63.3 to 194.2         109.3 to 124.2
====== ===================== =====================

The earliest ``clk`` sink is a macro clock pin, whose load rests on the typical macro view.

7 Port Timing
=============

The delivered constraints give each port an external delay against the clock at the block's
register nearest the mean clock arrival, named in the SDC by ``-reference_pin``. A neighbour's
budget therefore starts at the block's mean register clock arrival, about 313.0 ps after the
``clk`` pin at SS and 187.3 ps at FF. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs
load 10 fF in the delivered constraints, and the models leave the driving cell out.

The worst slack of the paths from each input and to each output, read back from the delivered
netlist, SPEF and ``func`` constraints of Run 33 by the layout tool's timer, is listed below.
Setup is at SS and hold at FF, each corner in a session of its own.

=================== ==== ============== ============ ============
Port                Dir  External (ps)  Setup, SS    Hold, FF
=================== ==== ============== ============ ============
``req_valid``       in   500            180.0        20.5
``req_quad``        in   500            282.2        2.8
``req_ready``       out  500            271.2        118.7
``res_valid``       out  560            205.2        135.0
``res_quad``        out  560            365.1        33.5
``res_ready``       in   560            160.6        33.3
``miss_valid``      out  650            267.5        80.8
``miss_data``       out  650            243.8        44.9
``miss_credit``     in   650            282.5        18.0
``fill_valid``      in   650            267.8        13.8
``fill_data``       in   650            334.1        3.9
``fill_credit``     out  650            208.0        117.5
``ring_in_valid``   in   4,000          5,480.0      8.9
``ring_in_data``    in   4,000          5,531.5      8.5
``ring_out_valid``  out  4,000          5,558.2      75.5
``ring_out_data``   out  4,000          5,700.7      84.9
``scan_in``         in   625, 4,000     386.2        11.6
``scan_out``        out  625, 4,000     291.5        57.3
=================== ==== ============== ============ ============

OpenSTA, the timer under sign-off's timing checks, reads the outputs of Run 33 22 to 39 ps
better at SS than the layout tool's timer listed above (``fill_credit`` 247.1 ps against
208.0 ps, for example). Both take the clock at the reference register as the capture edge, but
OpenSTA derates that clock path late and the layout tool early. The inputs agree within 0.3 ps.
The chip should budget on the lower figures.

The minimum external delay is 0 on every port. Chains 0 to 6 take 625 ps on ``clk`` and chain 7
takes 4,000 ps on ``ring_clk`` in ``func``, and every port takes 4,000 ps in ``shift``. The
resets have no clocked budget. Each is bounded to one ``clk`` period (1,250 ps) from the pin to
its synchronizer, with 867.8 ps (``rst_n``) and 985.0 ps (``ring_rst_n``) of slack at SS in
the read-back of Run 33, the same as in its finish report, and has no hold check.
``scan_en`` is held low in ``func``. The slack of ``res_ready`` rests on the replay macros'
typical view (section 2.3).

The timing models leave out exceptions given with ``-to``. The block's are the one-period bounds
and hold waivers between ``clk`` and ``ring_clk``, which concern its internal synchronizers
only.

8 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring node. Both are active low and
are synchronized inside the block for assertion and release, so the clock of each domain must
run while its reset is low, and the reset must stay low for at least three edges of that clock.
If a reset falls a setup time before an edge (edge 1), the domain enters reset at edge 2, and
its handshake and credit outputs are low from edge 2. If it rises a setup time before an edge
(edge 1), the domain leaves reset at edge 2, and edge 3 is the first at which the block takes a
transfer. Either reset may be asserted alone, with the effects listed below. Texture Residency
Unit Interface, section 7, gives them in full.

===================== =====================================================================================
Reset                 Effect at the ports
===================== =====================================================================================
``rst_n`` alone       Every quad in flight is dropped without a result. The miss queue, fill buffer and
                      counters are cleared, and each credit port returns to four credits. The cache and
                      the minimum-LOD map are cleared by a sweep of 256 cycles, and ``req_ready`` rises at
                      most 300 cycles after the core leaves reset, plus the bubbles of each fill-port
                      message taken before it rises (256 for an INVALIDATE_ALL, 3 for a FILL, MAP_WRITE or
                      INVALIDATE, 1 for a REGION_WRITE). Fill-port messages from edge 3 wait in the fill
                      buffer until the sweep ends.
``ring_rst_n`` alone  The core and its traffic carry on. The ring registers are reloaded from the core's
                      configuration, and a frame in the node is lost. Ring writes and COMMIT are refused
                      while the read-back is pending (STATUS bit 2), and a refused write or a commit
                      that the reset cancelled sets STATUS bit 3.
both                  Both register sets take their reset values. The read-back lands during the ring
                      reset also while ``rst_n`` is low, so the ring can be configured before the core
                      leaves reset. If ``ring_rst_n`` is released last, ``req_ready`` rises at most six
                      ``ring_clk`` cycles after it, or at the bound above if that is later.
===================== =====================================================================================

The read-back repeats at every ``ring_clk`` edge while ``ring_rst_n`` is held, so ``rst_n``
asserted at any time before ``ring_rst_n`` is released is a reset of both domains. A core reset
that must keep the configuration waits until ``ring_rst_n`` has been released and STATUS bit 2
reads 0, because a core reset that starts during the last read-back can leave the ring registers
with a mix of two configurations. ``ring_rst_n`` may be released first, and the ring configured
while ``rst_n`` is still low.

9 Neighbour Protocols
=====================

The neighbours must follow the rules below, which Texture Residency Unit Interface, sections 4
to 6, specifies.

* Miss credits. The MMU's side of the miss and fill ports must be reset with ``rst_n``. The block
  holds four miss credits after reset and uses one for each message of either kind. The MMU
  returns a credit by a one-cycle pulse of ``miss_credit`` only for a message that it has taken.
* Fill credits. The MMU holds four fill credits after reset, the depth of the block's fill
  buffer, and uses one for each fill-port message. The block pulses ``fill_credit`` once for each
  message that it takes out of the buffer, whatever its opcode.
* Completions. The miss port carries completions as well as misses. A completion with number
  ``n`` reports that every translation change up to ``n`` is complete. The MMU may reuse a
  physical tile removed by an INVALIDATE, INVALIDATE_ALL or MAP_WRITE only after the completion
  that covers it, and must keep fewer than 32,768 changes without a completion.
* Minimum-LOD map. Every ``rst_n`` clears the map to zero. The MMU must write the words with a
  nonzero minimum by REGION_WRITE after each reset, before the quads that need them.
* Requests and results. A core reset drops every quad in flight without a result, so the texture
  processor and the texel cache must be reset with ``rst_n`` or discard the quads that they have
  in flight with the block. The texel cache schedules its requests on the hit latency of at most
  13 cycles.
* Register ring. The node is one stage of the daisy chain. It delays the ring by one
  ``ring_clk`` cycle and takes the frames whose hop count reaches 0 at it, so the ring master
  addresses it by its place in the chain. After ``ring_rst_n`` the node takes and forwards
  nothing until ``ring_in_valid`` has been low for a cycle, so the ring's master must leave a
  gap after a ring reset before its first frame. Software must read STATUS bit 2 as 0 before it
  configures the block, and check bit 3 after every ring reset.

10 Scan
=======

The block has eight scan chains, each with its own input and output, as stitched in the Run 33
database and listed below. The clock tree stage orders each chain by the leaves of the clock
tree, so that consecutive flops mostly share their clock path. Chains never mix the domains.

========= ================ ================= ============ ======= =====================
Chain     Input            Output            Clock        Flops   Shift at 100 MHz
========= ================ ================= ============ ======= =====================
0 to 4    ``scan_in[n]``   ``scan_out[n]``   ``clk``      1,852   18.5 us
5, 6      ``scan_in[n]``   ``scan_out[n]``   ``clk``      1,853   18.5 us
7         ``scan_in[7]``   ``scan_out[7]``   ``ring_clk`` 544     5.4 us
========= ================ ================= ============ ======= =====================

Shift runs at 100 MHz with ``scan_en`` high and both resets held high. ``scan_en`` must be held
low in functional operation. The kit's scan flops have only an inverting output, so the data
inverts at every stage, and a chain of an odd length (5 and 6) delivers its input inverted.
The four flops of the two reset synchronizers and the 14 flops of the synchronizers between the
domains are not on a chain. The clock gates' test enable is ``scan_en``, so every gated clock
runs during shift. The chains are stitched again in every placement, so their lengths can change
with the netlist.

11 Flow Package for the Next Partitions
=======================================

11.1 Split
----------

The next partitions take the technology set-up, the cell lists, the per-layer RC values and the
stage margins unchanged. The flow is therefore split into files common to every partition,
which a partition copies as they are, and files of the block, which each partition writes for
itself. No common file names a block's instances, units or sizes. Common files read the block's
values from its settings, its make variables and the generated set-up. The ``BLOCK`` make
variable selects the partition, and its own files stand in ``blocks/BLOCK/``. Without it, make
takes the only folder under ``blocks/`` and stops if there are several.

The split at this revision is listed below. Files are in ``flow/`` unless a folder is named.

=================== ====== ================================================= ==========================
File                Kind   Holds                                             State
=================== ====== ================================================= ==========================
``Makefile``        common rules of every stage, the views and the checks,   done
                           reads the partition's ``block.mk``
``tools/``          common tool command lines, synthesis script, options     done, the top and output
                                                                             names come from ``BLOCK``
``tech_setup.py``   common set-up generator: layers, cell lists and          done
                           roles, RC values, kit views
``corners.tcl``     common corners, modes, slack and macro clock reports     done
``finish.tcl``      common fill, final files, extraction                     done
``merge_gds.py``    common GDS merge                                         done
``views.tcl``       common hand-off views, one corner a session              done
``settings.tcl``    common stage settings, layers, margins, tap distance     done
                           and stack rules, then sources the block's
``floorplan.tcl``   common scan flops, outline, rows, macro spacing and      done
                           track rows, keep-out, taps, power grid, pin
                           helpers, then sources the block's placement
other stage scripts common ``place.tcl``, ``cts.tcl``, ``route.tcl``,        done
                           ``eco.tcl``, ``check_placed.tcl``, ``scan.tcl``
``scripts/``        common own checks and the views' read-back               done but ``reset_x.py``,
                                                                             whose bench drives this
                                                                             block's ports
``blocks/tru/``     block  make variables, layout settings, macro and pin    done
                           placement, floorplan targets
the block's folders block  ``constraints/``, ``rtl/``, ``tb/``,                each partition's own
                           ``signoff/``, ``tests/`` and ``doc/``
=================== ====== ================================================= ==========================

Moving the block's values out of the common files did not change the layout. The flow was run
to the final DEF at ``THREADS=3`` from the merge before the split (commit 7bcf797) and from the
split, and ``1_floorplan.def``, ``2_place.def``, ``3_cts.def``, ``4_route.def`` and ``final.def``
of the two runs are identical byte for byte. ``reset_x.py`` and the benches under ``tests/``
still name this block's ports and stay with the block.

11.2 Taking the flow
--------------------

A new partition copies the common files unchanged and writes its own folder ``blocks/NAME/``,
whose name is also that of its top module. Its RTL and file list, its ``func`` and ``shift``
constraints, its sign-off configuration and limits and its documents come with it. The technology
set-up is then generated from the installed kit for its macros, with the same layer set, cell
lists, cell roles and RC values as this block's. The files of a partition's folder are listed
below.

===================== ==========================================================================
File                  Contents
===================== ==========================================================================
``block.mk``          the make variables of the table below that have no common value
``settings.tcl``      outline rows, sites and margins, macro halo, pin layer and strips,
                      keep-out size, position and layers, pin layers and margin, grid straps,
                      macros with M8 straps over their supply stripes, scan ports and chains by
                      clock, scan enable tree, macro clock taps and groups
``macros.tcl``        macro placement by query, with the common ``snap_x``, ``track_y`` and
                      ``put_macro``, keeping at least ``macro_gap`` between macros
``pins.tcl``          pin placement by port pattern with the common ``ports_matching`` and
                      ``place_edge``, such that every signal port gets an edge
``floorplan.toml``    targets of the floorplan check: aspect ratio, placed utilization band,
                      keep-out and pin edges
===================== ==========================================================================

The make variables of a partition are listed below. ``BLOCK`` comes from the folder's name or
the command line, ``SIGNOFF_CONFIG`` and ``THREADS`` have common defaults, and the others are
set in ``block.mk``.

====================== ============================================== ==============================
Variable               Meaning                                        Value for this block
====================== ============================================== ==============================
``BLOCK``              top module, build folder, view and block       ``tru``
                       folder names
``MACROS``             macro masters of the kit that the block uses   ``fakeram7_256x32``
                                                                      ``fakeram_256x64``
                                                                      ``fakeregfile_64x64``
``MAX_ASYNC_FLOPS``    flops with an asynchronous clear, all in       4
                       reset synchronizers
``CLOCKS``             clocks of the clock report                     ``clk ring_clk``
``MACRO_CLOCK_OFFSET`` least macro clock offset at FF, ps             -20
``SCAN_OUT_PORT``      scan output bus, left out of the equivalence   ``scan_out``
                       reference
``SIGNOFF_CONFIG``     sign-off configuration                         ``signoff/tru.toml``
``THREADS``            pinned thread count of every tool              4 unless a run names another
====================== ============================================== ==============================

11.3 Margins and RC values
--------------------------

The stage margins stand in the common settings, and their reasons are listed in Texture Residency
Unit Stage Margins, section 1. They are 405 ps for synthesis, 175 ps for placement, 90 ps for the
clock tree stage and 10 ps for routing, set from twelve layouts of this block, two rounds of
three placement seeds among them (Run 22: Stage Margins 4, Modelled Causes over Three Seeds).
They assume an ASAP7 block at 800 MHz at SS, with crossbars of up to 150 um between hub and
macros, a clock tree of about 280 ps insertion at SS, clock gates and macro clock pins about 80
ps ahead of the mean register, and routing detours around a keep-out. Synthesis builds the
buffer trees of signals with eight or more data loads and times the planned leads, and the
repairs after placement change only the cells of failing paths, so what placement times is what
ships. A partition whose paths are shorter may find the margins pessimistic but must not lower
them without its own correlation record, drawn over several placement seeds (``make finish
PLACE_SEED=n``). Note that one of six seeds of this block's current flow still misses at the
routing stage, at one output port whose extracted wires are slower than the global-route
estimate (Run 65: Stage Margins 7, Placement Density of 0.50).

The placement targets a density of 0.50, also in the common settings. This block's cells take
36% of the rows at placement, and at a target of 0.60 they crowded beside the replay macros
until global routing overflowed there, and the detours broke the stage margins. A partition
whose cells take a larger share of its rows must raise the target and judge its stage margins
again.

The per-layer RC values of M2 to M7 are written into the technology set-up by its generator at
build time, derived from the kit's extraction rules at the minimum width and spacing of each
layer. They assume a neighbour on 30% of a wire's sides and 30% of the layer above covered, M7
under the partition's own M8 supply straps (27% of M7 for this block, from its grid settings),
and, on M2, the rails of the cell rows. A partition that routes denser needs its own correlation
before it trusts the estimates. The finish stage extracts with OpenROAD and the kit's rules, as
sign-off does, so the routed timing and the hand-off SPEF equal sign-off's parasitics.

A partition makes its own correlation figures on its routed block with ``make rc-correlation`` and
``make stage-margins``, both against sign-off's SS parasitics of the final layout. The
correlation records of this block are kept with the run that made them, in the run table, and
their tables in Texture Residency Unit Stage Margins. In the record runs of revision D (Runs 68
and 69) the stage margins held at every stage of both grades. The RC correlation did not. Only
41.9 to 62.0% of the nets over 20 um on M2 to M7 came within 10% of sign-off's extraction
against 90%. A partition must read the RC correlation as open until a run of this block
closes it.

12 The 1 GHz Grade
==================

A second grade of the block runs ``clk`` at 1.0 ns (1 GHz) at SS (Texture Residency Unit
Specification, section 12). It is built from the same RTL, with the same outline, pins, macro
placement, keep-out, layers and supply straps, so that it fits the same place in the texture
processor's floorplan. Sections 1 to 11 describe the 800 MHz grade, which stays the default.

12.1 Views
----------

``make views GRADE=1000`` writes the grade's views into ``build/tru-1000/views``, with the files
and contents of section 2.1. The cell and every file keep the name ``tru``, so only the folder
tells which grade a view belongs to. ``build/tru/views`` holds the 800 MHz grade and
``build/tru-1000/views`` the 1 GHz grade. The delivered constraints of each grade carry its own
``clk`` period. A chip that keeps both grades must keep the two sets of views apart by folder.

12.2 Differences at the chip
----------------------------

The grade differs from the 800 MHz grade at the chip in the figures listed below. The rules of
sections 3 to 10 hold for both grades, and the grade's measured figures are those of
section 12.3.

=============================================== ======================= =======================
Item                                            800 MHz                 1 GHz
=============================================== ======================= =======================
``clk`` period in ``func``                      1.25 ns                 1.0 ns
external delays of the ports                    section 7               the same
reference of the port delays                    register nearest the    the same rule, on the
                                                mean clock arrival      grade's own clock tree
                                                at SS
internal time, requests, results, miss and fill 715, 655 and 565 ps     465, 405 and 315 ps
``scan_in[6:0]``, ``scan_out[6:0]`` in ``func`` 625 ps                  500 ps
bound of the resets and the crossings           1,250 ps                1,000 ps
``ring_clk``, and both clocks in ``shift``      10 ns                   10 ns
pins, outline and blockages of the LEF          section 3               the same
supply straps and IR budget                     section 5               the same
=============================================== ======================= =======================

The external delays are the same in ns and refer in the same way to the block's register
nearest its mean clock arrival at SS, so a neighbour's budget is unchanged and the block's
internal time is 250 ps shorter. The scan ports of chains 0 to 6 take half the period in
``func``, and chain 7 keeps 4,000 ps on ``ring_clk``. The timing models, the netlist, the SPEF
and the GDS are the grade's own. The LEF describes the same outline, pins, blockages and supply
pins as that of the 800 MHz grade, but the two LEF files have not been compared here.

12.3 Run
--------

The grade's views are delivered from the layout of Run 32: First Sign-Off of the 1 GHz Grade,
which builds the grade from a clean checkout with ``make signoff GRADE=1000 THREADS=8
SIGNOFF_FLAGS=--record``. The figures of sections 5 to 7 for the grade come from that run and
are listed below against those of Run 24 for the 800 MHz grade.

=============================================== ========================= ======================
Figure                                          800 MHz, Run 24           1 GHz, Run 32
=============================================== ========================= ======================
``clk`` insertion at the flops, SS              284.5 to 319.3 ps         283.0 to 330.8 ps
``clk`` skew at the flops, SS                   34.7 ps                   47.8 ps
``clk`` insertion at the flops, FF              165.9 to 190.1 ps         166.7 to 200.8 ps
``clk`` skew at the flops, FF                   24.3 ps                   34.1 ps
mean register clock arrival, SS                 302.1 ps                  304.6 ps
least setup slack of a port, SS                 179.1 ps (``res_ready``)  3.8 ps (``req_valid``)
least hold slack of a port, FF                  8.2 ps (``fill_data``)    2.5 ps (``res_ready``)
static IR drop, VDD and VSS                     0.94% and 0.70%           1.24% and 0.80%
=============================================== ========================= ======================

A neighbour's budget starts at the mean register clock arrival (section 7). The read-back of
section 2.2 and the model comparison of section 2.4 apply to the grade's views unchanged. Their
results on the views of Run 32 pass: both timers read the delivered netlist and SPEF within
0.2 ps of the finish report, and every arc of the SS, TT and FF models lies within 4.61 ps of
flat timing. The clock figures are the clock report's on the flow's extraction, and the port
slacks the flow's, which reads setup at SS against sign-off's register.

13 ECO 1: Tail Fault Status
===========================

ECO 1 adds STATUS bit 4 (tail fault seen) and CONTROL bit 3 (its clear) to the register ring,
as Texture Residency Unit Interface, section 9 gives. For the chip it changes the ring's
register map alone. No port, pin, pin order, outline, layer, supply or budget changes, and the
driver must use CONTROL bit 3, not bit 2, to clear the new bit. In release 1.3 each grade has
its ECO layout, ``tru-eco1`` (800 MHz) and ``tru-1000-eco1`` (1 GHz), made by ``make finish
ECO=eco1`` (with ``GRADE=1000`` for the faster grade) on the released layout, and its views by
``make views`` with the same variables, in ``build/tru-eco1/views`` and
``build/tru-1000-eco1/views``. Release 1.3 builds them from its own commit. From revision B
(release 2.0) the two bits are in the base RTL of both grades, and the ECO configurations are
not part of it (section 14). The rest of this section describes the ECO layouts of
release 1.3.

The views of both ECO layouts were written and read back as section 2 describes, and every check
passed. Each ECO's LEF equals its start's byte for byte, so a floorplan built on release 1.2
takes the ECO unchanged. The figures of the views
are listed below.

================================  ===============================  ===============================
Figure                            ``tru-eco1``, Run 44             ``tru-1000-eco1``, Run 45
================================  ===============================  ===============================
read-back, ``func`` at SS,        157.1 / 18.2 ps, the finish      8.2 / 25.5 ps, the finish
layout tool (setup / hold)        report's figures                 report's figures
read-back, OpenSTA                157.2 / 18.3 ps                  8.2 / 25.4 ps
worst model arc                   +3.39 ps, ``fill_data[40]``      +4.61 ps, ``fill_data[34]``
                                  input setup at SS                input setup at SS
LEF against the start's           equal                            equal
================================  ===============================  ===============================

The views were read with ``make read-views ECO=eco1 THREADS=4`` (and ``GRADE=1000``) in the
checkouts of the record runs, Runs 44 and 45, and each LEF was compared with the start's, which
the same checkout wrote. Runs 36 and 37, before the scan enable keep-clear, gave the same worst
model arcs (+3.39 and +4.62 ps).

The ECO's timing at the ports differs from the start's by a few picoseconds. The port buffer that
takes ``res_ready`` to the new logic adds one pin to the net of its input buffer, so the paths
from ``res_ready`` lose 5.9 ps of setup at SS at 800 MHz (Run 36), and the other port paths move
by less.
The synchronizer MTBF of each grade is restated from its ECO layout in Texture Residency Unit
Specification, section 13.5.

14 Revision B
=============

Revision B is a new base layout of both grades, released as release 2.0. Its RTL, testbench and
model are release 1.2's with ECO 1's patches applied exactly, its layouts carry spare cells for
metal-only ECOs, and its flow repairs the scan enable tree on extracted parasitics (Texture
Residency Unit Specification, sections 7.4, 13 and 14). The configurations keep the names
``tru`` (800 MHz) and ``tru-1000`` (1 GHz), with the same locked limits, and the views are
written to ``build/tru/views`` and ``build/tru-1000/views`` as in sections 2 and 12. The figures
of sections 1 to 13 are those of releases 1.2 and 1.3. The figures of revision B's layouts come
from its own runs and are given in their run records.

14.1 At the chip
----------------

What revision B changes or keeps at the chip is listed below against release 1.2.

=============================================== ======================================================
Item                                            Revision B
=============================================== ======================================================
ports, pin order, outline, layers and           those of release 1.2 (sections 3 to 5)
blockages of the LEF, supply straps
port budgets and clock periods                  those of release 1.2 (sections 7 and 12.2)
ring register map                               STATUS bit 4 and CONTROL bit 3 at both grades
                                                (section 14.2)
scan chains                                     eight, with the spare scan flops on them
                                                (section 14.4)
timing models, netlist, SPEF, GDS               the new layouts' own
=============================================== ======================================================

The block therefore drops into a chip floorplan built on release 1.2 unchanged. This is checked
by comparing each grade's LEF with release 1.2's (``make compare-lef``). In Run 56: Hand-off
Views of Revision B, LEF Compared, both grades' abstracts equal release 1.2's in every pin,
pin shape, the outline and the blockages, and byte for byte. The read-back of section 2.2
passes on revision B's views within 0.1 ps, and with the pin nets of section 2.1 every model arc
agrees with the flat block within 0.8 ps (Run 56).

14.2 Register map
-----------------

Every layout of revision B, at both grades, has STATUS bit 4 (tail fault seen) and CONTROL bit 3
(CLEAR_FAULT) in its base register map, as Texture Residency Unit Interface, sections 6.2 and 9,
gives. The driver clears bit 4 with CONTROL bit 3, not bit 2. A driver written for release 1.3's
ECO layouts runs unchanged, because the register behaviour is the one that ECO 1 signed off.
On release 1.2's layouts STATUS bit 4 reads 0 and CONTROL bit 3 is ignored.

ECO 1's configurations, ``tru-eco1`` and ``tru-1000-eco1``, are not part of revision B. Release
1.3 (commit 15f735d) still builds them from its own commit, but its lock check fails against
the lock of revision B, so release 1.3 cannot be signed off again from the main line.

14.3 Spare cells
----------------

The spares stand in islands over the standard-cell area, on a grid of about 30 um and of about
15 um over the register block and ring node at the south edge and the result register at the
east edge, so that every register lies within about 25 um of an island (Texture Residency Unit
Specification, section 14.3). Each island holds the 16 logic cells and 2 ties listed below, all
LVT. The reason for each role is given in Texture Residency Unit Specification, section 14.1.

============= ========================= =====
Role          Cell                      Count
============= ========================= =====
``inv1``      ``INVx1_ASAP7_75t_L``     1
``inv4``      ``INVx4_ASAP7_75t_L``     1
``buf2``      ``BUFx2_ASAP7_75t_L``     1
``buf4``      ``BUFx4_ASAP7_75t_L``     1
``nand2``     ``NAND2x1_ASAP7_75t_L``   2
``nor2``      ``NOR2x1_ASAP7_75t_L``    2
``aoi21``     ``AOI21x1_ASAP7_75t_L``   1
``aoi22``     ``AOI22x1_ASAP7_75t_L``   1
``oai21``     ``OAI21x1_ASAP7_75t_L``   1
``xor2``      ``XOR2x1_ASAP7_75t_L``    1
``hold``      ``HB1xp67_ASAP7_75t_L``   1
``scan``      ``SDFHx1_ASAP7_75t_L``    2
``sync``      ``DFFHQNx1_ASAP7_75t_L``  1
``tie``       ``TIELOx1_ASAP7_75t_L``   2
============= ========================= =====

Every spare is named ``spare_<island>_<role>_<index>``, so a metal-only ECO finds the spares by
name and island. The finish stage of every run counts the spares by cell and by island and fails
on a shortfall against the mix. The number of islands on each grade and the distances from the
registers to their nearest islands are given in the run record of revision B's spare
insertion.

A metal-only ECO on revision B uses the spares as follows.

* Gates. Every spare gate input is tied low through its island's ties, and every output is
  open. An ECO that uses a gate disconnects the tie from each input that it uses and connects
  the gate in metal. Unused spares stay tied.
* Flops. A spare flop's clock pin is on a leaf net of its domain's clock tree, ``ring_clk`` in
  the islands whose nearest register is on ``ring_clk`` and ``clk`` elsewhere, so a flop that
  the ECO uses adds no clock sink and leaves the tree as it is. Its data input is tied low until
  the ECO connects it.
* Scan flops. The two ``scan`` flops of an island are stitched into a chain of their domain, so
  an ECO that uses one leaves the chains, their lengths and their order as they are.
* Plain flop. The ``sync`` flop is off the chains, as the synchronizer flops are, and serves a
  synchronizer stage. A new two-flop synchronizer takes the plain flops of two islands.
* Marks. The spare gates and ties are marked, so that no repair, resizing or sweep of the flow
  changes them. The spare flops are not marked. The next ECO therefore needs a stage of its own,
  which lifts the marks of the spares that it rewires and keeps the base layers, because the
  functional ECO stage of release 1.3 inserts cells and removes fill.

The frozen check of such an ECO can name the spares that it rewires by their ``spare_`` names.

14.4 Scan
---------

The chains keep their ports and domains (section 10) and hold the spare scan flops as well, so
their lengths are those of revision B's runs. The flops off the chains are the four of the two
reset synchronizers, the 20 of the ten two-flop synchronizers between the domains (ECO 1's three
among them) and the spare plain flop of every island. The worst sign-off slew of the scan enable
tree must be at most 225 ps at both grades, 10% inside the limit of 250 ps, and the flow repairs
the tree on the finish stage's extracted parasitics to meet it.

14.5 Revision C
---------------

Revision C lays out both grades again from RTL whose counter snapshot survives a core reset
(Texture Residency Unit Interface, section 6.4): a SNAPSHOT pending at a core reset, or written
while the core is held in reset, completes within its usual bound, where release 2.0 could
leave STATUS bit 1 set until a ring reset. Nothing else changes at the chip. Its abstracts equal
release 1.2's byte for byte, its read-back passes within 0.3 ps and every model arc agrees within
0.80 ps (Run 64: Hand-off Views of Revision C, LEF Compared). A chip that takes revision C
replaces every view of the block, the pin nets included.

14.6 Revision D
---------------

Revision D lays out both grades of revision C's RTL again with the placement target density of
section 11.3. The ports, their behaviour and the abstracts do not change: both abstracts equal
release 1.2's byte for byte. The timing views do, since every cell and wire moved. The read-back
passes within 0.1 ps and every model arc agrees within 0.72 ps at 800 MHz and 0.70 ps at 1 GHz
(Run 67: Hand-off Views of Revision D, LEF Compared). The 1 GHz grade's views carry 8.6 ps of
setup slack at SS inside the block, against 16.4 ps for revision C. The spares follow section
14.3 with 61 islands at 800 MHz and 68 at 1 GHz. A chip that takes revision D replaces every
view of the block, the pin nets included.

15 Open Items
=============

The following are not delivered at this revision, or are open.

* The RC correlation of section 11.3.
* A route for the monitor's connections (section 4).
* The layouts of the SRAM macros, which the GDS leaves empty (section 2.1).

The model writer also has a known weakness. It leaves out the full adder's arc from ``CON`` to
``SN`` and times the arc from ``A`` to ``SN`` in its place, so a port whose worst path passes
through that arc gets an optimistic model arc. The arc cost 11.7 ps at SS on the views of
Run 20, and on Run 33 it lies off the worst paths, so the models agree within 5 ps
(section 2.4).
