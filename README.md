# Whirlwind TRU: sparse texture residency unit

The texture residency unit (TRU) sits in each texture processor of a desktop GPU.
Every cycle it takes one quad of four texture taps, clamps each tap's level of
detail to the minimum resident level of its region, turns the tap into a 64 KB tile
key, and translates the four keys through an eight-bank page-table cache. Taps whose
tile is not resident are reissued one level coarser until the packed mip tail;
misses wait in a 16-entry queue for the MMU; a 64-slot replay buffer returns the
results in order. The block is hardened flat as `tru` on ASAP7 at 800 MHz, with
about 69,000 placed cells and 23 SRAM macros.

![Floorplan of the routed block](doc/layout.png)

The picture is the routed block of Run 20 (commit 937d70e) on the frozen
264.06 x 176.04 um outline: bank units along the north and south edges, the region
block at the west, the replay macros at the east, the miss and fill logic in the
north gap, and the monitor keep-out north of the hub, crossed only on M5 and above.
`make picture` draws it from the final DEF with the macro and pin groups of
`blocks/tru/picture.toml`, and leaves out the signal routing and the supply grid.

## Status

The block is **signed off**. The fourth whole sign-off run (Run 20, `make signoff
THREADS=8` at commit 937d70e) ended with SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. `runs/signoff.csv`
holds its figures.

Two deliverables of the flow remain open. They are the project's own checks, not
sign-off checks, and stand in `signoff/pending` with their figures:

- RC correlation: 47.6 to 62.4% of nets over 20 um on M2 to M7 come within 10% of
  extracted, against 90%. The spread of single nets' capacitance per length sets the
  limit, and no set of per-layer values reaches the target (Runs 13 to 15).
- Stage margins: synthesis, placement and routing hold, and the clock tree stage has
  2 of the 1,000 worst endpoints 17.3 ps optimistic, net of its margin, against 15 ps.

Also noted: three mutants survive the testbench (`tb/README.rst`): two act only while
`rst_n` is asserted, and one drops a settle cycle of a miss queue entry that no port
shows. The FILL timing sweeps added after release 1.0 killed the fourth (29 of 30
caught, 18 of 20 in control logic, by the sign-off mutants check on commit ba9285f).
The SRAM macros' timing and power come from typical views only, and the DRC deck
judges 98 of the die's 486 windows in each run.

## Targets and results

Every figure comes from Run 20 at commit 937d70e, unless the row names another run.
`runs/README.rst` lists the runs and their records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz | setup +217.9 ps at SS, +335.2 at TT, +393.2 at FF, both modes | Run 20, 937d70e |
| Hold | met at every corner | +6.0 ps at FF, +14.2 at TT, +23.7 at SS | Run 20, 937d70e |
| Hit latency | at most 13 cycles | 13 cycles | sign-off bench, Run 20 |
| Sustained throughput, resident-heavy workload | at least 0.8 quads a cycle | 0.8766 on the sign-off run; 0.8370 on the mean of 20 draws (least 0.6667) | Run 20; Run 16, 75d8952 |
| Cells | about 50,000 (limit 100,000) | 59,486 logic cells (sign-off count), 69,190 placed, 60,165 synthesized | Run 20, 937d70e |
| SRAM macros | 23 | 23 | Run 20 |
| Outline | 1.5:1, die at most 46,486 um2 | 264.06 x 176.04 um, 46,485 um2, 1.50:1 | Run 20, 937d70e |
| Routed utilization | at most 54% | 53.4% | Run 20, 937d70e |
| Keep-out | no cells, no signal below M5 | none in the routed block | Run 20 |
| Static IR drop | within 2% per rail | 0.98% VDD, 0.70% VSS | Run 20, 937d70e |
| Slew, capacitance, fanout | sign-off limits | no pin over; worst slew 0.2417 ns against 0.25 ns at SS | Run 20 |
| DRC | no class beyond a stock block's | none; 72,289 markers in 18 stock classes not judged | Run 20 |
| Router markers, LVS | none | 0 router markers; LVS passes | Run 20 |
| Power | recorded | 137.7 mW at TT on the workload, 128.0 mW of it in the macros | Run 20 |
| Macro clock offset | at least -20 ps at FF | -9.1 ps at the least | Run 20 |
| Hold buffers | no padding | 3,067 (8,877 before the chains were ordered by clock leaf) | Run 20; Run 10 |
| RC correlation, M2 to M7 | 10% for 90% of nets over 20 um | 47.6 to 62.4% of nets: open | Run 20 |
| Stage setup margins | within 15 ps of sign-off | clock tree stage 17.3 ps at 2 endpoints: open; others pass | Run 20 |

## Release 1.0

Release 1.0 is commit e63fcf3: the RTL, testbench, flow and constraints of Run 20 and
the figures that run recorded. From a clean checkout of that commit, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` (Run 21) rebuilt the block byte for byte and
printed `SIGNOFF PASS tru: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`. The release holds the signed-off block with the open items listed
above; `runs/release_1_0.rst` records the run. The hand-off views are built by
`make views` and are not committed; `doc/integration.rst` describes them.

The stages of that run took the times below at eight threads.

| Stage | Time |
|---|---|
| technology set-up and synthesis | 18 s |
| floorplan | 10 s |
| placement | 31 s |
| clock trees | 2 min 0 s |
| routing | 3 min 24 s |
| finish (fill, GDS, extraction) | 1 min 1 s |
| sign-off command | 41 min 19 s |
| project's own checks | 2 min 40 s |
| `make views` with its read-back, on Run 20's database, which also rebuilt the clock tree stage once | 4 min |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them; `rtl/macros/` holds the project's simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench and `tb/run.sh` |
| `model/` | the Python reference model and the Murphi protocol models |
| `doc/` | specification, interface, protocol models, design review, stage margins, integration notes |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | technology set-up generator and the layout stages, common to every partition |
| `blocks/tru/` | the unit's own make variables, layout settings, macro and pin placement and floorplan targets |
| `scripts/` | the project's own checks, reports and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the table of runs and the record of each run that decided something |
| `tools/` | everything that names a particular tool: synthesis script, command lines, versions |

## Building and testing

The flow needs the sign-off command `signoff` (version 1.6d was used), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`, plus OpenROAD, OpenSTA,
KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME`. Build outputs go to
`build/`. Every tool runs on `THREADS` threads (4 unless given), and a run repeats
exactly for a given thread count.

The test command, which CI runs, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`,
the flow from synthesis through placement with its checks (constraints, cells,
supply grid, floorplan and scan targets), the equivalence of the placed netlist with
the RTL, the early sign-off run on the placed design, the scan shift through every
chain and the four-state reset run. A clean checkout of commit a6f19c1 passed it in
18 min 52 s.

Other targets: `make model` (Murphi models and the reference model's self-test),
`make bench` (every testbench run), `make workload-seeds` (the workload on 20 draws),
`make finish` (the layout to GDS), `make views` (the hand-off views and their
read-back), `make picture`, `make hold-buffers`, `make cases` (each own check on a
bad input), and `make signoff` (the flow to GDS, the whole sign-off run and the
project's own checks). None of these is part of CI.
