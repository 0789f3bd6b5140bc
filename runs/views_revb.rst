.. ============================================================================
.. views_revb.rst  Hand-off views of revision B and its abstracts
.. ============================================================================

==================================================
Run 56: Hand-off Views of Revision B, LEF Compared
==================================================

1 What was run
==============

``make views THREADS=4`` and the same with ``GRADE=1000`` wrote and read back the views of
both grades of revision B, on the layouts of Run 51 (commit 9240faa), which the record runs
of commit 33df336 rebuilt byte for byte. Release 1.2's views were built the same way from a
checkout of its commit dcb520d, and ``scripts/compare_lef.py`` compared the abstracts of the
two releases, grade by grade, and the two grades of revision B with each other.

2 Read-back
===========

Every part of the read-back passed at both grades. The layout part found the outline of
264.060 x 176.040 um, 687 signal pins (258 west, 194 east, 39 south and 196 north) and the
keep-out blocked on M1 to M4. The table gives the worst setup and hold slack, in ps, that each
timing read-back found; each is within 0.1 ps of the routed block's own report.

=========================  ==============  ==============
Read-back                  800 MHz         1 GHz
=========================  ==============  ==============
func at SS                 +183.1 / +15.9  +6.0 / +3.8
func at FF                 +384.5 / +7.8   +146.1 / +5.6
shift at SS                +903.8 / +15.9  +662.6 / +3.8
open timer, func at SS     +183.1 / +15.8  +5.9 / +3.8
=========================  ==============  ==============

3 Models
========

The model comparison failed at both grades with the views of commit 9240faa. It holds each of the 2,296 port arcs of a corner's
model to the flat block within 5 ps, and only ``fill_data`` input setup and hold arcs lie
beyond.

=========================  =================================  ========================  ==============
Layout                     Worst arc at SS                    Worst at TT / FF (ps)     Arcs beyond 5
                                                                                        ps, SS/TT/FF
=========================  =================================  ========================  ==============
revision B, 800 MHz        +9.72 ps, setup ``fill_data[45]``  +7.57 / +5.98             18 / 5 / 2
revision B, 1 GHz          +6.99 ps, setup ``fill_data[32]``  +6.09 / +5.24             14 / 5 / 1
release 1.2, 800 MHz       +3.40 ps, ``fill_data[40]``        +3.15 / +2.88             0
release 1.2, 1 GHz         +4.61 ps, ``fill_data[34]``        +3.76 / +3.57             0
=========================  =================================  ========================  ==============

At 800 MHz the pin net of ``fill_data[45]`` runs 108 um from the north edge to the buffer that
the placement stage's setup repair put beside its four loads (24.1 fF, against 5.3 fF in
release 1.2), and the other failing nets are among the longest pin nets. Two flow changes were
tried in a scratch checkout, neither kept:

=============================================================  =========================  ==============
Attempt                                                        Worst arc at SS (800 MHz)  Arcs beyond 5
                                                                                          ps at SS
=============================================================  =========================  ==============
the layout of Run 51                                           +9.72 ps                   18
input pin nets held to their buffers after the clock tree       +7.32 ps                   11
stage's port buffering
input port buffers at the pins from placement on, before any    +7.75 ps                   62
repair, the pin nets held
=============================================================  =========================  ==============

Buffers at the pins did not remove the error, and in attempt two the repair still left 75
inputs with more than 10 fF on their pin net, so the layout was not where to mend it.

The arcs of ``fill_data[45]`` were then split into their parts in the layout tool's timer, set
up as the comparison sets it up, each part by an experiment of its own (800 MHz, SS, model
less flat block, in ps).

===============================  =====  ===============  ===========  =============  ===========
Arc                              Total  Driving cell     Clock pin    Model's setup  Waveform
                                        into lumped C    lumped       table          against ramp
===============================  =====  ===============  ===========  =============  ===========
setup ``fill_data[45]`` rise     +9.72  +15.38           -2.61        -7.11          +4.06
hold ``fill_data[45]`` rise      -7.79  -13.79           +3.35        -0.01          +2.66
1 GHz setup ``fill_data[32]``    +6.99  +7.80            -0.03        -4.16          +3.38
fall
===============================  =====  ===============  ===========  =============  ===========

The pin net of ``fill_data[45]`` holds 24.1 fF behind 1.3 kOhm (Elmore delay 28.1 ps, against
at most 12.5 ps on any ``fill_data`` net of release 1.2). The model holds it as one pin
capacitance, so the delivered driving cell charges it all at once, and its setup tables miss
how the net's own delay grows with the input slew (21.1 ps at 0 ps of slew, 28.3 ps at 80 ps).
Over the 74 ``fill_data`` pins the setup difference follows -2.74 + 0.37 times the pin net's
Elmore delay (correlation 0.965). Table interpolation and the port delays' reference were ruled
out. The models written with and without ``set_driving_cell`` in their constraints were equal
byte for byte, so the reason that ``flow/views.tcl`` gives for leaving the driving cells out
did not show on this writer; it was left as it is.

The third attempt changes the views, not the layout. Each input whose net has one load is made
ideal for the model writer, so that the model starts at that load, and the net as it stands is
written beside the models in ``tru_pin_nets.spef``, from the port to the model's pin, with its
couplings counted to ground as the timer counts them. The model side of the comparison reads
that file, as the chip must, and fails without it. The full parasitics are read back before the
hand-off constraints are written, so their port delays refer to the flat block's register.
It was run with ``make views`` on copies of the layouts of Run 51 and of release 1.2.

=========================  ======  ======================  ===================
Layout                     Result  Worst arc SS / TT / FF  Worst input arc (ps)
                                   (ps)
=========================  ======  ======================  ===================
revision B, 800 MHz        PASS    +0.79 / +0.36 / +0.43   +0.43
revision B, 1 GHz          PASS    -0.62 / -0.35 / -0.41   +0.55
release 1.2, 800 MHz       PASS    +0.74 / +0.30 / +0.44   +0.42
release 1.2, 1 GHz         PASS    +0.69 / +0.31 / +0.40   +0.20
=========================  ======  ======================  ===================

Clock insertion now agrees within 0.01 ps and clock to output within 0.8 ps. The delivered
constraints, abstract, netlist and SPEF are unchanged but for comments and dates. Without the
pin-net file the new models fail 2,235 arcs, by up to -43.07 ps, which is the hazard of the
change: the file becomes a view that the chip must read (Texture Residency Unit Integration
Notes, section 2.1). The change was kept.

4 Abstracts
===========

The abstracts of both grades of revision B equal release 1.2's, and each other, in every item
that ``scripts/compare_lef.py`` compares.

==================================  ======  ====  ===========  =====================
Comparison                          Result  Pins  Pin shapes   Blockage layers
==================================  ======  ====  ===========  =====================
800 MHz against release 1.2's       PASS    689   1,554        15, the same shapes
1 GHz against release 1.2's         PASS    689   1,554        15, the same shapes
800 MHz against 1 GHz               PASS    689   1,554        15, the same shapes
==================================  ======  ====  ===========  =====================

The four files are also equal byte for byte. Their blockage is one rectangle over the whole
die on each of 15 layers, so it follows neither the routing nor the keep-out.
``tests/cases/compare_lef_bad.py`` passed on both grades' abstracts: the comparison failed on
a copy with one pin rectangle moved by a track and one blockage rectangle removed, and on a
copy with an unknown statement it refused to read.
