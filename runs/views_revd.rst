.. ============================================================================
.. views_revd.rst  Hand-off views of revision D and its abstracts
.. ============================================================================

==================================================
Run 67: Hand-off Views of Revision D, LEF Compared
==================================================

1 What was run
==============

``make views THREADS=4`` and the same with ``GRADE=1000`` wrote and read back the views of
both grades of revision D, on the layouts of commit c416379, whose final DEFs the record runs
(Runs 68 and 69) rebuilt byte for byte. Release 1.2's 800 MHz views were built the same way
from a checkout of its commit dcb520d, and ``make compare-lef`` compared each grade's abstract
with that abstract.

2 Read-back
===========

Every part of the read-back passed at both grades: the outline of 264.060 x 176.040 um, 687
signal pins on their edges' layers, the keep-out blocked on M1 to M4, and the GDS. The table
gives the worst setup and hold slack, in ps, that each timing read-back found; each is within
0.1 ps of the routed block's own report.

=========================  ==============  ==============
Read-back                  800 MHz         1 GHz
=========================  ==============  ==============
func at SS                 +179.4 / +20.7  +8.5 / +0.7
func at FF                 +373.2 / +4.4   +154.0 / +1.5
shift at SS                +903.8 / +20.7  +574.0 / +0.7
open timer, func at SS     +179.5 / +20.6  +8.6 / +0.6
=========================  ==============  ==============

3 Models
========

The model comparison passed at both grades with the pin nets of ``tru_pin_nets.spef`` read
beside the models. Every one of the 2,296 port arcs of each corner agrees with the flat block
within 0.72 ps at 800 MHz (``res_quad[152]`` clock to output, rising) and within 0.70 ps at
1 GHz (``res_quad[73]`` clock to output, falling), against the limit of 5 ps.

4 Abstracts
===========

``make compare-lef LEF_REFERENCE=`` with release 1.2's abstract passed at both grades: the same
outline, 689 pins with 1,554 pin shapes and 15 obstruction shapes. Both abstracts also equal
release 1.2's byte for byte (``cmp``), so revision D drops into a floorplan built on release
1.2 as revisions B and C did.

5 Not checked
=============

The views were not read into a chip-level run. The read-back reports the FF figures and does not
judge them; hold at FF is judged by sign-off (Runs 68 and 69). Release 1.2's 1 GHz abstract was
not rebuilt; both grades were compared with its 800 MHz abstract.
