======================================
Texture Residency Unit Design Review
======================================

1 Findings
==========

The plan of the texture residency unit was reviewed before design work against ordinary
operation, behaviour at limits, errors and mode changes, and the budgets. Each finding below
gives its failing case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Every finding is tracked here. Section numbers refer to
Texture Residency Unit Specification. Testbench runs are named by their plusargs, as in Texture
Residency Unit Testbench, section 2, and flow runs by the title of their record. Findings R17
to R21 come from a second reading of the plan after the RTL was written. Each was first run as
a test on the RTL as it then stood, and the design was changed only where that test failed.
Findings R22 and R23 come from a reading of the specification, the interface and the RTL after
the changes of R17 to R21, which found no fault in completions, the reset sweep, the reset
assertion or the budgets. Findings R24 to R27 come from a reading of release 1.0, its flow and
its records. Findings R28 to R34 come from a reading of release 1.1 and of the plan's 1 GHz
grade. Findings R35, R41 and R42 come from a reading of release 1.2 without a flow run, and R36
to R40 from a reading of the plan of ECO 1 (specification section 13) against the interface,
the specification and the ring, configuration and counter RTL, which found no fault in the reset
cases, a fault at the clear's own edge, the crossing bounds at 1.0 ns, the load on ``res_ready``
or the area. Findings R43 and R44 come from a reading of release 1.3 without a flow run, and R45 to
R51 from a reading of the plan of revision B (specification sections 12 to 14) against the
flow's scan, clock tree and check scripts, the equivalence job and the design descriptions.
Findings R52 and R53 come from a reading of release 2.0: the counter snapshot's handshake against
a core reset of the least length that the interface allows, and the throughput goal against the
workload's definition. Finding R54 comes from the stage margin check of revision C's 800 MHz
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Quads on tile K keep arriving while K's fill lands. A lane that read its bank before the
       install's write-back reaches classify after the wakeup and waits on the entry. No second
       fill comes, the head stops, the 64 slots fill and the unit hangs.
     - serious
     - Filled is an entry state. A lane that matches a filled entry takes its translation at
       classify. An entry frees only when no lane waits on it and every pass issued before its
       install's write-back has passed classify (section 5.1).
     - The pipeline model and its variant ``pipeline_r1`` (Texture Residency Unit Protocol
       Models). ``+test=fill_race +seed=5``, with the round trip swept from 10 to 40 cycles, the
       case ``fill_race_offset``, a watchdog, and every quad returned once.
   * - R2
     - A fill install had one issue slot, so its write-back met the next pass's read of the
       bank on one edge. An invalidate of K and a fill of K2 to one set back to back overlapped,
       and the second restored K as valid.
     - serious
     - Every bank write is a read-modify-write over three consecutive issue slots, and no other
       access reaches that bank meanwhile (sections 2.3 and 4.3).
     - ``+test=invalidate +seed=3``, with an invalidate of K then a fill of K2 to one set, after
       which a lookup of K must miss, lookups right behind a fill in its bank, and the cases
       ``bank_write_port`` and ``invalidate_all_during_fill``. The bank wrapper's assertion that
       a macro never sees two accesses in a cycle, in every run. The pipeline model and its
       variants ``pipeline_r2`` and ``pipeline_r2_data``.
   * - R3
     - A fill of K wakes its waiters, then an invalidate of K clears the entry's translation
       before they replay. The replay waits for a fill already sent and the unit hangs.
       Invalidate-all strands every woken lane.
     - serious
     - An invalidate returns a matching filled entry to miss to send, so it asks again and keeps
       its waiters. Invalidate-all does so for every filled entry. Tile map writes also update
       held translations (section 5.2).
     - The message model and its variant ``messages_r3``. ``+test=invalidate +seed=3``, with an
       invalidate of K and an invalidate-all a few cycles after the fill of K while older quads
       hold the head, and the case ``invalidate_after_fill``, in which every lane completes
       with the second fill's translation.
   * - R4
     - A hit quad with two to four distinct keys in one bank took extra passes found only at
       arbitration, so its result came at 14 to 18 cycles. An MMU write taking the issue slot
       added a cycle to a quad already accepted.
     - serious
     - Conflicts split in the key stage. The oldest quad loads the result register straight
       from classify, so one pass takes 10 cycles and four take 13. Corner tiles fall in four
       banks. MMU writes take bubbles at the accept stage (sections 2.3, 2.4 and 3.2).
     - ``+test=latency``, with one- to four-pass quads, a tile-corner straddle, and quads
       accepted beside a region map write and a tile map write. Its figure
       ``hit_latency_cycles`` must be at most 13.
   * - R5
     - ``res_ready`` could feed only a flop, so the unit learned one edge late that a result was
       taken and sent at most one result every other cycle.
     - serious
     - ``res_ready`` drives the result register's load enable and the drain's advance directly,
       within its budget. ``req_ready`` has a skid register behind it (section 9.1).
     - The result sink's check that an offered result stays unchanged, in every run.
       ``+test=workload``, with ``res_ready`` always high. ``+test=random +seed=1``, with
       ``res_ready`` random and held low for 1,000 cycles. ``+test=latency``, in which 256 cached
       quads leave at one a cycle.
   * - R6
     - A ring reset alone reloaded the reset shapes into the core during traffic. A tap at
       u = 300 keyed tile 1 instead of tile 2, hit an unrelated cached tile and reported it
       resident. A quad could mix two shapes between its passes.
     - serious
     - The core works from its own copy of the configuration, which changes only on a commit
       taken with no quad in the unit. A ring reset alone leaves it and traffic unchanged and
       reloads the ring registers from it (sections 6 and 7.2).
     - ``+test=ring_reset +seed=8``, with a ring reset alone in mid-traffic, non-reset shapes
       and lanes waiting on misses, and results checked against the shapes in force.
       ``+test=ring +seed=6``, with a shape write and commit while quads of that format wait.
   * - R7
     - ``rst_n`` asserts between two edges and ``req_ready`` stays high until the next edge, so a
       quad completes its handshake at the edge that resets the request register. After release
       a quad could be keyed before the configuration was loaded.
     - serious
     - Handshake and credit outputs are gated by the synchronized reset after their flops and
       fall at once. ``req_ready`` stays low after release until the configuration has loaded
       (section 7.2).
     - ``+test=core_reset +seed=7``, with ``req_valid`` high across the asserting edge, the
       quad source flagging any transfer in reset, and a quad taken at the first ``req_ready``.
       Every run repeated in the four-state simulator.
   * - R8
     - A miss at the head of the 64-slot window stalls acceptance for the MMU round trip less
       about 44 cycles. At a 200-cycle round trip and one miss in 500 quads the rate is
       500 / 656 = 0.76. Replays sharing the read port with the drain left a group of woken
       quads at 0.5 a cycle.
     - serious
     - Waiting lanes whose fill is resident complete at the drain by merging the entry's
       translation, with no replay read or issue slot. The throughput budget is the least of the
       slot, read-port and window limits, and the workload, its miss rate and the MMU round
       trip are fixed before the RTL is measured (sections 5.3, 9.6 and 10).
     - ``+test=workload`` at the specified round trip, whose figure ``quads_per_cycle`` must be
       at least 0.8. ``+test=fill_race +seed=5``, with streams of quads on a new tile while its
       fill lands. ``+test=queue_full +seed=4``, with replays beside a busy drain.
   * - R9
     - The keep-out box (x 107.5 to 132.5, y 94.2 to 119.2 in a 240 x 160 um core) lay in the
       central channel where the crossbar hub was placed.
     - serious
     - The box is derived from the outline. Both bank rows stand at the edges, the north row
       split by a gap that holds the miss and fill logic, and the hub sits south of the box
       (section 8).
     - The floorplan check in CI, which computes the box from the die and reports any cell,
       rail or M1 to M4 wire inside it. Run 2: First Full Placement, with the box at x 123.58 to
       148.58 um and y 108.46 to 133.46 um, the check passed, and the global-route use around
       the box.
   * - R10
     - One bank costs about 600 cells and two macros. Going from eight to four banks removes
       about 5% of the cells but 8 of the 23 macros, so choosing the count by cells alone could
       give up the macro count and throughput for a small change.
     - serious
     - Eight banks is the plan, because it gives the required 23 macros. The count is lowered
       only if fewer banks bring the size nearer to 50,000 cells and 23 macros together, and the
       sustained figure is then restated (section 9.7).
     - Run 1: First Synthesis, Bank Count, which measured about 800 cells and two macros for a
       bank and kept eight banks. Run 2: First Full Placement, with the placed count at eight
       banks.
   * - R11
     - A macro clock offset of 60 ps at the slow corner shrinks to about 32 ps at the fast
       corner, which leaves about -2 ps of hold on write-data pins driven by a fast flop.
     - minor
     - The offset is specified at the fast corner, at least 45 ps after derates, and its setup
       loss at the slow corner is budgeted (section 9.3).
     - Run 4: First Clock Trees and Routing. The offset is missed: the macro clock pins lead
       their earliest drivers by -9.6 to +17.0 ps at FF and -16.4 to +32.2 ps at SS, because
       the early taps of the register tree lie up to 132 um from the far bank groups. Hold into
       the macros is met by repair instead, with 15 hold buffers on macro pins. Open.
   * - R12
     - A replayed lane keyed from its stored request would skip the region clamp, and a
       reissued lane would lose its reissue count, so a replay could return a finer level than
       the clamp allows or repeat its reissues.
     - minor
     - A waiting lane stores its current clamped or reissued LOD and a 3-bit reissue count, and
       the reissue limit is at most 7 (section 4.2).
     - ``+test=reissue +seed=2``, with misses on clamp-limited and reissued taps, compared with
       the reference model.
   * - R13
     - Fill credits pulsed after reset are lost if the MMU leaves reset later than the unit, so
       no fill can be sent and every miss hangs.
     - minor
     - On both credit ports the sender starts with the receiver's depth after reset, and
       credits are returned only for messages taken (section 5.4).
     - ``+test=core_reset +seed=7``, in which the MMU model leaves reset five and nine cycles
       after the unit before a miss. ``+test=queue_full +seed=4``, in which it leaves reset after
       the unit.
   * - R14
     - The limits gave ``req_ready`` and ``res_ready`` budgets that the requirements do not
       state.
     - minor
     - The specification's limits keep only the stated budgets. The ready signals get their
       interface's figure in the project's own constraints (section 9.1).
     - The early sign-off check in CI, which holds the constraints to both. It passed on the
       placed database of Run 2: First Full Placement.
   * - R15
     - The cell limit of 100,000 lets synthesis reach 150,000 cells, three times the estimate.
     - minor
     - None. The cell count of 50,000 is an estimate and synthesis settings alone move it by
       about half, so the limit is a ceiling at twice the estimate. The bank count holds the
       design to the estimate, and the README reports the placed count against 50,000.
     - Run 1: First Synthesis, Bank Count and Run 2: First Full Placement, and the README's
       table of targets.
   * - R16
     - The sign-off power check adds the 3 mW for each macro to the power of the kit's macro
       views (about 2.3 mW, or 4.4 mW for the two-port macro), so the drop is checked against
       more macro current than the requirement assumes.
     - minor
     - None. The check is conservative, and a pass under it meets the requirement. The power
       record states both figures (section 9.4).
     - The power check of every whole sign-off run. In Run 49 (Release 1.3) its instance table
       gives 2.28 mW for a bank macro (``u_bank[0].u_data_ram``) and 4.44 mW for a replay macro
       (``u_replay.u_slot_ram0``) from the kit's views; with 3 mW added to each of the 23, the
       macros draw 128.0 mW, and the IR drop check passed with 0.87% on VDD.
   * - R17
     - The queue is empty. Quad 0's tile is nonresident, and before its coarser key reaches
       classify, quads 1 to 4 allocate all 16 entries with four new keys each. The coarser key
       finds the queue full, and the younger lanes complete only at the drain, which quad 0
       blocks.
     - serious
     - None needed. A lane outside the head slot that waits on a filled entry that completes
       it is replayed while any lane waits without an entry, and leaves the entry's waiters
       (section 5.3). The text now also names lanes left nonresident with no reissue.
     - ``+test=queue_head +seed=9``, with the 16 fills held until the queue is full, once with
       resident fills and once with faulting tail keys. It passed on the RTL before this review
       and fails with a watchdog when the replay of completed younger lanes is removed.
   * - R18
     - The tag macros and the region map power up with random words and keep them through a
       core reset. A stale tag can hit, and a region the MMU has not written clamps LODs at
       random.
     - serious
     - The reset sweep already cleared every bank set. It now also writes zero to every word of
       the four region map copies, and fill-port messages wait in the fill buffer until it ends
       (sections 4.3, 4.4 and 7.2).
     - ``+test=stale +seed=10`` with random macro contents, and ``+test=core_reset +seed=7``. The
       region part failed on the RTL before the fix (a quad at LOD 0.3125 left at LOD 9.0), and the
       bank part fails when the sweep is removed.
   * - R19
     - A core reset between two SHAPE writes loads a half-written configuration into the core,
       because the core reloaded from the ring registers. Software's write after a commit was
       also dropped without notice.
     - moderate
     - A commit copies the ring registers into a committed set, which alone feeds the core, at
       a commit and after a core reset. Writes while a commit is pending change only the
       working registers (section 6). The sampled data was already held, since writes were
       locked during a copy.
     - ``+test=ring +seed=6``, ``+test=core_reset +seed=7`` and ``+test=ring_reset +seed=8``. The
       first two failed on the RTL before the fix.
   * - R20
     - ``rst_n`` falls 300 ps before a ``clk`` edge and the asynchronous reset gate drops
       ``req_ready`` at once, inside the request sender's setup window. ``ring_rst_n`` does the
       same to ``ring_out_valid``.
     - serious
     - Both reset synchronizers take assertion through their flops, so the gated outputs change
       only at a clock edge and are timed as ordinary paths (section 7.2).
     - The port monitor in every run, which fails an output change between edges of its clock,
       and the 300 ps cases of ``+test=core_reset +seed=7`` and ``+test=ring_reset +seed=8``.
       Both runs failed on the RTL before the fix. The four-state reset run judges the outputs
       from the second edge of their clock.
   * - R21
     - A finished result holds tile P in its replay slot while an older quad waits. The MMU
       invalidates P's key and takes the credit as completion, reuses P, and the result then
       leaves with another texture's tile.
     - serious
     - Translation changes are numbered, and a completion on the miss port reports each once
       the quads in the unit when it took effect have left (section 5.5).
     - The completion model and its variants ``completions_credit`` and ``completions_hold``
       (Texture Residency Unit Protocol Models). The MMU model's completion checks in every run,
       and the held-result and change-stream cases of ``+test=invalidate +seed=3``, which failed
       on the RTL before the fix.
   * - R22
     - Both resets are low, and ``ring_rst_n`` is released first while firmware configures
       with ``rst_n`` held. The read-back waits for an acknowledge that a core in reset never
       gives, so SHAPE[1] = 0x88, REISSUE_LIMIT = 5 and a COMMIT are dropped and STATUS reads
       0. At the release of ``rst_n`` the read-back copies the reset values (0x77, limit 3)
       into both ring sets, and a format-1 tap at u = 300 keys tile column 2 instead of 1. A
       COMMIT pending behind a long stall is also cancelled by a ring reset alone while STATUS
       reads 0.
     - serious
     - The core answers the read-back from reset with its reset values, so the read-back
       lands during the ring reset. STATUS bit 2 shows the read-back pending, and writes while
       it is set are refused and set STATUS bit 3, which a commit cancelled by a ring reset
       sets too. CONTROL bit 2 clears it (section 7.2, and Texture Residency Unit Interface,
       sections 6.2 and 6.5).
     - ``+test=ring_reset +seed=8``, with a COMMIT behind a 400-cycle miss cancelled by
       ``ring_rst_n``, a commit racing ``ring_rst_n``, and the bring-up order with format-1 taps
       at u = 300. On the RTL before the fix STATUS read 0x00 where 0x08 was due, SHAPE[1] and
       REISSUE_LIMIT read 0x77 and 0x03 after the writes made while ``rst_n`` was held, and
       every format-1 quad at u = 300 failed its result check. The reference model's self-test
       fails with the read-back as it was. The same run slows ``clk`` to 1 us across one ring
       reset, so that the read-back lasts several frames, and checks that SHAPE, REISSUE_LIMIT
       and COMMIT written then do not take effect and set STATUS bit 3. That case kills the
       mutant that removes the write lock.
   * - R23
     - Frames F = {0x05, 0x83, 0x02} and G = {0x80, 0x12, 0x34} arrive back to back, and
       ``ring_rst_n`` is released so that the first edge out of reset takes F's 0x02. The node
       parses it as a header with hops 2, and the node two hops on takes G's bytes as a write
       of 0x12 to its register 0. Every later frame stays shifted until a gap, writing
       registers of other blocks on the ring.
     - serious
     - After a ring reset the node parses and forwards nothing until ``ring_in_valid`` is low
       at an edge, the last edge of the reset included (section 6, and Texture Residency Unit
       Interface, section 6.1).
     - ``+test=ring_reset +seed=8``, with F and G released at F's command byte, at F's data
       byte, at G's header, and with a data byte of 0x00 that would address the node itself. On
       the RTL before the fix the release at F's data byte sent 01 80 12 33 out of the node,
       and the data byte of 0x00 wrote 0x85 into the node's own SHAPE[0]. The reference model's
       self-test passes the stream through three nodes and fails with the node as it was.
   * - R24
     - The stage margins bound sign-off but do not predict it. Synthesis and placement pass only
       by margins of 345 and 370 ps, far above the spread of their stage, because synthesis
       times wide data nets as one wire and clock gates with ideal clocks, and because the
       repairs after placement size every cell again and give placement's slack away for area.
       A tighter partition would over-repair at placement by the same amount.
     - moderate
     - Synthesis builds the trees of signals with eight or more data loads and times the
       planned clock leads. Setup repair after placement changes only the cells of failing
       paths. The margins (405, 175, 90 and 10 ps) are set from two rounds of three placement
       seeds, with each stage's mean, spread and worst error, and the causes left are named
       (Texture Residency Unit Stage Margins, sections 1 and 4).
     - Run 22: Stage Margins 4, Modelled Causes over Three Seeds, twelve layouts, and the stage
       check of Run 24: Fifth Whole Sign-Off. On the Run 20 layout the flow as it was gave
       placement an error of +99.1 ps on the mean and +320.9 ps at the worst. Seed 2 of the last
       round of Run 22 still misses at the clock tree stage on two replay macro write enables
       (70.3 ps beyond the margin), which stays open.
   * - R25
     - The RC correlation check compares the estimate with the layout tool's extraction, while
       the block is signed off on OpenROAD's, which reads about 12% less capacitance. The
       deliverable is thus judged against an extraction the block is not signed off with. The
       technology set-up also assumes 15% of M7 under the M8 straps where the grid builds 27%.
     - moderate
     - The finish stage extracts with OpenROAD and the kit's rules, as sign-off does. The check
       judges the estimate against sign-off's SS parasitics of the final layout and fails when
       they are missing or older than the final DEF. The cover of M7 comes from the grid
       settings (Texture Residency Unit Stage Margins, section 6).
     - Run 23: RC Correlation, Attempt 4: Sign-Off's Extraction, where the layout tool's
       extraction read 8.9% more capacitance in sum and 14.7% more on the median net of the Run
       20 layout, OpenROAD's equalled sign-off's, and the check's bad case fails a stale
       reference. The correlation still misses the 90% target (51.1 to 66.3% in Run 23) and
       stays open.
   * - R26
     - Three mutants of sign-off's draw survive (5, 100 and 108), each on reading and one trace.
       Mutants 5 and 100 act only while ``rst_n`` is asserted, and 108 frees a miss queue entry
       without its settle cycle.
     - minor
     - None in the design, which is never changed to remove a mutant. The testbench gets
       ``rst_n`` pulses of one and two edges at three phases against traffic, a FILL and a
       pending commit, and a lookup that joins an entry in its refill's write-back slot
       (Texture Residency Unit Testbench, section 5.1).
     - ``+test=core_reset`` and ``+test=fill_race`` with the new cases, sign-off's mutants check
       (29 of 30 caught, 19 of 20 in control logic, at commit e9eeb05) and ``make
       mutant-proofs``. Mutant 108 is caught by the refill write-back join case, which places
       the joined key in each of the 16 entries. A unit proof shows mutant 100 equal to the design
       at the key stage's ports. Mutant 5 survives: its proof shows the change at the classify
       stage's ports in the first cycle after reset, and no proof over a unit that also holds the
       replay buffer was run.
   * - R27
     - The hand-off timing models were read back but not compared with the block's flat timing,
       so a model that misstates a port would reach the chip unseen.
     - moderate
     - ``make compare-models`` compares every port arc of the SS, TT and FF models with flat
       timing of the routed block under the delivered constraints, within 5 ps, and
       ``read-views`` runs it (Texture Residency Unit Integration Notes, section 2.4).
     - The comparison on the views of each final layout. On the views of Run 20 the setup arc
       of ``miss_credit`` was 11.7 ps optimistic, because the model writer drops the full
       adder's arc from CON to SN, and its bad case fails a shifted, a missing and an absent
       model. On the views of Run 24: Fifth Whole Sign-Off every arc of the three corners lies
       within 4.6 ps, the adder being off that port's worst path there. The writer's fault
       stays listed.
   * - R28
     - The open timer read the hand-off netlist and SPEF of release 1.1 1.2 ps above the layout
       tool's finish report (179.0 against 177.8 ps), beyond the read-back's tolerance of 1 ps,
       and the path inside the block on which the two differ was not known.
     - minor
     - Cause traced and fixed in the flow. The layout tool timed inputs of one gate that carry one
       signal as switching together, which added 4.03 ps to one OA332 stage of the worst path
       and 4.51 ps to the path. Every layout tool session, the stages and the timing scripts
       alike, now times such inputs one by one, as sign-off does. Of the 0.84 ps hold gap,
       0.69 ps came from the port reference register, which the finish session picked over all
       corners, and every layout session now reads each mode's constraints with only its slow
       corner in view, so the port delays refer to the register that sign-off takes at SS. The
       other 0.15 ps lies in the two timers' delay calculation.
     - Run 26: Views Read-Back Trace. With switching together turned off, the two timers agreed
       within 0.27 ps on the 1,000 worst endpoints, against 126 endpoints more than 1 ps apart,
       by up to 20.2 ps, with it on. The views read-back on the final run of each grade, Run 32:
       First Sign-Off of the 1 GHz Grade (read-back in both timers within 0.2 ps, every model arc
       within 4.61 ps) and Run 33: Sixth Whole Sign-Off (within 0.2 ps, every arc within 3.40 ps).
       The views read-back item is closed.
   * - R29
     - The routing stage added 1,651 of the block's 3,496 hold buffers in release 1.1, on the
       global route's estimate of the clock wires. On seed 2 of Run 22 they lengthened two replay
       write enables by 7 and 11 buffers and 160 ps at SS, so that the clock tree stage missed its
       margin by 70.3 ps. At 1.0 ns the same paths have 250 ps less.
     - serious
     - The clock tree stage routes and extracts the clock nets alone and repairs setup and then
       hold on them, before any signal net is routed, with the cells on clock nets held in place.
       Hold repair may use the kit's HB delay cells, keeps margins of 14 ps after the tree and
       12 ps after global routing, and mends only the endpoints under them. An ECO round mends
       what the finish stage's extraction misses (Texture Residency Unit Stage Margins,
       section 7).
     - Runs 27 to 29, with the hold buffers by stage. The routing stage added 1,762 of 8,768 in
       Run 27: 1 GHz Trial, 1,839 of 6,951 in Run 28: 1 GHz Attempt 2, and in Run 29: 1 GHz
       Attempt 3 72 of 2,744 at 1 GHz and 63 of 2,724 at 800 MHz. The stage margins on three
       seeds of each grade, Run 31: Stage Margins 5: all stages pass on the three seeds of the
       1 GHz grade and on two of the 800 MHz grade; seed 3 of the 800 MHz grade misses at the
       routing stage at one output port by 4.0 ps beyond the 15 ps limit (listed).
   * - R30
     - The outline is fixed at 54% utilization, and release 1.1 routed at 53.4%, about 270 um2 or
       2.5% of the cell area below it. Synthesis at 1.0 ns with the upsizing and hold padding of
       faster paths fills that before timing closes.
     - serious
     - Setup repair swaps threshold voltages first, which keeps the footprint, and only then
       sizes and buffers. Hold is repaired on extracted clock wires with delay cells, which give
       more delay per area, and pads no endpoint that meets its margin (Texture Residency Unit
       Specification, section 12.4).
     - The cell area of every trial against 54%. Run 27: 1 GHz Trial reached 54.6% and Run 28:
       1 GHz Attempt 2 54.2%, both over. Run 29: 1 GHz Attempt 3 reached 53.4% at 1 GHz and
       53.3% at 800 MHz. The final run of the grade, Run 32: First Sign-Off of the 1 GHz Grade,
       routes at 53.4%.
   * - R31
     - ``res_ready`` drives the drain's advance, the replay read address and the drain's clock
       gate. At 1.0 ns about 1,000 - 560 - 35 - 80 - 55 = 270 ps are left for that path, against
       520 ps at 800 MHz, where its worst endpoint had +181.5 ps, so it would miss by about
       70 ps.
     - serious
     - None. The miss was not confirmed, so the two-entry output buffer at the east pins that
       would take ``res_ready`` was not added, and the RTL is the same for both grades
       (Texture Residency Unit Specification, section 12.7).
     - Run 27: 1 GHz Trial, worst paths by class. The placement at 1.0 ns gave the ``res_*``
       inputs +82.3 ps and the macro inputs from ``res_ready`` +84.1 ps, and the first full
       layout gave ``res_ready`` to the completion unit +25.3 ps at the finish stage. The locked
       testbench, unchanged, in Run 32: First Sign-Off of the 1 GHz Grade (passed) and
       Run 33: Sixth Whole Sign-Off (passed).
   * - R32
     - The bench clock defaults to 1.25 ns, and the power check runs the workload at the
       constraints' period within 1%, so the grade's power and IR checks fail unless its bench
       runs at 1.0 ns. What the MMU round trip in cycles means at 1 GHz was not stated.
     - serious
     - The grade's design description sets the period and target period of ``clk`` to 1.0 ns,
       and sign-off runs the bench at the first clock's period. The miss and fill ports are
       synchronous to ``clk``, so the MMU side runs on the grade's clock and the workload keeps
       its round trip of 100 cycles (Texture Residency Unit Specification, sections 12.1 and
       12.5).
     - Sign-off's bench and power checks on the grade, Run 32: First Sign-Off of the 1 GHz
       Grade: both passed, the workload at 1.0 ns with 154.4 mW at TT.
   * - R33
     - The stage margins in the common settings are also repair targets, so setting them for
       the grade, or moving hold repair, changes the released 800 MHz build, and the next
       partitions would inherit settings made for 1 GHz.
     - serious
     - The grade's settings stand in a file of their own in the block's folder, read when make
       is given ``GRADE=1000``, and the grade is signed off as the variant ``tru-1000``. Its
       stage margins keep the 800 MHz values. The hold change is in the common flow and is signed
       off at both grades (Texture Residency Unit Stage Margins, sections 7 and 8).
     - Run 31: Stage Margins 5, three seeds of each grade: five of six layouts pass every stage
       with the 800 MHz margins; seed 3 at 800 MHz misses at the routing stage at one output
       port. Run 32: First Sign-Off of
       the 1 GHz Grade (SIGNOFF PASS, stage margins pass) and Run 33: Sixth Whole Sign-Off
       (SIGNOFF PASS, stage margins pass). Runs 34 and
       35: Release 1.2, both grades at the release commit: SIGNOFF PASS with 29 checks each.
   * - R34
     - The plan counted the macros' early clock as a loss on the bank read, but it adds to paths
       out of the macros and takes from paths into them. The locked 1.25 ns is a longest period,
       so nothing held the grade to 1.0 ns. The scan ports' ``func`` budgets of 625 ps and the
       reset and crossing bounds were set from 1.25 ns, and the synchronizers lose 250 ps of
       settling time.
     - minor
     - The text states the early clock's effect both ways. The constraints take every figure
       derived from the period from the variable ``CLK_PERIOD``, and the grade's design
       description sets a target period of 1.0 ns. The synchronizer MTBF is restated at 1 GHz
       (Texture Residency Unit Specification, sections 12.2, 12.3 and 12.6).
     - Sign-off's constraint checks on the grade and the period in its report, Run 32: First
       Sign-Off of the 1 GHz Grade: the sdc, constrained and exceptions checks passed with a
       period of 1 ns. Run 30: Synchronizer MTBF at 800 MHz and 1 GHz, 7.5e16 years at SS at 1 GHz against 1.7e25
       at 800 MHz.
   * - R35
     - A pending row called the lock check's missing limits item on the 1 GHz variant a fault of
       the command. The check looks for a locked limits file under the configuration's own name,
       and none was locked for ``tru-1000``, so its 1.0 ns was held only by the design
       description.
     - minor
     - A locked limits file stands for every configuration name (``tru``, ``tru-1000``,
       ``tru-eco1``, ``tru-1000-eco1``), and each configuration includes its own. The pending row
       and the project's own include check are gone.
     - Sign-off's lock check on every configuration: it lists the limits item and passes on
       ``tru-1000`` (Run 41) and on both ECO 1 configurations (Runs 36 and 37).
   * - R36
     - ECO 1 as first planned cleared STATUS bit 4 with CONTROL bit 2. After a ring reset had
       cancelled a commit (bit 3 set) and a tail fault had arrived (STATUS 0x18), firmware's
       CLEAR for bit 3 also erased bit 4, and the driver never saw the fault.
     - serious
     - CONTROL bit 3 clears STATUS bit 4 alone, and bit 2 keeps its meaning (Texture Residency
       Unit Interface, section 9.1).
     - ``+test=fault_clears +seed=12``: bit 3 set by a refused write and bit 4 by a tail fault,
       CLEAR alone reads 0x10, CLEAR_FAULT alone 0x08, 0x0C clears both. Passes on the patched
       copy, also within sign-off's bench run ``+test=latency +tail_fault``.
   * - R37
     - The planned flops could not build a handshake. A request held as a level kept the flag
       clear for about 24 ``clk`` edges (29 at 1 GHz), so a fault result 10 edges after the clear
       was lost, and a second CLEAR during the handshake was dropped with no bound on bit 4.
     - serious
     - A level request and acknowledge clear the flag at exactly one ``clk`` edge per clear taken,
       a fault at or after that edge sets it again, and a CLEAR during a handshake is held as one
       pending clear. The bounds are W + 3 for a lone clear and W2 + 6 for back-to-back clears
       (Texture Residency Unit Interface, section 9.2; specification section 13.1).
     - ``+test=fault_clear_pair +seed=13`` (0 at W2 + 6, and 1 at W2 + 5 when W2 = W + 3, which
       shows the bound is tight) and ``+test=fault_after_clear +seed=14`` (faults 3 to 29 edges
       after W, each read as 1). Both pass on the patched copy.
   * - R38
     - Keeping the clock tree in the frozen table fails on the new flops' clock pins, and leaving
       it out checks no clock cell.
     - minor
     - The frozen table keeps the clock tree and names the ten new flops, whose clock pins are
       the only new sinks, with the reason.
     - Sign-off's frozen check of each ECO configuration.
   * - R39
     - The new scan flops load the scan enable, whose worst sign-off slew at 800 MHz was 0.6 ps
       inside its limit. The layout tool does not time the constant net, so its repair does
       nothing, and the flow's leaf-drive rule would move start cells.
     - minor
     - The new scan flops of each clock take the scan enable from a new buffer under an inner
       buffer of the tree, and no leaf group gains a pin (specification section 13.3).
     - Sign-off's electrical check on each ECO layout (worst slew no higher than the start's),
       and its frozen check (no start cell moved). Runs 36 and 37: no start cell moved, but the
       worst scan enable slew rose 0.12 ps (800 MHz) and 0.32 ps (1 GHz), from coupling to new
       and rerouted wires beside unchanged nets of the tree. Run 39: ECO 1 Scan Enable Slew,
       Second Attempt (three times the spacing on rerouted nets): +0.03 and +0.30 ps, but 1,459
       nets rerouted at 800 MHz against the goal of 450, so it was withdrawn. Run 42: ECO 1 Scan
       Enable Slew, Third Attempt: the rise came from new and rerouted wires beside the worst
       sink's leaf net; with the ECO's wires kept off the seven nets that lead to the worst sinks
       (specification section 13.4), the worst slew was 1.48 ps (800 MHz) and 0.03 ps (1 GHz)
       below the start's on trial layouts, with 375 and 584 nets rerouted. The record runs of
       the ECO with the change, Runs 44 and 45, rebuilt those layouts byte for byte and gave
       the same slews (0.247884 and 0.221755 ns, against the start's 0.249365 and 0.221785 ns).
       Met.
   * - R40
     - The ECO layouts keep the start layouts' RC estimate, so the RC correlation misses on them
       too, and a plan that says every target is met cannot pass.
     - minor
     - The RC correlation stays open, with a pending row for each ECO configuration and its
       figures.
     - The whole sign-off runs of the ECO configurations.
   * - R41
     - The flow's design repair does not see nets held constant by case analysis, so the scan
       enable tree is sized by the leaf-drive rule alone, with its worst slew at 800 MHz 0.6 ps
       inside the limit. A partition with a larger scan enable tree would inherit an unrepaired
       slew.
     - minor
     - Revision B: the finish stage times the tree on its extracted parasitics with the case
       analysis lifted and repairs it in its repair round where it misses 220 ps (R47).
     - Closed. Run 52: 136.6 ps at 800 MHz and 203.6 ps at 1 GHz by the finish stage, and the
       round shown at a lowered target. Sign-off's electrical checks of Runs 54 and 55 found no
       pin over its limit and a worst slew of any pin of 0.2120 ns at 800 MHz and 0.2327 ns at 1 GHz; the project's check on sign-off's own SS extraction read the scan enable at 136.6 and 203.6 ps.
   * - R42
     - The 1 GHz synchronizer MTBF reused the 800 MHz layout's synchronizer delays and left out
       the 35 ps of clock uncertainty, which would divide it by about 16.
     - minor
     - The MTBF is restated for each grade from its own ECO layout, with the uncertainty and
       with ECO 1's synchronizers (specification section 13.5).
     - The MTBF script on each ECO layout.
   * - R43
     - The ECO stage's keep-clear obstructions lie off the routing grid on some layers, so three
       of the eight listed scan enable nets are flagged in every pass and their neighbours are
       rerouted with nothing on their track. The reroute counts sit near the goals (375 of 450,
       584 of 600).
     - minor
     - Open for the stage of the next ECO: place the obstructions on each layer's track grid,
       found by query.
     - The next ECO's report of flagged nets. Not run: revision B has no ECO.
   * - R44
     - The ECO configurations' frozen exceptions name the removed start cells by generated
       instance names typed into the configuration, which hold only for a byte-identical
       rebuild.
     - minor
     - Open for the next ECO: its exception list is written by a script from the ECO's summary
       report and committed with its generator.
     - The next ECO's frozen check. Not run: ECO 1's configurations left the main line.
   * - R45
     - Spare flops with tied clock pins stop the scan stitching, fail the placed design's
       unclocked-register check and both scan items of the floorplan check, and are refused by
       the flow's equivalence run as unread registers.
     - serious
     - A spare flop's clock pin is on its domain's clock net before the tree, which puts it on a
       leaf net. Spare scan flops join the chains of their domain with the data input tied, and
       the spare plain flop stays off them by its name. The equivalence checker's own handling
       of unread registers refused this design (it needs every register to have a reset), so the
       equivalence job leaves the spares out of its netlist copy and ties the spare scan flops'
       scan outputs low.
     - Run 51: the floorplan check, the placed design's checks in both modes and the equivalence
       run pass with the spares in. Runs 54 and 55: the scan shift through all eight chains of
       the final netlist passes at both grades, and the early sign-off run on the placed layout
       passes.
   * - R46
     - The clock tree stage's sweep of unloaded buffers destroys every buffer whose output
       reaches nothing, so every island would lose its buffers.
     - serious
     - Every sweep of the flow (the unloaded-buffer sweep, the chain's tie sweep and the
       functional ECO's dead-cell sweep) skips marked instances and ``spare_*`` names. The
       finish stage counts the spares by cell and island and fails on a shortfall.
     - Run 51: 60 islands complete at both grades. ``tests/cases/spare_count_bad.py``: the
       count fails on a layout with one spare removed.
   * - R47
     - Both modes hold the scan enable constant, so timing it in either mode shows nothing, and
       a repair on estimated parasitics lands short. The 225 ps target cannot be shown by the
       plan's method.
     - serious
     - The finish stage times the tree on its extracted parasitics with the case analysis
       lifted, and a miss of 220 ps starts its repair round, which repairs the tree alone for
       slew and capacitance and finishes again.
     - Run 52: 136.6 ps at 800 MHz and 203.6 ps at 1 GHz, so the round did not start; with the
       target lowered to 120 ps it repaired the tree to 119.7 ps. Runs 54 and 55: sign-off's
       worst slew of any pin is 0.2120 ns at 800 MHz and 0.2327 ns at 1 GHz; the project's check on sign-off's own SS extraction read the scan enable at 136.6 and 203.6 ps, so the scan enable is within 225 ps at both grades.
   * - R48
     - ECO 1's six directed runs are chosen only by ECO 1's own design descriptions, so once the
       ECO configurations leave, the base bench, gate-level simulation, coverage and mutants
       never exercise them.
     - serious
     - Both grades' design descriptions run ``+test=latency +tail_fault``, and the bench uses
       the patched model.
     - Runs 54 and 55: sign-off's bench check lists ``test=latency,tail_fault`` at both
       grades, and its log holds the six fault runs; mutants caught 29 of 30 and coverage
       reached every line and branch at 800 MHz.
   * - R49
     - The islands held no plain flop for a synchronizer stage and no hold cell, the pool was
       sized from the 800 MHz ECO, and a spare clock gate would change the clock tree.
     - minor
     - One plain flop and one hold delay cell in each island, the pool sized from the 1 GHz
       ECO, and no spare clock gates (specification section 14).
     - Run 51: the spare count against the mix, 780 gates, 180 flops and 60 plain flops against
       the least pool of 315, 30 and 18.
   * - R50
     - Locking the patched RTL without the ECO limits leaves release 1.3 buildable but not
       signable against the new lock, and the RC pending rows of release 1.2 would carry old
       figures into release 2.0.
     - minor
     - The README says both. The RC rows are restated from revision B's layouts, and the ECO
       rows left with their configurations.
     - Sign-off's lock check of both grades (3 of 3 items at commit 7b2729b and in Runs 54 and
       55); the pending list holds only the RC rows of both grades, restated from Runs 54 and 55.
   * - R51
     - The functional ECO stage inserts cells and removes fill, which a frozen check of the base
       layers fails, and marked spare gates cannot be rewired.
     - minor
     - Open for the next ECO: a metal-only ECO stage of its own, which lifts the spares' marks
       before it rewires them.
     - That ECO's frozen check of the base layers. Not run: there is no metal-only ECO yet.
   * - R52
     - A SNAPSHOT followed within a few ns by a core reset of three ``clk`` edges. The reset
       cleared the core's answer toggle, which the re-armed synchronizer toggled back within a
       ``ring_clk`` period, so the ring saw no change: STATUS bit 1 stayed set until a ring reset
       and later SNAPSHOTs were ignored.
     - serious
     - A level request and acknowledge whose core side runs through ``rst_n``, so a core reset
       neither cancels nor repeats an answer, and the held counts stay still while the
       acknowledge is high (Texture Residency Unit Interface, section 6.4; specification
       section 6). Both grades laid out again as revision C.
     - ``+test=snapshot_reset +seed=17``: 19 of 59 tries fail on release 2.0's RTL, none on the
       repaired RTL (Run 60). Records of revision C (Runs 62 and 63).
   * - R53
     - Sign-off's throughput goal read one fixed sequence of footprint tiles (0.8766), one of the
       better draws of a workload that the specification defines as a random draw.
     - minor
     - The figure is the mean over draws 1 to 20 of the testbench's generator (specification
       section 10), which the workload run plays in turn and reports with the least draw.
     - Run 61: mean 0.8370, least 0.6667 (draw 8), every draw equal to Run 16's; sign-off's goal
       judged on the mean in Runs 62 and 63.
   * - R54
     - Revision C's 800 MHz layout read one endpoint at placement, the clock tree stage and
       routing more than 15 ps above sign-off beyond its margin (32.5, 55.2 and 16.7 ps). At a
       placement target density of 0.60 the cells crowded beside the replay macros, global
       routing overflowed there, and a net of ten loads routed 58 um for a 17 um span, which no
       stage before routing can see.
     - minor
     - The placement target density is 0.50 in the common settings (Texture Residency Unit
       Stage Margins, section 4). Both grades laid out again as revision D. The margins are
       unchanged.
     - Run 65: three placement seeds of each grade, five of six holding every stage; the stage
       margin check of the record runs of revision D (Runs 68 and 69).
