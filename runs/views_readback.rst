.. ============================================================================
.. views_readback.rst  Trace of the views read-back miss
.. ============================================================================

==================================
Run 26: Views Read-Back Trace
==================================

1 What was run
==============

The block was built again at commit 0f4cddb, whose RTL and flow are those of Run 24: Fifth
Whole Sign-Off, with ``make finish THREADS=4`` (8 min 26 s) and ``make views THREADS=4``
(2 min 30 s). The finish report and every read-back figure came out as in Run 24, and ``make
views`` failed on the open timer's ``func`` slack at SS, as it did there.

Scratch sessions, which were not committed, then read the delivered netlist, SPEF and ``func``
constraints with the kit's SS Liberty and the three macros' Liberty, in the read-back's order,
into the layout tool's timer and into the open timer. Each reported the worst paths in full,
the delay calculation of the stages that differed, and the setup and hold slack of every
endpoint below 400 ps. The layout tool timed the views once more with its switching-together
timing turned off (Tools of the TRU Flow, section 4), and once as the finish stage does, with
both corners loaded on the final database.

2 Results
=========

The worst slacks of ``func`` at SS are listed below as setup and hold, in ps.

==============================================  ================
Session                                         Setup / hold
==============================================  ================
finish report                                   177.78 / 21.78
layout tool, read-back of the views             177.78 / 22.48
layout tool, switching together turned off      179.08 / 22.48
open timer, read-back of the views              179.05 / 22.62
==============================================  ================

Both timers read the same files in the same order, and annotate every driver that has a load.
The derates, the uncertainty and the library setup and hold times agree. On the paths that were
compared, each cell and net delay agrees within 0.05 ps, except on the stages below, and the
open timer counts the wire from the ``clk`` port to the first buffer into the port's delay.

3 Setup: Inputs That Switch Together
====================================

The layout tool's worst setup path runs from ``u_resolve.u_slot_table.head[4]$_DFFE_PP_`` to
the read address pin ``raddr_in[4]`` of the replay macro ``u_replay.u_slot_ram2.u_macro``. The
open timer reads the same path at 182.28 ps. The stages that differ are listed below, with the
delay in ps and the slew at the output in parentheses.

=========================================  ==============  ==============  ==========
Stage                                      Layout tool     Open timer      Difference
=========================================  ==============  ==============  ==========
``_107508_`` (OA332x1_ASAP7_75t_SL), A1    41.39 (24.14)   37.36 (23.13)   +4.03
falling to Y falling
``_107518_`` (OR4x1_ASAP7_75t_SL)          35.46           35.30           +0.16
``_107572_`` (AO332x1_ASAP7_75t_SL)        31.96 (22.56)   31.94 (21.73)   +0.02
``rebuffer3937`` (BUFx3_ASAP7_75t_L)       55.36           55.16           +0.20
launch clock and other stages                                              +0.16
data arrival                               1174.28         1169.71         +4.57
required time                              1352.06         1352.00         +0.06
slack                                      177.78          182.28          -4.51
=========================================  ==============  ==============  ==========

The cell ``_107508_`` has its inputs A1 and B1 on one net (``_061118_``), as well as A2 with A3
and B2 with B3. The layout tool times inputs that carry one signal as switching together. On
the arc from A1 it adds 3.84 ps of delay and 0.86 ps of slew to the worst table value of
35.58 ps, so the late derate of 5% gives 39.42 x 1.05 = 41.39 ps. The open timer times each
input alone and gives 35.58 x 1.05 = 37.36 ps. The slower edge costs 0.16 ps in the next gate.
The path enters ``_107572_`` at B1, whose arc gets nothing added, but that cell has A2 with A3
and B2 with B3 on one net, and the slew at its output is the worst over all its arcs. That slew
costs 0.20 ps in the buffer after it.

The layout tool's six worst setup endpoints are listed below, in ps.

======================================================  ===========  ===============  ==========
Endpoint                                                Layout tool  Layout tool,     Open timer
                                                                     turned off
======================================================  ===========  ===============  ==========
``u_replay.u_slot_ram2.u_macro/raddr_in[4]``            177.78       182.16           182.28
``u_replay.u_slot_ram2.u_macro/raddr_in[2]``            178.84       183.22           183.35
``u_replay.u_slot_ram2.u_macro/raddr_in[5]``            178.96       183.35           183.50
``u_resolve.u_completion.oldest_count[6]$_DFFE_PP_/D``  179.08       179.08           179.05
``u_replay.u_slot_ram2.u_macro/raddr_in[1]``            179.17       183.56           183.67
``u_replay.u_slot_ram2.u_macro/raddr_in[3]``            179.31       183.70           183.84
======================================================  ===========  ===============  ==========

The macro pins are all reached through ``_107508_``. The open timer's worst is therefore the
path to ``oldest_count[6]``, which passes no such input, and it lies 1.27 ps above the finish
report. With switching together turned off, no register or macro pin among the layout tool's
1,000 worst setup endpoints differs from the open timer by more than 0.27 ps. With the default,
126 of them differ by more than 1 ps, by up to 20.2 ps, because synthesis tied inputs of one
signal on 13,132 cells of the final netlist (mostly AO32, OA332, AO332, AO33 and OA331 cells,
which then serve a smaller function).

4 Hold: Port Reference Register
===============================

The worst hold path is the same in every session, from the input ``fill_data[127]`` to
``u_resolve.u_fill_buffer.g_message[3].message[73]$_DFF_P_``, and its input delay refers to
the clock pin of a register near the mean clock arrival. The finish stage, which loads SS and
FF in one session, takes ``u_resolve.u_slot_table.g_info[58].info[15]$_DFF_P_``, whose early
clock arrival at SS is 255.50 ps. The delivered constraints, written in a session of SS alone,
take ``u_key.op_held[69]$_DFF_P_`` at 256.19 ps. That gives 0.69 ps of the 0.84 ps. The other
0.15 ps comes from the two timers' delay calculation on the same path: the open timer reads
the reference clock 0.12 ps later, ``rebuffer7`` 0.03 ps faster and the capture clock 0.06 ps
earlier. Switching together does not touch this path. The hold figure is within the tolerance.

5 Output Ports
==============

The timers also differ on every output port, which the judged figures do not reach. At each
output endpoint the layout tool reads 27.8 to 38.1 ps less setup or hold slack on the ports of
``clk``, and 19.2 to 25.3 ps less on those of ``ring_clk``. For setup at ``res_valid`` the layout tool captures at the reference
register's early clock arrival, 256.19 ps, and credits 7.51 ps of reconvergence pessimism,
while the open timer captures at its late arrival, 301.71 ps, without a credit. Hold is the
mirror image. The least output slacks are 222.93 ps of setup (``fill_credit``) and 58.07 ps of
hold (``res_quad``) in the layout tool, against 256.44 ps and 96.02 ps in the open timer. A chip
that times the block in the open timer with the delivered constraints will therefore read the
output budgets up to 38 ps looser than the layout tool does. Input ports agree within 0.8 ps.

6 Outcome
=========

Nothing in the views was changed. They give both timers the same netlist, parasitics,
constraints and Liberty list, and the layout tool reading them back repeats the finish report's
setup slack to 0.01 ps. The difference lies in the timers. The open timer cannot time inputs
that switch together, so it reads a path through such a cell as faster. The 1 ps tolerance is
kept, because the addition depends on which cells lie on the worst path (4.5 ps on this path
and up to 20.2 ps on other endpoints), so this trace gives no bound to set it to. The read-back
keeps failing on this item, and a comment at its tolerance now gives the reason.

The read-back figures before and after are listed below, in ps.

===============================  ================  ================  ======
Session                          Run 24            After the trace   Result
===============================  ================  ================  ======
layout tool, ``func``, SS        177.8 / 22.5      177.8 / 22.5      pass
layout tool, ``shift``, SS       876.8 / 22.5      876.8 / 22.5      pass
layout tool, ``func``, FF        370.4 / 8.2       370.4 / 8.2       not judged
open timer, ``func``, SS         179.0 / 22.6      179.0 / 22.6      fail
===============================  ================  ================  ======

``make read-views THREADS=4`` (2 min 1 s) ended as follows, and the model comparison passed with
every arc within 5 ps.

.. code-block:: text

   FAIL  func at SS: worst setup slack 179.0 ps, worst hold slack 22.6 ps; the routed block's report has 177.8 and 21.8
   read_views: timing FAIL, 1 failures
   compare_models: PASS, every arc of SS, TT, FF within 5 ps

The read-back's bad case (``tests/cases/read_views_bad.py``, run as ``make cases`` runs it) still
failed the broken abstract, FF model, ideal-clock constraints and DEF, and ended with
``read_views_bad: PASS``. Its expected line ``FAIL  func at SS`` also appears on the good views,
because of the miss above, so only ``FAIL  clk is ideal`` shows the broken constraints there.

7 Not checked
=============

Sign-off's own timer was not run here. Its setup figure of Run 24, 178.2 ps, lies between the
two timers, and whether it times inputs that switch together was not examined. The layout
tool's addition was not checked against circuit simulation of the cells. The annotation check
of the read-back looks up each unannotated driver as a pin, so an unannotated input port is
counted as unloaded without its loads being looked at. The 110 ports it counted here are input
bits that the netlist does not use (``fill_data[70]`` to ``fill_data[123]`` and
``req_quad[200]`` to ``req_quad[255]``), but a loaded port without parasitics would pass too.

8 What followed
===============

The flow took both causes in (commits c5f58fb and a2e6e89): every layout tool session now
times the inputs of one signal one by one, and reads each mode's constraints with only its slow
scene in view. On the views of Run 33: Sixth Whole Sign-Off (800 MHz) OpenSTA read 160.8 ps of
setup and 19.2 ps of hold in ``func`` at SS against the finish report's 160.6 and 19.1 ps, and
on those of Run 32: First Sign-Off of the 1 GHz Grade 3.8 and 20.6 ps against 3.8 and 20.8 ps;
``make views`` passed on both, with every model arc within 3.40 and 4.61 ps of flat timing.

