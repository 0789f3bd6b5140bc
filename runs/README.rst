.. ============================================================================
.. README.rst  Table of the flow runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table gives the
stage each run reached and its main figures. Slack is setup slack at the slow corner
(SS, 0.63 V, 100 C) with 5% derate, 10% on the SRAM macros and 35 ps of uncertainty,
from the flow's own reports. Hold is the worst hold slack at FF. Hold, overflow and
DRC are blank until the run reaches the clock tree, global routing and detailed
routing.

=====  =======================  ==========  ========  ========  ======  ========  =====  ==========  ===========
Run    Record                   Commit      Stage     WNS (ps)  TNS     Hold      Over-  DRC         Cell area
                                                                (ns)    (ps)      flow               (um2)
=====  =======================  ==========  ========  ========  ======  ========  =====  ==========  ===========
1      first_synthesis          883dd0a     synth     +15.8     0                                    22,200 [1]
2      first_placement          883dd0a     place     +138.6    0                                    24,016 [1]
3      clock_gated_placement    c561c88     place     +130.8    0                                    23,588 [1]
4      first_route              e01fc0f     route     +162.3    0       +3.3      0      17,136 [2]  24,480 [1]
5      first_signoff            895fd25     signoff   +162.3    0       +3.3      0      17,136 [2]  24,480 [1]
6      second_route             49e602a     route     +171.9    0       +5.2      0      0 [3]       24,446 [1]
7      second_signoff           c66a31f     signoff   +177.7    0       +3.9      0      0 [4]       24,401 [1]
8      ir_drop                  99da8c9     route     +179.2    0       +4.0      0      0 [3]       24,597 [1]
9      third_signoff            9d68216     signoff   +179.2    0       +4.0      0      0 [5]       24,406 [1]
10     scan_order               511739a     finish    +182.7    0       +8.8      0      0 [3]       24,208 [1]
11     macro_clock              511739a     cts       +149.7    0       +7.1                         24,040 [6]
12     macro_grid               1cf1b37     finish    +202.2    0       +5.1      0      0 [7]       24,536 [1]
13     rc_correlation_1         4404251     check                                                    [8]
14     rc_correlation_2         4404251     check                                                    [8]
15     rc_correlation_3         4404251     route                                 0      0           [8]
16     workload_seeds           75d8952     bench                                                    [9]
17     stage_margins_1          9a4e7d0     finish    +216.2    0       +4.5      0                  [10]
18     stage_margins_2          dafd271     finish    +193.3    0       +4.7      0                  [10]
19     stage_margins_3          8761d2d     finish    +199.6    0       +4.0      0                  24,591 [1]
20     fourth_signoff           937d70e     signoff   +206.5    0       +5.0      0      0 [11]      24,208 [1]
21     release_1_0              e63fcf3     signoff   +206.5    0       +5.0      0      0 [11]      24,208 [1]
22     stage_margins_4          92d08bc     finish    +177.8    0       +9.7      0      0 [12]      24,238 [1]
23     rc_correlation_4         92d08bc     finish    +177.8    0       +9.7      0      0 [13]      24,238 [1]
24     fifth_signoff            7a79e06     signoff   +177.8    0       +9.7      0      0 [14]      24,238 [1]
25     release_1_1              f2c1290     signoff   +177.8    0       +9.7      0      0 [14]      24,238 [1]
26     views_readback           0f4cddb     views     +177.8    0       +9.7      0      0           24,238 [15]
27     grade_1000_trial         989fd1b     finish    -4.2      0.0     +8.0      0      0           24,773 [16]
28     grade_1000_attempt_2     a2e6e89     finish    +16.3     0       +7.2      0      0           24,595 [16]
29     grade_1000_attempt_3     a2e6e89     finish    +7.5      0       +7.5      0      0           24,214 [17]
30     mtbf                     6b71345     check                                                    [18]
31     stage_margins_5          a2e6e89     finish    +7.5      0       +7.5      0      0           24,214 [19]
32     first_signoff_1000       05e7612     signoff   +6.3      0       +5.4      0      0 [20]      24,215 [1]
33     sixth_signoff            05e7612     signoff   +163.5    0       +3.6      0      0 [20]      24,158 [1]
34     release_1_2              dcb520d     signoff   +6.3      0       +5.4      0      0 [20]      24,215 [1]
35     release_1_2              dcb520d     signoff   +163.5    0       +3.6      0      0 [20]      24,158 [1]
36     eco1_800                 e67e9cc     signoff   +157.6    0       +3.4      0      0 [21]      24,164 [1]
37     eco1_1000                9846b6c     signoff   +6.1      0       +6.0      0      0 [21]      24,224 [1]
38     mtbf_eco1                206fdff     check                                                    [22]
39     eco1_slew_2              70ec9ab     finish    +156.9    0       +6.1      0                  [23]
40     grade_records_1_3        9846b6c     signoff   +163.5    0       +3.6      0      0 [20]      24,158 [1]
41     grade_records_1_3        9846b6c     signoff   +6.3      0       +5.4      0      0 [20]      24,215 [1]
42     eco1_slew_3              63a2cac     finish    +157.1    0       +2.5      0                  [24]
43     mtbf_eco1_3              269ef81     check                                                    [25]
44     eco1_records_1_3         63a2cac     signoff   +156.9    0       +3.5      0      0 [26]      24,164 [1]
45     eco1_records_1_3         63a2cac     signoff   +5.4      0       +6.4      0      0 [26]      24,224 [1]
46     release_1_3              15f735d     signoff   +6.3      0       +5.4      0      0 [27]      24,215 [1]
47     release_1_3              15f735d     signoff   +163.5    0       +3.6      0      0 [27]      24,158 [1]
48     release_1_3              15f735d     signoff   +5.4      0       +6.4      0      0 [27]      24,224 [1]
49     release_1_3              15f735d     signoff   +156.9    0       +3.5      0      0 [27]      24,164 [1]
50     mtbf_revb                9240faa     check                                                    [28]
51     spare_cells              9240faa     finish    +183.1    0       +7.8      0                  24,237 [29]
52     scan_enable_repair       98da8a8     finish    +183.1    0       +7.8      0                  24,237 [30]
53     stage_margins_6          9240faa     finish    +183.1    0       +7.8      0                  24,237 [31]
54     revb_records             33df336     signoff   +183.0    0       +7.3      0      0 [32]      24,237 [1]
55     revb_records             33df336     signoff   +5.7      0       +5.8      0      0 [32]      24,299 [1]
56     views_revb               9240faa     views                                                    [33]
57     release_2_0              1cd9376     signoff   +183.0    0       +7.3      0      0 [34]      24,237 [1]
58     release_2_0              1cd9376     signoff   +5.7      0       +5.8      0      0 [34]      24,299 [1]
59     mtbf_revc                f853b2b     check                                                    [35]
60     snapshot_reset           edbb64b     bench                                                    [36]
61     workload_draws           074500e     bench                                                    [37]
62     revc_records             b0c41e0     signoff   +118.0    0       +6.8      0      0 [38]      24,174 [1]
63     revc_records             b0c41e0     signoff   +16.4     0       +3.2      0      0 [38]      24,293 [1]
64     views_revc               f8ecf76     views                                                    [39]
65     stage_margins_7          c416379     finish    +179.4    0       +4.4      0                  24,221 [40]
66     mtbf_revd                c416379     check                                                    [41]
67     views_revd               c416379     views                                                    [42]
68     revd_records             c416379     signoff   +179.1    0       +3.3      0      0 [43]      24,221 [1]
69     revd_records             c416379     signoff   +8.6      0       +6.6      0      0 [43]      24,307 [1]
=====  =======================  ==========  ========  ========  ======  ========  =====  ==========  ===========

[1] Standard cells and macros together; the macros are 13,342 um2. Run 5 rebuilt run 4's
layout from the committed flow and gave the same flow figures; its sign-off checks are in
its record.

[2] Router markers after detailed routing, none on a signal net: 17,121 on the
supply grid of the floorplan stage and 15 between two abutting region macros.

[3] Router markers after detailed routing, on the frozen outline: none on any net.

[4] Router markers; the sign-off DRC deck found 142 markers in two classes beyond a stock
block's on 98 of its 486 windows. Run 7 is the first on the RTL after findings R17 to R21;
runs 1 to 6 used the RTL of commit c561c88.

[5] Router markers; the sign-off DRC deck found 131 markers in the two classes of Run 7 on 98
of its 486 windows.

[6] Trial A of the record, a macro clock branch from the tree's root that was not committed.

[7] Router markers; the sign-off DRC deck found no class beyond a stock block's on its draw of
98 of 486 windows, and the IR check gave 0.98% on VDD and 0.70% on VSS.

[8] Runs 13 and 14 read the routed block of Run 9 with the RC correlation check and scratch
scripts. Run 15 also routed that block again with the layout tool's estimate from the kit's
extraction rules, in a scratch copy of the routing stage that was not committed.

[9] The testbench's workload run on 20 draws of its footprint sequence (``make
workload-seeds``), on the RTL of findings R22 and R23: 0.8370 quads a cycle on the mean, least
0.6667, greatest 0.8840.

[10] Runs 17 to 19 were built on the synthesized netlist of Run 9, and judged by the stage margin
check against the SS parasitics of a sign-off run of the parasitics check alone.

[11] Router markers; the sign-off DRC deck found no class beyond a stock block's on its draw of
98 of 486 windows, and the whole sign-off run passed.

[12] Twelve layouts in four rounds of placement seeds and margins; the row gives seed 1 of the
last round, whose final DEF Run 24 rebuilt byte for byte. Each layout's sign-off extraction
was stopped after its SS parasitics, so no sign-off verdict was given.

[13] The layout of seed 1 of the last round of Run 22, with the RC correlation judged against
sign-off's SS parasitics. The extraction comparison itself read the final layout of Run 20.

[14] Router markers; the sign-off DRC deck found no class beyond a stock block's on its draw of
98 of 486 windows, and the whole sign-off run passed. From this run on, the flow's own slack
comes from the same extraction as sign-off's.

[15] The layout of Run 24 rebuilt from its commit, with its views read back in both timers and
the path that differed traced; its figures are Run 24's.

[16] The 1 GHz grade, whose slack counts against its 1.0 ns clock. Run 27 missed the 54%
utilization limit with 24,773 um2, and Run 28 with 24,595 um2. Run 28 was built in a working
copy that became commit a2e6e89 with the changes of Run 29.

[17] Layout (d) of the 1 GHz grade; the 800 MHz grade's layout (d) gave +165.4 ps, +2.9 ps of
hold at FF and 24,157 um2.

[18] Circuit simulation of the synchronizer flop and the settling time of each synchronizer
in the routed 800 MHz block; its record is generated by its script.

[19] Six layouts, three placement seeds of each grade; the row gives seed 1 of the 1 GHz
grade. Seed 3 of the 800 MHz grade missed at the routing stage at one output port.

[20] Router markers; the sign-off DRC deck found no class beyond a stock block's on its draw of
98 of 486 windows, and the whole sign-off run passed. Slack and hold are sign-off's; Runs 32
and 34 are the 1 GHz grade and Runs 33 and 35 the 800 MHz grade. Runs 34 and 35 are the release
runs of release 1.2, which rebuilt Runs 32 and 33 byte for byte.

[21] ECO 1 on the released layout of each grade, Run 36 at 800 MHz and Run 37 at 1 GHz, by the
ECO's script from a clean checkout; slack and hold are sign-off's, and the DRC column counts
router markers as in [20].

[22] Synchronizer MTBF of both ECO 1 layouts at their own periods, with the clock uncertainty;
its record is generated by its script.

[23] Both ECO 1 layouts built again with wider spacing on the rerouted nets, judged by sign-off's
electrical, frozen and goals checks with ``--only``; the row gives the 800 MHz layout's
finish-stage figures. The change was withdrawn.

[24] Both ECO 1 layouts built again with the ECO's wires kept off the scan enable nets that set
the worst slew, judged by sign-off's electrical, frozen and goals checks with ``--only``; the
row gives the 800 MHz layout's finish-stage figures. The change was kept.

[25] Synchronizer MTBF of both ECO 1 layouts of Run 42, which the record runs of commit 63a2cac
rebuilt byte for byte (final DEFs 98b85c52… and 46f9c6c3…); its record is generated by its
script.

[26] The record runs of ECO 1 with the scan enable keep-clear, Run 44 at 800 MHz and Run 45 at
1 GHz, each from a clean checkout; slack and hold are sign-off's, and the DRC column counts router
markers as in [20].

[27] The release runs of release 1.3 from clean checkouts of one commit: Run 46 the 1 GHz
grade, Run 47 the 800 MHz grade, Run 48 ECO 1 at 1 GHz and Run 49 ECO 1 at 800 MHz. Each rebuilt
its record run's layout byte for byte; slack and hold are sign-off's, and the DRC column counts
router markers as in [20]. Run 49 was cut off when the machine stopped and was run again,
alone, on its replacement from the same checkout with an empty build folder.

[28] Synchronizer MTBF of both revision B layouts of Run 51, which the record runs of commit
33df336 rebuilt byte for byte; its record is generated by its script.

[29] Both grades with the spare islands; the row gives the 800 MHz layout's finish-stage
figures, and the record the 1 GHz grade's (+6.0 ps, hold +5.6 ps at FF after the finish
stage's repair round, 24,299 um2).

[30] The finish stage of the 800 MHz layout of Run 51 run again in a scratch copy with the
scan enable target lowered to 120 ps, to see the repair round work; the row gives that
layout's figures, which the round left as they were.

[31] Three placement seeds of each grade; the row gives seed 1 of the 800 MHz grade, which is
the layout of Run 51. The record also traces Run 31's miss at seed 3 on a rebuild of that
flow.

[32] The record runs of revision B from a clean checkout, Run 54 at 800 MHz and Run 55 at 1 GHz;
slack and hold are sign-off's, and the DRC column counts router markers as in [20]. Their
final DEFs equal those of Run 51 byte for byte.

[33] The views of both grades of Run 51 with their read-back and model comparison, and the
abstracts compared with release 1.2's, rebuilt from commit dcb520d.

[34] The release runs of release 2.0 from a clean checkout of its commit, Run 57 at 800 MHz and
Run 58 at 1 GHz. Each rebuilt its record run's layout byte for byte; slack and hold are
sign-off's, and the DRC column counts router markers as in [20].

[35] Synchronizer MTBF of both revision C layouts, built at commit f8ecf76, which the record
runs of commit b0c41e0 rebuilt byte for byte; its record is generated by its script.

[36] The testbench's ``snapshot_reset`` run on the RTL of release 2.0 (19 of 59 tries fail) and
on the repaired RTL of commit f8ecf76 (all pass).

[37] The workload run over draws 1 to 20 in one simulation, on the RTL of commit f8ecf76; every
draw equals Run 16's.

[38] The record runs of revision C from a clean checkout, Run 62 at 800 MHz and Run 63 at 1 GHz;
slack and hold are sign-off's, and the DRC column counts router markers as in [20]. The stage
margin check fails at 800 MHz on one endpoint a stage (the record, section 4).

[39] The views of both grades of revision C with their read-back and model comparison, and the
abstracts compared with release 1.2's, rebuilt from commit dcb520d.

[40] Revision C rebuilt, three trial settings of the placement at seed 1 of the 800 MHz grade,
and the chosen target density of 0.50 on placement seeds 1 to 3 of both grades, each judged
against the finish stage's extraction; the row gives seed 1 of the 800 MHz grade, the layout
of Run 68. Seed 2 of the 1 GHz grade misses at the routing stage at one output port.

[41] Synchronizer MTBF of both revision D layouts, built at commit c416379, which the record
runs rebuilt byte for byte; its record is generated by its script.

[42] The views of both grades of revision D with their read-back and model comparison, and the
abstracts compared with release 1.2's 800 MHz abstract, rebuilt from commit dcb520d.

[43] The record runs of revision D from clean checkouts, Run 68 at 800 MHz and Run 69 at 1 GHz;
slack and hold are sign-off's, and the DRC column counts router markers as in [20]. The 1 GHz
grade's least hold is +0.6 ps at SS. The stage margin check passes at both grades.
