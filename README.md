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

The picture is the floorplan of the routed block of Run 24 (commit 7a79e06) on the
frozen 264.06 x 176.04 um outline: bank units along the north and south edges, the
region block at the west, the replay macros at the east, the miss and fill logic in
the north gap, and the monitor keep-out north of the hub, crossed only on M5 and
above. `make picture` draws it from the final DEF with the macro and pin groups of
`blocks/tru/picture.toml`, and leaves out the signal routing and the supply grid.

## Status

The block is **signed off**. The fifth whole sign-off run (Run 24, `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 7a79e06) ended with
SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. The lock check found no locked limits beside that
checkout, which stood outside the project's work folder, so it compared nothing.
The release run (Run 25, section "Release 1.1") passed it, with 29 checks passing.
`runs/signoff.csv` holds the figures of Run 24.

The stage margins, one of the two flow deliverables, now hold on the final run: no
stage reads more than 15 ps above sign-off, net of its margin, at any of the 1,000
worst endpoints (Texture Residency Unit Stage Margins, section 1). One deliverable
and one read-back figure of the hand-off views remain open. They are the project's
own checks, not sign-off checks, and stand in `signoff/pending` with their figures:

- RC correlation: 51.1 to 66.3% of nets over 20 um on M2 to M7 come within 10% of
  sign-off's extraction, against 90%, after a fourth attempt (Run 23). The spread of
  single nets' capacitance per length sets the limit, and per-layer values fitted to
  the block would reach at most 43%.
- Hand-off views read-back: the open timer reads the worst `func` setup slack at SS
  of the delivered netlist and SPEF 1.2 ps above the layout tool's finish report
  (179.0 against 177.8 ps), against the read-back's 1 ps tolerance, so `make views`
  fails on it. Every other read-back passes, and all 2,296 arcs of each corner's
  timing model agree with flat timing within 4.6 ps (`make compare-models`).

Also noted:

- The margins were set over two rounds of three placement seeds (Run 22). On seed 2
  of the last round the clock tree stage still read two replay macro write enables
  70.3 ps beyond its margin, because the routing stage's hold repair lengthened their
  paths. Seeds 1 (the final layout) and 3 pass every stage.
- Setup slack at SS is +178.2 ps against +217.9 ps in release 1.0, because placement
  now repairs toward its 175 ps margin rather than 370 ps, and the later stages no
  longer resize cells on paths that meet.
- Mutants (Texture Residency Unit Testbench, section 5.1): sign-off's mutants check at commit e9eeb05
  caught 29 of 30 over all modules and 19 of 20 in control logic. Mutant 108 (a miss
  queue entry freed without its settle cycle) is now caught by a refill write-back
  join case of `fill_race`. Mutant 100 survives, and a unit proof (`make
  mutant-proofs`) shows it equal to the design at the key stage's ports. Mutant 5
  survives too: its unit proof shows the change at the classify stage's ports in the
  first cycle after reset, and no proof over a unit that also holds the replay
  buffer was run, so the make target exits with that miss.
- The layout tool's model writer drops a full adder's arc from CON to SN. On the
  views of Run 20 that made the `miss_credit` setup arc 11.7 ps optimistic; on Run 24
  the adder is off that port's worst path, and the arc is within 1.9 ps.
- The SRAM macros' timing and power come from typical views only, and the DRC deck
  judges 98 of the die's 486 windows in each run.

## Targets and results

Every figure comes from Run 24 at commit 7a79e06, unless the row names another run.
`runs/README.rst` lists the runs and their records.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz | setup +178.2 ps at SS, +306.7 at TT, +367.9 at FF, both modes | Run 24, 7a79e06 |
| Hold | met at every corner | +9.7 ps at FF, +15.8 at TT, +22.0 at SS | Run 24, 7a79e06 |
| Hit latency | at most 13 cycles | 13 cycles | sign-off bench, Run 24 |
| Sustained throughput, resident-heavy workload | at least 0.8 quads a cycle | 0.8766 on the sign-off run; 0.8370 on the mean of 20 draws (least 0.6667) | Run 24; Run 16, 75d8952 |
| Cells | about 50,000 (limit 100,000) | 59,330 logic cells (sign-off count), 69,189 placed, 60,089 synthesized | Run 24, 7a79e06 |
| SRAM macros | 23 | 23 | Run 24 |
| Outline | 1.5:1, die at most 46,486 um2 | 264.06 x 176.04 um, 46,485 um2, 1.50:1 | Run 24, 7a79e06 |
| Routed utilization | at most 54% | 53.4% | Run 24, 7a79e06 |
| Keep-out | no cells, no signal below M5 | none in the routed block | Run 24 |
| Static IR drop | within 2% per rail | 0.94% VDD, 0.70% VSS | Run 24, 7a79e06 |
| Slew, capacitance, fanout | sign-off limits | no pin over; worst slew 0.2324 ns against 0.25 ns at SS | Run 24 |
| DRC | no class beyond a stock block's | none; 69,531 markers in 17 stock classes not judged | Run 24 |
| Router markers, LVS | none | 0 router markers; LVS passes | Run 24 |
| Power | recorded | 138.1 mW at TT on the workload, 128.0 mW of it in the macros | Run 24 |
| Macro clock offset | at least -20 ps at FF | +2.7 ps at the least | Run 24 |
| Hold buffers | no padding | 3,496, 1,651 of them added by the routing stage | Run 24 |
| RC correlation, M2 to M7 | 10% for 90% of nets over 20 um | 51.1 to 66.3% of nets: open | Run 24 |
| Stage setup margins | within 15 ps of sign-off | every stage holds; worst +5.0 ps (routing) net of margin | Run 24 |
| Hand-off models against flat timing | within 5 ps (integration notes) | all 2,296 arcs of each corner within 4.6 ps | Run 24 views |

## Release 1.1

Release 1.1 is commit f2c1290: the RTL of release 1.0, a testbench with the short
reset pulse and refill join cases, the flow of Run 24 and the figures of that run.
From a clean checkout of that commit, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
(Run 25) rebuilt the block byte for byte and printed `SIGNOFF PASS tru: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, with the lock and record checks
passing and mutants 5 and 100 the only survivors; `runs/release_1_1.rst` records the
run. Later commits change only documents and the wording of the pending list.
What changed from release 1.0:

- Synthesis builds the buffer trees of wide data nets and times the planned clock
  leads, the repairs after placement keep the paths that met, placement takes a seed,
  and the stage margins are 405, 175, 90 and 10 ps, set over six layouts.
- The finish stage extracts with OpenROAD, as sign-off does, and the RC correlation is
  judged against sign-off's own parasitics; the M7 cover comes from the grid settings.
- `make compare-models` holds the hand-off models to flat timing within 5 ps.
- The floorplan picture, the mutant cases and unit proofs, review rows R24 to R27.

Release 1.0 (commit e63fcf3, Run 21) stays buildable from its own checkout.

The stages of Run 25 took the times below at eight threads.

| Stage | Time |
|---|---|
| technology set-up and synthesis | 18 s |
| floorplan | 9 s |
| placement | 17 s |
| clock trees | 1 min 37 s |
| routing | 1 min 48 s |
| finish (fill, GDS, extraction) | 1 min 43 s |
| sign-off command | 40 min 4 s |
| project's own checks | 3 min 1 s |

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
chain and the four-state reset run. A clean checkout of commit f2c1290 passed it in
18 min 9 s.

Other targets: `make model` (Murphi models and the reference model's self-test),
`make bench` (every testbench run), `make workload-seeds` (the workload on 20 draws),
`make finish` (the layout to GDS; `PLACE_SEED=n` draws another placement), `make
views` (the hand-off views, their read-back and `make compare-models`, the models
against flat timing), `make picture`, `make hold-buffers`, `make mutant-proofs` (unit
proofs of the surviving mutants), `make cases` (each own check on a bad input), and
`make signoff` (the flow to GDS, the whole sign-off run and the project's own
checks). None of these is part of CI.
