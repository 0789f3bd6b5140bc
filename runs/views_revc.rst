.. ============================================================================
.. views_revc.rst  Hand-off views of revision C and its abstracts
.. ============================================================================

==================================================
Run 64: Hand-off Views of Revision C, LEF Compared
==================================================

1 What was run
==============

``make views THREADS=4`` and the same with ``GRADE=1000`` wrote and read back the views of
both grades of revision C, on the layouts of commit f8ecf76, whose final DEFs the record runs
(Runs 62 and 63) rebuilt byte for byte. Release 1.2's views were built the same way from a
checkout of its commit dcb520d, and ``make compare-lef`` compared each grade's abstract with
release 1.2's.

2 Read-back
===========

Every part of the read-back passed at both grades: the outline of 264.060 x 176.040 um, 687
signal pins on their edges' layers, the keep-out blocked on M1 to M4, and the GDS. The table
gives the worst setup and hold slack, in ps, that each timing read-back found; each is within
0.3 ps of the routed block's own report.

=========================  ==============  ==============
Read-back                  800 MHz         1 GHz
=========================  ==============  ==============
func at SS                 +118.6 / +14.1  +15.8 / +15.2
func at FF                 +374.3 / +1.6   +148.3 / +0.4
shift at SS                +883.4 / +14.1  +656.0 / +15.2
open timer, func at SS     +118.9 / +14.0  +15.9 / +15.1
=========================  ==============  ==============

3 Models
========

The model comparison passed at both grades with the pin nets of ``tru_pin_nets.spef`` read
beside the models. Every one of the 2,296 port arcs of each corner agrees with the flat block
within 0.67 ps at 800 MHz (``scan_out[4]`` clock to output, rising) and within 0.80 ps at
1 GHz (``res_quad[64]`` clock to output, falling), against the limit of 5 ps.

4 Abstracts
===========

``make compare-lef LEF_REFERENCE=`` with release 1.2's abstract passed at both grades: the same
outline, 689 pins with 1,554 pin shapes and 15 obstruction shapes. Both abstracts also equal
release 1.2's byte for byte (``cmp``), so revision C drops into a floorplan built on release
1.2 as revision B did.

5 Not checked
=============

The views were not read into a chip-level run. The read-back reports the FF figures and does not
judge them; hold at FF is judged by sign-off (Runs 62 and 63).
