# Whirlwind TRU: sparse texture residency unit

The texture residency unit (TRU) sits in each texture processor of a desktop GPU.
Every cycle it takes one quad of four texture taps, clamps each tap's level of
detail to the minimum resident level of its region, turns the tap into a 64 KB tile
key, and translates the four keys through an eight-bank page-table cache. Taps whose
tile is not resident are reissued one level coarser until the packed mip tail;
misses wait in a 16-entry queue for the MMU; a 64-slot replay buffer returns the
results in order. A tail fault flag on the register ring (STATUS bit 4, cleared by
CONTROL bit 3) reports results that found the packed tail nonresident. The block is
hardened flat as `tru` on ASAP7 in two speed grades from one RTL and one outline: the
default grade at 800 MHz and a 1 GHz grade (`tru-1000`), with about 69,500 and
70,300 placed cells, 23 SRAM macros and 61 and 68 islands of spare cells for
metal-only changes. This is revision D.

![Floorplan of the routed 800 MHz block](doc/layout.png)

The picture is the floorplan of the routed 800 MHz block of revision D (Run 68,
commit c416379) on the frozen 264.06 x 176.04 um outline: bank units along the north
and south edges, the region block at the west, the replay macros at the east, the
miss and fill logic in the north gap, the monitor keep-out north of the hub, crossed
only on M5 and above, and the spare islands in yellow. `doc/layout_1000.png` is the
1 GHz grade's, from Run 69 on the same floorplan. `make picture` (with `GRADE=1000`
for the faster grade) draws it from the final DEF with the macro, island and pin
groups of `blocks/tru/picture.toml`, and leaves out the signal routing and the
supply grid.

## Status

Revision D is revision C's RTL laid out again with a placement target density of
0.50 (design review R54), so that no stage of either grade reads more than 15 ps
above sign-off beyond its margin. The record runs at commit c416379 (Runs 68 and 69,
each from a clean checkout) printed:

    SIGNOFF PASS tru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tru-1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are from those runs unless a row names another. Revision D is not a
release: release 2.0 (commit 1cd9376) stays signed off from its own commit and keeps
the snapshot fault: a core reset asserted while a SNAPSHOT is pending can leave STATUS
bit 1 set until a ring reset. Release 1.3 (commit 15f735d) stays signed off from its own commit.

Closed:

- Stage margins at both grades: every stage holds on sign-off's extraction, the
  worst endpoint 5.5 ps (800 MHz) and -2.9 ps (1 GHz) net of its margin against the
  15 ps allowed, with the margins unchanged (Runs 68 and 69; Texture Residency Unit
  Stage Margins, section 8).
- Snapshot across a core reset (revision C): the snapshot is a level request and
  acknowledge whose core side runs through `rst_n`, so a core reset neither cancels
  nor delays it, and COUNT always holds the counters of one `clk` edge (Texture
  Residency Unit Interface, section 6.4). `+test=snapshot_reset +seed=17` fails 19 of
  its 59 tries on release 2.0's RTL and passes on revision C's (Run 60); CI runs it
  (`make ci-bench`), since sign-off's bench has its twelve runs already.
- Throughput (revision C): the workload run plays draws 1 to 20 of its generator and
  reports their mean, 0.8370 quads a cycle, with the least draw, 0.6667 (draw 8, the
  only one below 0.8); sign-off's goal judges the mean (Run 61, specification section
  10).
- Both abstracts equal release 1.2's byte for byte (`make compare-lef`), views read
  back within 0.1 ps and every model arc agrees within 0.72 ps (Run 67).

Open, each in `signoff/pending` with its figures where it is a check of `make
signoff`:

- RC correlation (both grades): 51.7, 58.6, 57.2, 42.3, 55.0 and 51.0% (800 MHz) and
  48.8, 62.0, 57.5, 41.9, 52.6 and 47.5% (1 GHz) of nets over 20 um on M2 to M7 come
  within 10% of sign-off's extraction, against 90% (Runs 68 and 69). The spread of
  single nets' capacitance per length sets the limit; per-layer values fitted to the
  block would reach at most 43%.
- Mutants 5 and 100 survive (29 of 30 caught, 19 of 20 in control logic). Mutant 100
  is proved equal at the key stage's ports. Mutant 5 has a decided proof at a unit
  that holds classify, the slot table and the replay buffer's macros, which differs
  in a lane field that the unit's output carries without its valid lane; it is not
  proved harmless, and `make mutant-proofs` exits with both proofs of it.
- The monitor's supply and signal connections into the keep-out need a route agreed
  with chip integration; the abstract blocks the square on every layer (integration
  notes, sections 4 and 15).
- Release 1.3 builds its ECO configurations from its own commit, but its lock check
  fails against the current lock, so it cannot be signed off again from the main
  line (R50).
- For the next ECO: keep-clear obstructions on the track grid (R43), an exception
  list written by script (R44), and a metal-only ECO stage that lifts the spares'
  marks (R51).

Also noted:

- Over three placement seeds of each grade, five of six layouts hold every stage.
  Seed 2 of the 1 GHz grade misses at the routing stage by 3.3 ps at one output port
  (`res_quad[163]`), whose extracted wires are 28.1 ps slower than the global-route
  estimate (Run 65). The record layouts are seed 1.
- The 1 GHz grade's least margins are setup +8.6 ps at SS (replay macro 2's read
  address) and hold +0.6 ps at SS (a bank data macro's output into a result
  register).
- The least synchronizer MTBF is 2.1e23 years at 800 MHz and 1.7e14 years at 1 GHz
  at SS, with the 35 ps uncertainty (Run 66).
- Run 31's stage-margin miss at seed 3 of the 800 MHz grade was traced to the output
  ports' reference register moving to another branch of the tree, which lost 21.5 ps
  of reconvergence pessimism credit; nothing in the flow guards that mechanism.
- The equivalence checker's own handling of unread spare flops needs every register
  to have a reset, which this design does not, so the flow's equivalence job leaves
  the spares out of its netlist copy (`tools/README.rst`).
- The SRAM macros' timing and power come from typical views only, the DRC deck
  judges 98 of the die's 486 windows in each run, and the layout tool's model writer
  can drop a full adder's CON-to-SN arc (seen on Run 20's views).

## Targets and results

The figures of the 800 MHz grade come from Run 68 and those of the 1 GHz grade from
Run 69, both at commit c416379, unless the row names another run; sign-off's figures
are those of its record runs, the flow's those of the same layouts. `runs/README.rst`
lists the runs and their records, and `runs/revd_records.rst` sets these figures
beside revision C's.

| Target | Specification | 800 MHz (Run 68) | 1 GHz (Run 69) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz; 1 GHz | setup +179.1 ps at SS, +315.3 at TT, +388.3 at FF | setup +8.6 ps at SS, +100.9 at TT, +150.3 at FF |
| Hold | met at every corner | +3.3 ps at FF, +10.7 at TT, +20.5 at SS | +6.6 ps at FF, +9.9 at TT, +0.6 at SS |
| Hit latency | at most 13 cycles | 13 cycles | 13 cycles |
| Sustained throughput, resident-heavy workload | at least 0.8 quads a cycle, mean of draws 1 to 20 | 0.8370 over 20 draws, least 0.6667 (draw 8) (Run 61) | 0.8370 over 20 draws at 1.0 ns, least 0.6667 |
| Cells | about 50,000 (limit 100,000) | 59,348 logic (sign-off count), 69,512 placed with 1,098 spares, 60,032 synthesized | 59,438 logic (sign-off count), 70,304 placed with 1,224 spares, 60,194 synthesized |
| SLVT share | at most 28% | 0.3% (218 cells) | 8.1% (5,727 cells) |
| SRAM macros | 23 | 23 | 23 |
| Outline, pins | 1.5:1, die at most 46,486 um2 | 264.06 x 176.04 um, 46,485 um2; LEF equal to release 1.2's (Run 67) | the same |
| Routed utilization | at most 54% | 53.4% | 53.6% |
| Static IR drop | within 2% per rail | 0.84% VDD, 0.70% VSS | 1.58% VDD, 1.03% VSS |
| Slew, capacitance, fanout | sign-off limits | no pin over; worst slew 0.1945 ns, a logic pin | no pin over; worst slew 0.1941 ns, a logic pin |
| Scan enable slew | at most 225 ps at sign-off | 174.5 ps on sign-off's SS extraction (`make scan-enable`) | 157.3 ps on sign-off's SS extraction (`make scan-enable`) |
| DRC, router markers, LVS | no class beyond a stock block's; none | none beyond stock (64,620 stock markers); 0; LVS passes | none beyond stock (64,045 stock markers); 0; LVS passes |
| Power at TT on the workload | recorded | 138.1 mW (draw 10) | 155.2 mW (draw 10) |
| Macro clock offset | at least -20 ps at FF | -5.4 ps at the least | +6.7 ps at the least |
| Hold buffers, routing stage's share | at most a tenth | 2,545, 35 from routing (1.4%) | 1,989, 36 from routing (1.8%) |
| Spare cells | the planned mix in every island | 61 islands complete, 1,098 cells | 68 islands complete, 1,224 cells |
| Stage setup margins | within 15 ps of sign-off | every stage holds; worst +5.5 ps net of margin (routing) | every stage holds; worst -2.9 ps net of margin (routing) |
| RC correlation, M2 to M7 | 10% for 90% of nets over 20 um | 42.3 to 58.6%: open | 41.9 to 62.0%: open |
| Views read-back and models | read-back within 1 ps; models within 5 ps | read-back within 0.1 ps; arcs within 0.72 ps with the pin nets (Run 67) | read-back within 0.1 ps; arcs within 0.70 ps with the pin nets (Run 67) |
| Synchronizer MTBF at SS | stated | 2.1e23 years with uncertainty (Run 66) | 1.7e14 years with uncertainty (Run 66) |

## Revision D

Revision D is a new layout of both grades from revision C's RTL and netlists, on the
frozen outline, pins, macro placement, keep-out, layers and grid. What changed from
revision C:

- Flow: the placement's target density is 0.50, down from 0.60, in the common
  settings (`flow/settings.tcl`), so every partition that takes the flow inherits
  it (integration notes, section 11.3). The stage margins are unchanged.
- Documents: the stage margin causes and results (Texture Residency Unit Stage
  Margins, sections 4 and 8), the integration notes' sections 11.3 and 14.6, the
  spare islands of the specification's section 14, and review row R54.
- Records: Run 65 (placement trials and seeds), Run 66 (MTBF), Run 67 (views and
  abstracts), Runs 68 and 69 (record runs).

No ECO or metal change was made for the stage margins, so no script or patch is
left outside the build.

## Revision C

Revision C is a new layout of both grades from the repaired RTL, on the frozen
outline, pins, macro placement, keep-out, layers and grid, with the flow of revision
B unchanged. What changed from release 2.0:

- RTL: the counter snapshot's level handshake (`rtl/tru_counters.sv`,
  `rtl/tru_registers.sv`); the crossing entries name its acknowledge and give the
  held counts' reason for it; the MTBF script follows the renamed synchronizer.
- Testbench: STATUS bit 1 held to its clear edge in every run, the directed run
  `snapshot_reset`, and the workload run over draws 1 to 20; power takes draw 10
  alone (the grades' common sign-off entries); CI runs `snapshot_reset`.
- The four-state reset run releases `rst_n` before `ring_rst_n` as well and reports
  `req_ready` after the late ring release (43 cycles at 1.25 ns, specification
  section 7.2).
- Documents: the interface's register, reset and ordering rules, the
  specification's sections 4 to 7, 9.6, 10 and 14, the integration notes' reset
  section, and review rows R52 and R53.
- Records: Run 59 (MTBF), Run 60 (snapshot test), Run 61 (workload draws), Runs 62
  and 63 (record runs), Run 64 (views and abstracts).

No ECO script or patch was made for this change, so nothing is left outside the
build; the functional ECO stage of ECO 1 stays in the flow for later changes.

## Release 2.0

Release 2.0 is commit 1cd9376 (tag `release-2.0`): revision B of both grades, with
the figures of its record runs (Runs 54 and 55) in `runs/signoff.csv`.
`runs/release_2_0.rst` records its two runs, each `make signoff ...
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, each of which rebuilt
its record run's layout byte for byte (final DEFs f24df232… and f1611522…):

    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tru-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed with three items in each, the record check found every
figure within its bar, and the project's checks passed but the RC correlation: the
spare count of both final layouts, the scan enable check on sign-off's own
extraction (136.6 and 203.6 ps), the scan shift, the reset runs, the routed
floorplan check, the stage margins and the clock report. `make views` in the same
checkout passed at both grades, every model arc within 0.8 ps, with both abstracts
equal to release 1.2's byte for byte. Later commits change only documents.

## Revision B

Revision B is a new base layout of both grades on the frozen outline, pins, macro
placement, keep-out, layers and grid (Texture Residency Unit Specification, sections
12 to 14; integration notes, section 14). What changed from release 1.3:

- RTL, testbench and model: release 1.2's with ECO 1's patches applied exactly, so
  STATUS bit 4 and CONTROL bit 3 are in the base register map of both grades. ECO
  1's configurations, limits, design descriptions, settings and patches left the main
  line, and its three synchronizer crossings moved to the grades' common sign-off
  entries. Both grades' latency run carries `+tail_fault`. The functional ECO stage
  and its scripts stay for later changes (`make ... ECO=NAME` with patches in
  `eco/NAME`).
- Spare cells (`flow/spares.tcl`): islands placed by query after global placement,
  before the chains, repair and the clock tree; gates and ties marked and tied low,
  flops on their domain's clock net and the scan flops on the chains; every sweep of
  the flow skips them; the finish stage's count (`scripts/spare_count.py`) fails on a
  shortfall; the picture draws the islands.
- Scan enable: the finish stage times its tree with the case analysis lifted and
  starts its repair round where the tree misses 220 ps; the round repairs the tree
  alone for slew and capacitance (Run 52).
- Checks: `make compare-lef` (the abstract against a reference, such as release 1.2's),
  the equivalence job with the spares left out, the MTBF script with ECO 1's
  synchronizers in the base table and each first-stage cell fitted on its own, the
  mutant proof of a unit that holds the resolve stage and the replay buffer, and bad
  cases for the spare count and the LEF comparison.
- Records: Run 50 (MTBF), Run 51 (spare islands), Run 52 (scan enable), Run 53
  (stage margins on seeds), Runs 54 and 55 (record runs), Run 56 (views), Runs 57 and
  58 (release runs), and review rows R43 to R51.

## ECO 1

ECO 1 was made on release 1.2's layouts the way a released block is changed, as an
all-layer ECO by a scripted stage on each grade's routed database, and released as
release 1.3. Its design is in the specification's section 13 and its records are
`runs/eco1_800.rst`, `runs/eco1_1000.rst`, `runs/mtbf_eco1.rst`,
`runs/eco1_slew_2.rst`, `runs/eco1_slew_3.rst`, `runs/mtbf_eco1_3.rst` and
`runs/eco1_records_1_3.rst`. `scripts/netlist_patch.py` found the changed sinks and
listed the cells to copy from the patched netlist, `flow/functional_eco.tcl` made
the change with every start cell locked, and `flow/scan_enable_worst.tcl` with
`flow/eco_keep_clear.tcl` kept the ECO's wires off the scan enable nets that set the
worst slew. These scripts stay in the flow for the next functional ECO; a
metal-only ECO on revision B's spares needs a stage of its own (R51).

## Release 1.3

Release 1.3 is commit 15f735d (tag `release-1.3`): release 1.2's RTL, testbench,
constraints and flow for both grades, and ECO 1 on each grade's released layout. It
still builds its four configurations from its own commit, ECO 1's included, but its
lock check fails against revision B's lock, so it is not signed off again from the
main line (design review R50).
`runs/release_1_3.rst` records its four runs, each `make signoff ... SIGNOFF_FLAGS=--release`
from a clean checkout of that commit, each of which rebuilt its record run's layout
byte for byte:

    SIGNOFF PASS tru-1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tru-1000-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tru-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ECO runs judged the frozen check against their grade's released layout and
passed it, and proved the ECO's final netlist equal to the patched RTL. Later
commits change only documents. What changed from release 1.2:

- ECO 1: STATUS bit 4 (tail fault seen) and CONTROL bit 3 (its clear), with the
  clear carried into `clk` by a request and acknowledge handshake that holds one
  pending clear (Texture Residency Unit Interface, section 9; the specification's
  section 13). The RTL, testbench and model changes are patches in `eco/eco1`
  that make applies to a copy in the build folder; `rtl/`, `tb/` and `model/` stay
  as released, and the start layouts' figures do not change.
- The ECO stage on each grade's routed database, its two sign-off configurations
  with a frozen check against the released layout and the ECO's own goals, and
  the keep-clear of the scan enable tree's worst nets (section ECO 1 above).
- The synchronizer MTBF restated from each grade's ECO layout with the clock
  uncertainty (Run 43), design review rows R35 to R42 (R41 open), the
  integration notes' section 13 on ECO 1's views and sections 1 to 11 brought to
  Run 33.
- The lock holds a limits file for each configuration; the 1 GHz grade includes
  its own, which sign-off's lock check now lists, so the project's own check of
  that include and its pending row were removed. CI runs the lock, design and
  bench checks of the 800 MHz grade's ECO 1 on its patched copy, and the lock and
  design checks of the 1 GHz grade's.

## Release 1.2

Release 1.2 is commit dcb520d, which holds the RTL and testbench of release 1.1,
the flow and constraints of Runs 32 and 33, and their figures in `runs/signoff.csv`.
`runs/release_1_2.rst` records its two runs, Runs 34 and 35, both SIGNOFF PASS with
29 checks. Later commits change only documents, the pending list's wording and
rows, and add the project's check of the variant's limits to `make ci`. What changed
from release 1.1:

- A 1 GHz grade from the same RTL and outline: `make GRADE=1000` reads
  `blocks/tru/grade_1000.tcl` (period, margins), builds in `build/tru-1000` and signs
  off with `signoff/tru-1000.toml`, whose design description sets `clk` to 1.0 ns.
  The constraints take the period from `CLK_PERIOD`; the reset and crossing bounds
  and the scan ports' functional budgets follow it.
- Hold is repaired before the signal nets are routed: the clock tree stage routes
  and extracts the clock nets, repairs setup and hold on them with the kit's delay
  cells allowed to hold repair, and the routing stage adds under a tenth of the hold
  buffers (release 1.1: 1,651 of 3,496).
- Setup repair swaps threshold voltages before it sizes or buffers; the layout tool
  times inputs that carry one signal one by one and reads the constraints at SS
  alone, as sign-off does, which closed the views read-back miss of release 1.1
  (Run 26).
- The scan enable tree keeps its leaf drive, a finish stage whose extracted timing
  misses runs an ECO round, `make path-classes` reports slack by path class, `make
  hold-buffers` by stage, and CI runs each grade's lock, design and bench checks.
- Records: trial and attempts at 1 GHz (Runs 27 to 29), synchronizer MTBF (Run 30),
  stage margins on both grades (Run 31), review rows R28 to R34, the specification's
  section 12 and the integration notes' section 12 on the grade.

Releases 1.1 (f2c1290) and 1.0 (e63fcf3) stay buildable from their own checkouts.

The stages of Run 32 took the times below at eight threads, with the sign-off
command at twelve jobs.

| Stage | Time |
|---|---|
| technology set-up, synthesis, floorplan, placement | 1 min 5 s |
| clock trees (with clock routing and extraction) | 2 min 2 s |
| routing | 1 min 16 s |
| finish (fill, GDS, extraction) | 1 min 55 s |
| sign-off command | 33 min 7 s |
| project's own checks | 3 min 37 s |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them; `rtl/macros/` holds the project's simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench and `tb/run.sh` |
| `model/` | the Python reference model and the Murphi protocol models |
| `doc/` | specification, interface, protocol models, design review, stage margins, integration notes, the floorplan pictures |
| `constraints/` | `func.sdc` and `shift.sdc`, whose core period follows the grade |
| `flow/` | technology set-up generator and the layout stages, common to every partition and grade |
| `blocks/tru/` | the unit's own make variables, layout settings (the spare mix and grid among them), macro and pin placement, floorplan targets, picture groups and the 1 GHz grade's settings |
| `designs/` | the design description of the 1 GHz grade |
| `scripts/` | the project's own checks, reports and the layout picture |
| `tests/` | the checks' bad cases, the unit proofs of surviving mutants, the scan and reset runs |
| `signoff/` | sign-off configurations of both grades, the entries they share, locked limits and the list of open items |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a particular tool: synthesis script, command lines, options, versions and notes |

## Building and testing

The flow needs the sign-off command `signoff` (version 1.6d was used), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`, plus OpenROAD, OpenSTA,
KLayout, Verilator, ngspice (for `scripts/mtbf.py`) and the ASAP7 platform under
`$FLOW_HOME`. Build outputs go to `build/`. Every tool runs on `THREADS` threads (4
unless given), and a run repeats exactly for a given thread count; `THREADS=4` and
`THREADS=8` gave the same final DEF on both grades.

The test command, which CI runs, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` of
the 800 MHz grade, `lock`, `design` and `bench` of the 1 GHz grade (its bench at
1.0 ns), the testbench's directed run `snapshot_reset` (`make ci-bench`), the flow
from synthesis through placement with its checks (constraints, cells, supply grid,
floorplan and scan targets), the equivalence of the placed netlist with the RTL, the
early sign-off run on the placed design, the scan shift through every chain and the
four-state reset run. A clean checkout of commit b04fe0b passed it in 15 min 27 s.

Every target takes `GRADE=1000` for the 1 GHz grade, and `ECO=NAME` builds an ECO
whose patches stand in `eco/NAME` on the grade's released layout (none at revision
D). Other targets: `make model` (Murphi models and the reference model's self-test),
`make bench` (every testbench run), `make workload-seeds` (the workload's 20 draws,
one simulation each, side by side), `make finish` (the layout to
GDS; `PLACE_SEED=n` draws another placement), `make views` (the hand-off views, their
read-back and `make compare-models`), `make compare-lef LEF_REFERENCE=path`, `make picture`, `make hold-buffers`, `make
path-classes`, `make mutant-proofs` (unit proofs of the surviving mutants), `make
cases` (each own check on a bad input), and `make signoff` (the flow to GDS, the
whole sign-off run and the project's own checks; `SIGNOFF_JOBS` sets its jobs). None
of these is part of CI.
