# Whirlwind TRU: sparse texture residency unit

The texture residency unit (TRU) sits in each texture processor of a desktop GPU.
Every cycle it takes one quad of four texture taps, clamps each tap's level of
detail to the minimum resident level of its region, turns the tap into a 64 KB tile
key, and translates the four keys through an eight-bank page-table cache. Taps whose
tile is not resident are reissued one level coarser until the packed mip tail;
misses wait in a 16-entry queue for the MMU; a 64-slot replay buffer returns the
results in order. The block is hardened flat as `tru` on ASAP7 in two speed grades
from one RTL and one outline: the default grade at 800 MHz and a 1 GHz grade
(`tru-1000`), each with about 69,500 placed cells and 23 SRAM macros. ECO 1 adds a
tail fault flag to the register ring (STATUS bit 4, cleared by CONTROL bit 3) as an
ECO on the released layouts of both grades (`tru-eco1`, `tru-1000-eco1`).

![Floorplan of the routed 800 MHz block](doc/layout.png)

The picture is the floorplan of the routed 800 MHz block of Run 33 (commit 05e7612) on
the frozen 264.06 x 176.04 um outline: bank units along the north and south edges,
the region block at the west, the replay macros at the east, the miss and fill logic
in the north gap, and the monitor keep-out north of the hub, crossed only on M5 and
above. `doc/layout_1000.png` is the 1 GHz grade's, from Run 32, on the same
floorplan. `make picture` (with `GRADE=1000` for the faster grade) draws it from the
final DEF with the macro and pin groups of `blocks/tru/picture.toml`, and leaves out
the signal routing and the supply grid.

## Status

Both grades and ECO 1 on each are **signed off** as release 1.3, commit 15f735d
(tag `release-1.3`): from clean checkouts of that commit, `make signoff` with
`SIGNOFF_FLAGS=--release` printed SIGNOFF PASS for all four configurations, `tru-1000`
(Run 46), `tru` (Run 47), `tru-1000-eco1` (Run 48) and `tru-eco1` (Run 49), each
rebuilding its record run's layout byte for byte (`runs/release_1_3.rst`). Both ECO
runs judged the frozen check against their grade's released layout and passed it,
and proved the ECO's final netlist equal to the patched RTL. Make rebuilds both
start layouts byte for byte from release 1.2's RTL and scripts, which ECO 1 leaves
unchanged, so the grades' figures are those of release 1.2 (commit dcb520d, tag
`release-1.2`, Runs 34 and 35).

The record runs behind the release are Runs 40 and 41 for the grades (commit
9846b6c) and Runs 44 and 45 for the ECOs (commit 63a2cac), whose layouts keep the
ECO's wires off the scan enable nets that set the worst slew (Run 42); that met the
ECO's scan enable target that Runs 36 and 37 had missed.

Open, each in `signoff/pending` with its figures where it is a check of `make
signoff`:

- RC correlation (both grades): 55.3, 65.5, 63.4, 48.5, 56.2 and 54.3% (800 MHz, Run 33) and 54.4, 68.3, 63.3,
  49.3, 53.6 and 53.5% (1 GHz, Run 32) of nets over 20 um on M2 to M7 come within
  10% of sign-off's extraction, against 90%. The spread of single nets'
  capacitance per length sets the limit; per-layer values fitted to the block
  would reach at most 43%.
- Stage margins on seeds: they hold on the final run of each grade and on five of
  six seed layouts (Run 31). Seed 3 of the 800 MHz grade misses at the routing stage
  at one output port, 19.0 ps optimistic net of its margin against a 15 ps limit,
  where the extraction moved the register that output ports are timed against.
- RC correlation of both ECO layouts, with the start's estimate: 48.6 to 65.6%
  (Run 44) and 49.4 to 68.0% (Run 45).
- The flow's design repair does not time the constant scan enable, so its tree is
  sized by the leaf-drive rule alone (design review R41, for the next base flow).
- Mutants 5 and 100 survive (29 of 30 caught, 19 of 20 in control logic). Mutant
  100 is proved equal at the key stage's ports by a unit proof (`make
  mutant-proofs`); mutant 5 is not proved harmless, and that target exits with it.

Also noted:

- The 800 MHz grade's setup slack at SS is +163.5 ps against +178.2 ps in release
  1.1, and its hold at FF +3.6 ps against +9.7 ps: the flow now repairs hold once,
  on routed clock wires, with 2,724 hold buffers where release 1.1 had 3,496, and
  repairs setup on those clock wires too. Its utilization (53.3%) and cell area
  are below release 1.1's.
- The scan enable is constant in both modes, so the flow does not time its tree;
  the routing stage gives its buffers at least the leaf cell's drive. The worst
  sign-off slew of the 800 MHz grade, 0.2494 ns at a clock gate's scan enable, is
  0.6 ps inside the limit.
- The synchronizer MTBF is restated from each grade's own ECO 1 layout, with the
  35 ps of clock uncertainty and the ECO's three new synchronizers: 2.4e23 years at
  800 MHz and 1.0e15 years at 1 GHz at SS (Run 43, on the layouts that keep the
  scan enable clear; Run 38 gave 9.0e14 at 1 GHz before). Release 1.2 stated 1.7e25 and
  7.5e16 years (Run 30), from the 800 MHz layout's delays and without the
  uncertainty.
- The plan expected the path from `res_ready` to the replay read address to limit
  the 1 GHz grade. It closes in the flow (+34.3 ps at SS in Run 32), so the RTL is
  the same for both grades; the request and fill inputs and the clock gates they
  enable are the tightest classes (Run 27).
- The SRAM macros' timing and power come from typical views only, the DRC deck
  judges 98 of the die's 486 windows in each run, and the layout tool's model
  writer can drop a full adder's CON-to-SN arc (seen on Run 20's views).

## Targets and results

Figures of the 800 MHz grade come from Run 33 and those of the 1 GHz grade from Run
32, both at commit 05e7612; those of ECO 1 from its record runs with the scan enable
keep-clear, Runs 44 and 45 (commit 63a2cac); unless the row names another run.
The release runs of release 1.3, Runs 46 to 49 (commit 15f735d), gave the same
setup and hold slack, IR drop, power, utilization and cell counts at each of the
four configurations (`runs/release_1_3.rst`). `runs/README.rst` lists the runs and
their records.

| Target | Specification | 800 MHz (Run 33) | 1 GHz (Run 32) | ECO 1, 800 MHz (Run 44) | ECO 1, 1 GHz (Run 45) |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz; 1 GHz | setup +163.5 ps at SS, +308.1 at TT, +379.7 at FF | setup +6.3 ps at SS, +103.0 at TT, +142.6 at FF | +156.9 ps at SS, +306.9 at TT, +378.7 at FF | +5.4 ps at SS, +102.6 at TT, +143.1 at FF |
| Hold | met at every corner | +3.6 ps at FF, +14.6 at TT, +22.3 at SS | +5.4 ps at FF, +13.9 at TT, +23.4 at SS | +3.5 ps at FF, +15.0 at TT, +18.5 at SS | +6.4 ps at FF, +15.2 at TT, +22.8 at SS |
| Hit latency | at most 13 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles |
| Sustained throughput, resident-heavy workload | at least 0.8 quads a cycle | 0.8766 | 0.8766 (bench at 1.0 ns) | 0.8766 | 0.8766 (at 1.0 ns) |
| Cells | about 50,000 (limit 100,000) | 59,330 logic (sign-off count), 68,752 placed, 60,089 synthesized | 59,482 logic (sign-off count), 69,559 placed, 60,313 synthesized | 59,502 logic, 68,795 placed | 59,485 logic, 69,645 placed |
| SLVT share | at most 28% | 0.5% (340 cells) | 7.6% (5,278 cells) | 0.5% (344 cells) | 7.6% (5,282 cells) |
| SRAM macros | 23 | 23 | 23 | 23 | 23 |
| Outline, pins | 1.5:1, die at most 46,486 um2 | 264.06 x 176.04 um, 46,485 um2 | the same | the start's (frozen check) | the start's (frozen check) |
| Routed utilization | at most 54% | 53.3% | 53.4% | 53.3% | 53.4% |
| Static IR drop | within 2% per rail | 0.87% VDD, 0.70% VSS | 1.24% VDD, 0.80% VSS | 0.87% VDD, 0.70% VSS | 1.24% VDD, 0.80% VSS |
| Slew, capacitance, fanout | sign-off limits | no pin over; worst slew 0.2494 ns, a clock gate's scan enable | no pin over; worst slew 0.2218 ns | no pin over; worst slew 0.2479 ns, the same pin | no pin over; worst slew 0.2218 ns, the same pin |
| Scan enable slew (ECO, R39) | no higher than the start's | | | -1.48 ps (0.247884 ns): met | -0.03 ps (0.221755 ns): met |
| DRC, router markers, LVS | no class beyond a stock block's; none | none beyond stock (72,140 stock markers); 0; LVS passes | none beyond stock (69,972 stock markers); 0; LVS passes | none beyond stock (72,226); 0; passes | none beyond stock (70,130); 0; passes |
| Power at TT on the workload | recorded | 138.1 mW, 128.0 mW of it in the macros | 154.4 mW, 142.0 mW of it in the macros | 138.2 mW, 128.0 mW in the macros | 154.4 mW, 142.0 mW in the macros |
| Macro clock offset | at least -20 ps at FF | -13.9 ps at the least | -9.5 ps at the least | -14.0 ps at the least | -9.5 ps at the least |
| Hold buffers, routing stage's share | at most a tenth | 2,724, 63 from routing (2.3%) | 2,744, 72 from routing (2.6%) | the start's | the start's, and 1 of the ECO |
| Stage setup margins | within 15 ps of sign-off | every stage holds; worst +5.2 ps (routing) net of margin | every stage holds; worst -0.5 ps (routing) net of margin | not judged (no flow stage) | not judged (no flow stage) |
| RC correlation, M2 to M7 | 10% for 90% of nets over 20 um | 48.5 to 65.5%: open | 49.3 to 68.3%: open | 48.6 to 65.6%: open | 49.4 to 68.0%: open |
| Views read-back and models | read-back within 1 ps; models within 5 ps | within 0.2 ps; arcs within 3.40 ps | within 0.2 ps; arcs within 4.61 ps | within 0.1 ps; arcs within 3.39 ps; LEF equal to the start's | within 0.1 ps; arcs within 4.61 ps; LEF equal to the start's |
| Synchronizer MTBF at SS | stated | 1.7e25 years (Run 30) | 7.5e16 years (Run 30) | 2.4e23 years with uncertainty (Run 43) | 1.0e15 years with uncertainty (Run 43) |
| ECO goals: cells added, removed, moved; nets rerouted | derived from the change | | | 72, 29, 0; 375 (goal 450) | 115, 29, 0; 584 (goal 600) |

## ECO 1

ECO 1 is made the way a released block is changed: the release's RTL, testbench,
constraints and flow stay as they are, so make rebuilds both start layouts byte
for byte, and the change is a scripted stage on each grade's routed database.
`make signoff ECO=eco1` (add `GRADE=1000` for the faster grade) builds the grade's
released layout, applies the patches of `eco/eco1` (RTL, testbench, model) to a
copy of `rtl/`, `tb/` and `model/` in `build/eco1`, synthesizes the copy, makes the
ECO and signs it off with `signoff/tru[-1000]-eco1.toml`:

- `scripts/netlist_patch.py` finds the sinks whose function changed by simulating
  the start and patched netlists on the same random values (one register, the
  STATUS read's `ring_out_data[4]`, and ten new flops), and lists the cells to copy
  from the patched netlist, reusing start nets whose cones match in structure and
  in their layout values.
- `flow/functional_eco.tcl` makes the change on the final database: new cells
  placed near their connections with every start cell locked, clock pins on the
  nearest leaf net of their clock, the new scan flops in their own domain's chains
  with a scan enable buffer of their own under an inner node of the tree, a buffer
  behind each input port that the new logic reads, repair limited to new cells and
  touched nets, and incremental routing; the finish stage then fills, extracts and
  writes the views. It is an all-layer ECO, since the block has no spare cells.
- `flow/scan_enable_worst.tcl` times the start layout on its own extraction and
  lists the scan enable nets that lead to the sinks within 5 ps of the worst slew;
  the ECO stage keeps its new and rerouted wires off their tracks with temporary
  obstructions (`flow/eco_keep_clear.tcl`), and reroutes any neighbour that the
  router moved onto one, so that the worst scan enable slew does not rise (Run 42).
- The frozen check holds ports, pins, pin order, outline, placement and the clock
  tree to the released layout, naming the ten new flops and the 29 removed cells
  of the old read multiplexer; the ECO's goals bound the cells added and removed
  and the nets rerouted, with no start cell moved or resized.

The bench of the patched copy (six directed runs, run after the latency run in
sign-off's twelve) and the reference model follow Texture Residency Unit
Interface, section 9; the design is in the specification's section 13, and the
records are `runs/eco1_800.rst`, `runs/eco1_1000.rst`, `runs/mtbf_eco1.rst`, the
scan enable attempts `runs/eco1_slew_2.rst` and `runs/eco1_slew_3.rst`, the MTBF
of the final ECO layouts `runs/mtbf_eco1_3.rst` and their record runs
`runs/eco1_records_1_3.rst`.

## Release 1.3

Release 1.3 is commit 15f735d (tag `release-1.3`): release 1.2's RTL, testbench,
constraints and flow for both grades, and ECO 1 on each grade's released layout.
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
| `blocks/tru/` | the unit's own make variables, layout settings, macro and pin placement, floorplan targets, the 1 GHz grade's settings and ECO 1's |
| `designs/` | the design descriptions of the 1 GHz grade and of each grade's ECO 1 |
| `eco/` | each ECO's patches to the released RTL, testbench and model |
| `scripts/` | the project's own checks, reports and the layout picture |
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
1.0 ns), `lock`, `design` and `bench` of ECO 1 on its patched copy and `lock` and
`design` of the 1 GHz grade's ECO 1, the flow from synthesis through placement with its checks (constraints,
cells, supply grid, floorplan and scan targets), the equivalence of the placed
netlist with the RTL, the early sign-off run on the placed design, the scan shift
through every chain and the four-state reset run. A clean checkout of commit
268c8c8 passed it in 21 min 18 s, beside a second CI run; with a whole sign-off
run beside it, 8479513 took 28 min 22 s, and the release commit 15f735d 32 min 8 s;
alone, ee60cb4 (the release 1.3 record) took 23 min 4 s.

Every target takes `GRADE=1000` for the 1 GHz grade, and `ECO=eco1` for that
grade's ECO 1. Other targets: `make model`
(Murphi models and the reference model's self-test), `make bench` (every testbench
run), `make workload-seeds` (the workload on 20 draws), `make finish` (the layout to
GDS; `PLACE_SEED=n` draws another placement), `make views` (the hand-off views, their
read-back and `make compare-models`), `make picture`, `make hold-buffers`, `make
path-classes`, `make mutant-proofs` (unit proofs of the surviving mutants), `make
cases` (each own check on a bad input), and `make signoff` (the flow to GDS, the
whole sign-off run and the project's own checks; `SIGNOFF_JOBS` sets its jobs). None
of these is part of CI.
