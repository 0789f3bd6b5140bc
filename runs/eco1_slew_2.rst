.. ============================================================================
.. eco1_slew_2.rst  ECO 1, scan enable slew, second attempt
.. ============================================================================

====================================================
 Run 39: ECO 1 Scan Enable Slew, Second Attempt
====================================================

1 Cause
=======

ECO 1's target is a worst scan enable slew no higher than the start's (Texture Residency Unit
Design Review, R39). Runs 36 and 37 missed it by 0.12 ps at 800 MHz and 0.32 ps at 1 GHz. No
net of the worst path gained a pin or lost its wires, so the rise comes from the extraction of
wires beside them. Sign-off's SS parasitics of Runs 33 and 36 give the 800 MHz path's nets up to
0.14 fF more. Split by neighbour, most of it is coupling to new or rerouted wires that run beside
them, such as the net from the ``res_ready`` port buffer to the flag logic beside the tree's net
``net6216``.

2 Fix tried
===========

The ECO stage now gives every net that it reroutes, clock nets aside, a non-default rule of three
times each layer's spacing, so that a new or rerouted wire keeps two free tracks from any
neighbour on its layer. Both ECO layouts were built again in the work folder from commit 70ec9ab
with that change, and sign-off's electrical check (and at 800 MHz the frozen, equivalence,
routing and goals checks) ran on them with ``--only``.

3 Result
========

The worst scan enable slew at SS of each layout is listed below.

==================  ============  ============  ==============  ==============
Grade               Start (ns)    Run 36/37     This run (ns)   Rise (ps)
==================  ============  ============  ==============  ==============
800 MHz             0.249365      0.249486      0.249395        +0.03
1 GHz               0.221785      0.222101      0.222082        +0.30
==================  ============  ============  ==============  ==============

At 800 MHz the wider spacing took most of the rise away. What is left is coupling across
layers, 0.09 fF from the ``res_ready`` port buffer's net to ``net6216`` (the extraction lowers
that net's ground part by 0.04 fF, for 0.04 fF in all). At 1 GHz the worst path's root net
``scan_en``, whose wires did not change, gains 0.69 fF. Its neighbours at the south edge, where
the ring-side logic, the ring ports' buffers and the scan enable pin stand together, are the
rerouted nets of the ring ports. Spacing on their own layer does not keep them off ``scan_en``'s
length. The finish stage reads setup at SS of +156.9 ps (800 MHz) and +5.6 ps (1 GHz) and hold at
FF of +6.1 and +8.6 ps.

The wider spacing also made the router move its neighbours out of the way. At 800 MHz
sign-off's frozen check counted 1,459 nets rerouted, against 306 in Run 36 and the ECO's goal of
at most 450, so the goals check failed on that item (its items on figures that the partial run
does not measure had no figure). The frozen, equivalence, routing and electrical checks passed. A change that
reroutes five times as many start nets for 0.09 ps is not taken: the change was withdrawn from
the flow, and the ECO stays as in Runs 36 and 37.

The target stays missed at both grades, with the figures of Runs 36 and 37 in the pending list.
A third attempt must keep the ECO's wires away from the tree's worst nets themselves, not from
every neighbour.
