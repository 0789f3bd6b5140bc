=========================================
Texture Residency Unit Specification
=========================================

1 Design
========

The texture residency unit (TRU) decides, for each tap of a texture quad, which physical
64 KB tile holds its texels and whether that tile is resident. One unit serves one texture
processor. It accepts one quad of four taps a cycle from the texture processor and returns the
results in acceptance order to the texel cache.

Each tap's level of detail (LOD) is first clamped to the minimum resident LOD of its region.
The tap is then turned into a virtual tile key, and a banked page-table cache of eight banks
translates the four keys of a quad through a 4-to-8 crossbar. A tap whose tile is not resident
is reissued one mip level coarser until a resident level, the reissue limit or the packed mip
tail is reached. Keys that miss in the cache wait in a 16-entry miss queue while the MMU walks
its tables. A replay buffer of 64 slots holds the quads in flight, so results leave in order.

The unit is hardened flat as one level, ``tru``, on ASAP7 at 800 MHz. It was planned at about
50,000 cells and holds 23 SRAM macros. Its measured size is given in section 9.7. The floorplan in
section 8 was built on a provisional outline. RTL freeze is declared, and the frozen outline
of section 8.1 takes over for the next full pass.

Revision B, released as release 2.0, is a new base layout of both speed grades (section 12).
Its RTL holds the tail fault status that ECO 1 added to release 1.2's layouts (section 13), its
layouts carry spare cells for later changes in metal only (section 14), and its flow repairs
the scan enable tree on extracted parasitics (section 7.4).

Everything seen at the ports and the ring registers is specified in Texture Residency Unit
Interface. This document gives the internal design, the floorplan and the budgets.

2 Function and Pipeline
=======================

2.1 Lookup of one tap
---------------------

A tap is resolved in the following steps. The reference model of the unit computes the same
steps and gives the expected result for every test.

1. The region index is ``{handle[2:0] ^ layer[2:0], v[13:10], u[13:10]}``, 11 bits. Its upper
   8 bits address a word of the minimum-LOD map and its lower 3 bits select one 4-bit entry of
   that word.
2. The clamped LOD is ``max(lod, {min_lod, 4'h0})``, compared as unsigned 4.4 values.
3. The tile key is formed from the clamped LOD as described in section 3. A lane whose integer
   LOD has reached ``tail_lod`` uses the key of the packed mip tail.
4. The key is looked up in its bank. A hit gives the translation ``{resident, tile}``. A miss
   goes to the miss queue (section 5) and the lane waits for the translation.
5. The translation is classified as shown in the table below.

The outcome of a translation depends on the key and the lane's reissue count, as listed here.

============ ============ ============================= ===============================
Key          Resident     Reissues                      Outcome
============ ============ ============================= ===============================
tail         yes          any                           complete, mip tail
tail         no           any                           complete, fault
not tail     yes          0                             complete, resident
not tail     yes          1 or more                     complete, resident coarser
not tail     no           equal to the reissue limit    complete, nonresident
not tail     no           below the reissue limit       reissue
============ ============ ============================= ===============================

A reissued lane takes the LOD ``{lod_int + 1, 4'h0}`` and a reissue count one higher, and is
looked up again. Its next key is the tail key when ``lod_int + 1`` reaches ``tail_lod``. The
reissued LOD is coarser than the clamp, so it is not clamped again.

2.2 Pipeline
------------

The lookup path is shown in the table below. A quad is accepted at edge 0, and each row is
registered at the edge that ends its cycle.

===== ================= ======================================================== ==================
Cycle Stage             Work                                                     Placed near
===== ================= ======================================================== ==================
0     accept            request register, two-entry skid register, ``req_ready`` west pins
1     region address    region index, read of the four region macros             region macros
2     clamp             entry select, LOD clamp                                  region macros
3     key               tile key, bank hash, key compare, pass plan, issue slot  hub
4     arbitrate         bank grants for the pass                                 hub
5     bank address      request crossbar, bank macros sample the set address     each bank
6     bank read         tag compare, way select                                  each bank
7     return            return crossbar                                          hub
8     classify          outcome, miss-queue search and allocation                centre east
9     result or write   result register (oldest quad) or replay slot write       east
10    drain read        head slot read, for quads that did not complete oldest   replay macros
11    output            result register from the slot read                       east pins
===== ================= ======================================================== ==================

The accept stage holds three items, quads or fill-port messages, in the request register and
its two-entry skid. A FIFO of four entries between the clamp and key stages holds items while
the issue slot serves other work. When it is empty a quad passes it without an extra cycle.

2.3 Issue slot
--------------

The key stage issues one pass a cycle. A pass is one work item's slot number with a mask of
active lanes. The stage takes its pass from the first of these sources that has work:

1. the remaining conflict passes of the current work item,
2. reissued lanes,
3. replayed lanes,
4. MMU bank writes,
5. the next new quad.

Lanes with equal keys share one lookup, led by the lowest-numbered lane. Distinct keys in one
bank go to separate passes in consecutive cycles. The pass number of a leader is the number of
lower-numbered leaders in its bank. A quad therefore takes as many passes as the largest
number of distinct keys in any one bank, from one to four.

MMU operations from the fill port are given their issue slots as bubbles inserted at the
accept stage, with ``req_ready`` low for those cycles. They travel down the pipeline in place
of a quad, so they never delay a quad that was already accepted.

2.4 Hit latency
---------------

The hit latency is the number of clock edges from the edge that accepts a quad to the edge at
which its result is taken. It is defined with ``res_ready`` high, no older quad in the unit,
the clamp FIFO empty, and every lookup of the quad a hit that completes without a reissue.
Under these conditions the oldest quad's lanes load the result register straight from classify.

The edges of a one-pass quad are listed below.

==== ============================================================
Edge Event
==== ============================================================
0    quad transfers, request register loads
1    region index registered, region macros sample the word address
2    clamped LOD registered
3    key, bank and pass plan registered, the pass issues
4    bank grant registered
5    bank macros sample the set address
6    tag compare and way select registered
7    return crossbar registered
8    classify registered
9    result register loads, ``res_valid`` rises
10   result taken
==== ============================================================

One pass therefore takes 10 cycles. Each further pass issues one edge later than the one
before it, so its lanes reach the result register one edge later. A quad with four passes is
taken at edge 13, which meets the limit of 13 cycles. The texel cache schedules its requests
on this figure, so no change may add a stage to this path.

A quad that completes while an older quad is still in the unit is written to its replay slot
at edge 9. It is read by the drain at edge 10 at the earliest, loads the result register at
edge 11 and is taken at edge 12 at the earliest, always after every older quad.

3 Key, Bank, Set and Tag
========================

3.1 Key
-------

The virtual tile key is 41 bits wide. Its fields are listed below.

=========== ====== ==================================================
Field       Bits   Source
=========== ====== ==================================================
tile_x      7:0    ``((u >> lod_int) >> width_log2[format])[7:0]``
tile_y      15:8   ``((v >> lod_int) >> height_log2[format])[7:0]``
lod         19:16  ``lod_int``, the integer part of the current LOD
layer       28:20  tap layer
handle      40:29  quad handle
=========== ====== ==================================================

When ``lod_int`` is at or above ``tail_lod`` the key is ``{handle, layer, tail_lod, 8'h00,
8'h00}`` and the lane is marked as a tail lane. Tile coordinates keep their low 8 bits, so two
tiles whose coordinates differ only above bit 7 share a key. With 14-bit texel coordinates this
happens only for shapes narrower or shorter than 64 texels at LOD 0.

For example, a tap at u = 300 and LOD 0 with the reset shape of 128 texels lies in tile column 2
(300 = 2 x 128 + 44). With a 256-texel shape it lies in column 1.

3.2 Bank hash
-------------

The bank index takes the two low tile-coordinate bits, so the four tiles around a tile corner
fall in four banks and a corner footprint takes one pass. The hash is defined for eight and for
four banks only.

===== =====================================================
Banks Bank index
===== =====================================================
8     ``{tile_x[1] ^ tile_y[1], tile_y[0], tile_x[0]}``
4     ``{tile_y[0], tile_x[0]}``
===== =====================================================

3.3 Set and tag
---------------

Each bank holds 256 sets of two ways. The set index mixes the handle in, so textures that use
the same tile coordinates spread over the sets.

* Set (8 bits): ``{tile_y[4:2], tile_x[4:2], lod[1:0]} ^ handle[7:0]``.
* Tag (31 bits): ``{handle[11:0], layer[8:0], lod[3:2], tile_y[7:5], tile_y[1], tile_x[7:5],
  tile_x[1]}``.

The tag holds every key bit that the bank and set do not give back. The set gives 8 bits
(``tile_y[4:2]``, ``tile_x[4:2]`` and ``lod[1:0]``, once the handle bits from the tag are
removed), and the bank gives ``tile_x[0]`` and ``tile_y[0]``. The tag therefore needs
41 - 8 - 2 = 31 bits. At eight banks the third bank bit ``tile_x[1] ^ tile_y[1]`` is also
held in the tag, and at four banks it is not part of the bank index. The same 31-bit tag serves
both counts, and with its valid bit it fills a 32-bit way entry exactly.

4 Memories
==========

4.1 Macros
----------

All 23 macros are ASAP7 kit macros, each instanced behind a wrapper module. They are listed
below with their instance paths as written in the RTL.

===================== =============== ===== ================================================ =============================
Macro                 Size (um)       Count Instances                                        Use
===================== =============== ===== ================================================ =============================
``fakeram7_256x32``   8.36 x 42.00    4     ``u_region.u_map_copy0..3.u_macro``              minimum-LOD map, one copy a tap
``fakeram_256x64``    16.72 x 42.00   16    ``u_bank[0..7].u_tag_ram.u_macro``,              tags and translations
                                            ``u_bank[0..7].u_data_ram.u_macro``
``fakeregfile_64x64`` 8.36 x 28.00    3     ``u_replay.u_slot_ram0..2.u_macro``              replay buffer
===================== =============== ===== ================================================ =============================

The macros' Liberty views are typical only, with a clock-to-output of 218 ps and a setup and
hold of 50 ps. A 10% derate applies to them at every corner, and every figure that rests on
them is an estimate. The single-port macros have no write mask and give read data in the cycle
after the sampling edge. Their read data is unknown after a cycle without a read, so no logic
uses it then. The kit's model of the two-port macro has the wrong ports, so the project keeps
its own simulation models of all three macros with the kit's pin names.

4.2 Word layouts
----------------

The word layouts of the macros are listed below. ``w`` is the way (0 or 1), ``e`` the entry
(0 to 7) and ``i`` the lane (0 to 3).

=================== ========================== ==================================================
Word                Bits                       Content
=================== ========================== ==================================================
region map word     ``[4e+3:4e]``              minimum LOD of region ``{word address, e}``
tag word            ``[32w+31]``               valid
tag word            ``[32w+30:32w]``           tag of way ``w``
data word, way 0    ``[31]``                   resident
data word, way 0    ``[30]``                   victim way of the set for the next install
data word, way 0    ``[29:28]``                zero
data word, way 0    ``[27:0]``                 physical tile
data word, way 1    ``[63]``                   resident
data word, way 1    ``[62:60]``                zero
data word, way 1    ``[59:32]``                physical tile
replay slot         ``[48i+47:48i]``           lane ``i``, a result or a waiting request
=================== ========================== ==================================================

A replay slot is 192 bits wide, and macro ``k`` holds its bits ``[64k+63:64k]``. A lane field
holds the lane's result in the layout of the result port. While the lane waits it holds the
lane's request instead, ``{reissues[2:0], lod[7:0], layer[8:0], v[13:0], u[13:0]}`` with ``u``
in bits 13:0. The LOD is the current clamped or reissued one, so a replayed lane is neither
clamped again nor repeats a reissue. The 3-bit count limits the reissue limit to 7. The quad's
shared fields (handle, format, tail_lod) and the lanes' state stay in flops for each slot.

4.3 Bank writes
---------------

The bank macros have one port and no write mask, so every bank write (fill install, tile map
write, invalidate of one key) is a read-modify-write. It holds the issue slot for three
consecutive cycles. The first slot reads the tag and data words of the set, the second carries
nothing while the merge is formed, and the third writes the merged tag and data words. No other
access reaches that bank meanwhile, so a lookup sees either the old or the new words of a set.

The merge of each bank write is given below. Every merge keeps the other way, and only the
victim rule of a fill install changes the victim bit.

================= ==================================================================================
Write             Merge
================= ==================================================================================
fill install      The way is a valid way whose tag matches, else the first invalid way (way 0 first),
                  else the victim way. Only when the victim way is replaced does the victim bit move
                  to the other way. The way gets ``{1, tag}`` and ``{resident, tile}``.
tile map write    A valid way whose tag matches gets the new ``{resident, tile}``. Nothing is allocated.
invalidate        A valid way whose tag matches has its valid bit cleared.
invalidate-all    Zero tag and data words are written to one set a slot in all banks at once, for 256
                  slots, so every victim bit returns to way 0.
reset sweep       The same sweep, started by ``rst_n`` (section 7.2). It also writes zero to the same word
                  of all four region map copies.
================= ==================================================================================

4.4 Region map and replay buffer
--------------------------------

A region map write reaches all four copies in one cycle. It takes an accept-stage bubble, so
quads accepted before the write's ``fill_credit`` pulse read the old word and quads accepted with
it or later read the new one. The
reset sweep writes zero to every word of all four copies, one word a slot alongside the bank
sets, so a region that the MMU has not written clamps no LOD after a reset. Fill-port messages
stay in the fill buffer until the sweep has finished, so no REGION_WRITE is overwritten by it.

The replay buffer has one write and one read port. Writes are lane-masked. A slot is never read
in the cycle in which it is written. The read port serves the drain first, and replays only
when the drain is idle.

5 Miss, Fill and Replay
=======================

5.1 Miss queue
--------------

Each of the 16 miss-queue entries holds a key, a state, the translation once filled, and the
number of lanes waiting on it. The states are free, miss to send, miss sent and filled. At most
one entry holds a given key.

A lane that misses in its bank searches the queue at classify, including entries allocated in
the same cycle.

* A filled entry gives its translation at once, to a new, reissued or replayed lane alike.
* A matching entry that is not filled takes the lane as a waiter.
* With no match the lane allocates a free entry, in state miss to send, and waits on it.
* With no free entry the lane waits without an entry and is replayed when any entry frees.

The lowest-numbered entry in state miss to send is sent first. Sending needs a miss credit and
moves the entry to miss sent. Misses therefore go out by entry and not by the age of their
quads, so with an MMU that holds each miss credit for its walk, as Texture Residency Unit
Interface, section 4 allows, the head quad can wait for the misses of younger quads in the
window. A lane that takes a filled entry's translation never becomes its
waiter. The waiter count rises at classify when a lane waits and falls when the drain merges the
lane or the replay read takes it. An entry frees only when it is filled, no lane waits on it, and
every pass issued before its install's write-back slot has passed classify. With the write-back
slot in cycle t, that is the end of cycle t + 2 at the earliest, because the two slots before it
are held. A lane that read its bank before the install was written back therefore still finds
the filled entry.

5.2 Fill-port messages
----------------------

The MMU sends fills, tile map writes, region map writes, invalidates of one key and
invalidate-all on the fill port. They take effect one at a time in arrival order. The fill
buffer hands the next message to the issue slot only after the previous bank write's write-back
slot has issued. A message takes effect in the queue at the end of the cycle in which its
write-back slot issues, or for invalidate-all its first sweep slot, so classify and the drain in
that cycle still see the old state. The effect of each message on the bank and the queue is
listed below.

=============== ======================================================================================
Message         Effect
=============== ======================================================================================
FILL            Installed in its bank. A matching entry that is not free becomes filled with the
                translation, and a miss not yet sent for it is not sent. A FILL with no matching
                entry is only installed.
MAP_WRITE       Updates the cached way if the key is cached, and the translation of a matching
                filled entry.
INVALIDATE      Clears the key's cached way. A matching filled entry returns to miss to send, so it
                asks again and keeps its waiters. An entry in miss to send or miss sent is left
                unchanged, because a FILL that answers it either came before the invalidate or
                carries the new translation.
INVALIDATE_ALL  Clears every set of every bank, and returns every filled entry to miss to send.
REGION_WRITE    Writes one word to all four map copies (section 4.4).
=============== ======================================================================================

5.3 Drain and replay
--------------------

The drain reads the head slot. Waiting lanes of the head slot whose entry is filled complete at
the drain, which merges the entry's translation into the slot as it is read, when the
translation is resident or the lane cannot reissue. These lanes need neither a replay read nor
an issue slot. Waiting lanes whose translation is not resident and that can still reissue are
replayed for their reissue, oldest slot first, through the read port when the drain is idle.
Lanes that waited without an entry are replayed the same way in every cycle in which an entry
is free.

While any lane waits without an entry, a lane outside the head slot that waits on a filled
entry that completes it (resident, or nonresident with no reissue left) is also replayed when
the drain is idle, and leaves the entry's waiters at that read. Otherwise the head could wait for an entry that only younger lanes hold, and those lanes
complete only at the head.

The ordering rules that follow from this design are:

* Results leave in acceptance order, one result a quad, with all four lanes together.
* A pass issued before a bank write sees the old words, and a pass issued after sees the new.
* A lane completes with the translation in force when it completes. A lane that completed
  before an invalidate or tile map write took effect keeps the old translation.
* A message never overtakes an earlier one.
* At most one miss is outstanding for a key. A second lane missing on that key waits on the
  same entry.

5.4 Credits
-----------

Both credit ports are reset by ``rst_n``, and the MMU's side of each port must be reset with it.
On each port the sender starts after reset with the receiver's buffer depth, four messages on
both, and a credit is returned only for a message taken. The exact rules are in Texture Residency
Unit Interface, sections 4 and 5.

5.5 Completions
---------------

A MAP_WRITE, INVALIDATE or INVALIDATE_ALL is a translation change. A quad accepted before a
change took effect may still leave with the old translation, because its lookup, its filled
entry or its finished lane came first. The MMU must not reuse the old physical tile until those
quads have left, and it cannot see them, so the unit reports it with a completion message on the
miss port.

The unit counts the quads in the unit, from the accepting edge until the result transfers. In
the cycle in which a change takes effect (section 5.2), the change gets the next change number
and a count of the quads then in the unit, less one that leaves at the end of that cycle. The
count falls with every result that leaves, and the change is complete when it reaches zero. A
quad accepted at the end of that cycle or later issues its first pass at least three cycles
after the effect, so it sees the new state and is not counted. An INVALIDATE_ALL takes effect
at the first of its 256 sweep slots, and the sweep holds the issue slot until its last set, so
such a quad issues after the whole sweep.

Two groups hold changes that are not yet reported, the oldest and the newest. A change goes into
the oldest group when it is empty and into the newest otherwise. When both are in use, the
change joins the newest group, which takes the new change number and the new count. That count
is never smaller than the group's own, because every quad the group waits for is still in the
unit. The earlier changes of that group then also wait for the quads accepted between them and
the joining change. Joining never holds back the fill buffer, since the head quad can wait on a FILL that
follows the change. When the oldest group's count is zero, a completion carrying its change
number is sent with the next miss credit, ahead of any miss, and the newest group becomes the
oldest.

6 Register Ring and Configuration
=================================

The ring node sits in the ``ring_clk`` domain. It holds the tile shape table (width and height
in log2 for each of 16 formats), the reissue limit, the control and status bits, and snapshots
of eight counters. The frame format, the node's behaviour and the register map are specified in
Texture Residency Unit Interface, section 6. The map is the base one of revision B, with STATUS
bit 4 (tail fault seen) and its clear, CONTROL bit 3, whose logic section 13.1 describes.

The core works from its own copy of the shape table and the reissue limit. Software writes the
ring registers, which are a working set, and a commit written over the ring copies them into a
second ``ring_clk`` register set, the committed configuration, at the edge that takes the write.
The commit then stops acceptance, waits until every accepted quad has left its replay slot,
copies the committed configuration into the core and acknowledges. The committed configuration
changes only at a commit that is not already pending and at a ring reset, so the core never
reads a register that is being written, and never takes a configuration that was not committed.
Every quad therefore sees one configuration, the one in force at its accepting edge.

A ring reset alone reads the core's copy back into both ring register sets. The core answers
the read-back while it runs and also while it is held in reset, so firmware can release
``ring_rst_n`` first and configure the ring while ``rst_n`` is still asserted, the usual bring-up
order. A commit pending at the ring reset is cancelled, and STATUS reports it, as it reports a
write that arrives before the read-back has landed and is therefore ignored. The node takes no
frame after a ring reset until it has seen a gap in ``ring_in_valid``, because a gap is its only
way to find a header. The register rules are in Texture Residency Unit Interface, sections 6.1,
6.2 and 6.5.

The counters count in the ``clk`` domain. A snapshot is a level request and acknowledge. The
request crosses to ``clk``, where all eight counters are copied at one edge into held registers
and the acknowledge rises. The ring node synchronizes the acknowledge and copies the held data
into its count registers, and the request and then the acknowledge fall. The core's request
synchronizer and acknowledge run through ``rst_n``, as the read-back's do, so a core reset
neither cancels nor repeats an answer, and the held data stay still while the acknowledge is
high. Every crossing between the two domains is a two-flop synchronizer on a request or
acknowledge bit or on the tail fault flag, with the data held stable while it is read.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The unit has two clock domains, listed below.

============== ============== ================================ ======= ===========================================
Clock          Port           Functional period                Shift   Contents
============== ============== ================================ ======= ===========================================
``clk``        ``clk``        1.25 ns (800 MHz)                10 ns   everything except the ring node
``ring_clk``   ``ring_clk``   10 ns, asynchronous to ``clk``   10 ns   ring node, ring registers, count registers
============== ============== ================================ ======= ===========================================

The macro clock pins take an early branch of the ``clk`` tree to meet macro hold (section 9.3).

7.2 Resets
----------

Each domain has an active-low reset pin, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Each is synchronized in its own domain by a two-flop synchronizer, for assertion
as well as release, so the clock must run while the pin is low. Every flop has a synchronous
reset or none, because the kit's scan flops have no asynchronous reset. The handshake and credit
outputs (``req_ready``, ``res_valid``, ``miss_valid``, ``fill_credit`` and ``ring_out_valid``)
are gated after their flops by the synchronizer's last flop, which also resets the domain. They
therefore fall at the clock edge at which the domain enters reset, no transfer completes into
logic in reset, and every output path is an ordinary timed path. An asynchronous gate would
change them inside the neighbours' setup window.

A reset of one domain alone has the effects listed below.

===================== =========================================================================================
Reset                 Effect
===================== =========================================================================================
``rst_n`` alone       Returns the core's configuration copy to the reset values and clears the miss queue,
                      the slots, the pipeline, the fill buffer, the credit counts and the counters. Quads in flight are dropped without a
                      result. The unit then clears every set of every bank and every word of the region
                      map by the reset sweep, and reloads its configuration copy from the committed
                      configuration by a request and acknowledge across the domains. ``req_ready`` stays
                      low until both have finished.
``ring_rst_n`` alone  Leaves the core's copy and traffic unchanged. The ring registers and the committed
                      configuration are reloaded from the core's copy, which is static outside a commit.
                      A pending commit is cancelled, and STATUS bit 3 reports it. Frames in the node are
                      lost, and the node takes no byte until a cycle with ``ring_in_valid`` low.
both                  Both ring register sets take their reset values, and the core loads its copy from
                      the committed configuration.
===================== =========================================================================================

The macros are not cleared by any reset, and after power-up they hold random words. After
``rst_n`` the key stage therefore clears them by the reset sweep before ``req_ready`` rises. The
sweep takes 256 issue slots, one set a slot, and in each it writes zero tag and data words to
that set in all eight banks at once, and zero to the word of that address in the four region map
copies. No stale tag can then hit, every victim bit is back at way 0, and no region clamps a LOD
until the MMU writes it. Fill-port messages wait in the fill buffer until the sweep has
finished. The limit on ``req_ready`` after a reset is given in Texture Residency Unit Interface,
section 7. In the testbench, ``req_ready`` rose 259 cycles after each release of ``rst_n`` in
the ``+test=core_reset`` run and after the power-on reset of every run that releases ``rst_n``
last, in both simulators. When ``ring_rst_n`` is released last, the load waits for the read-back
and then for the copy handshake, about five ``ring_clk`` cycles and five ``clk`` cycles. In the
four-state reset run of Run 62 (``make reset-x``), with ``ring_rst_n`` released 400 cycles after
``rst_n``, ``req_ready`` rose 43 cycles (54 ns) after ``ring_rst_n``, within the six
``ring_clk`` cycles that the interface allows.

Because a core reset returns the core's copy to the reset values, a ring reset that reads the
copy back before the core has loaded it gives both ring register sets their reset values, as a
reset of both domains does, and clears STATUS bit 3. The read-back's acknowledge is not reset
by ``rst_n``, so the core answers from reset with its reset values. A commit that races a ring
reset of a running core may or may not take effect, and STATUS bit 3 is set in either case, so
software always learns that it must commit again. A commit pending when ``rst_n`` is
asserted is completed by the load that follows the reset, which copies the same committed
configuration. Writes to the working registers since the last commit never reach the core
through a core reset.

While ``ring_rst_n`` is held, the read-back repeats at every ``ring_clk`` edge, and the last one
lands at the third ``ring_clk`` edge after the pin rises. ``rst_n`` asserted at any time before
``ring_rst_n`` is released is therefore a reset of both domains: the last read-back takes the
core's reset values. If ``rst_n`` is asserted after the release but before that read-back has
landed, the core's copy can change while the ring samples it, and the ring sets can take a mix
of the old copy and the reset values. A core reset that must keep the configuration therefore
waits until ``ring_rst_n`` has been released and STATUS bit 2 reads 0.

7.3 Modes
---------

There are two timing modes. In ``func`` both clocks run at their functional periods and
``scan_en`` is held low. In ``shift`` ``scan_en`` is high and both clocks run at 100 MHz.
Capture cycles run the functional paths at 100 MHz, which ``func`` already covers at a shorter
period, so there is no separate capture mode.

7.4 Scan and clock gating
-------------------------

Every flop is a scan flop on one of eight chains except the synchronizer flops. These are the
four flops of the two reset synchronizers and the 20 flops of the ten two-flop synchronizers
between the domains, seven of the base design and three of ECO 1 (section 13.2), 24 in all. In
release 1.2 there were 18. The floorplan stage leaves them plain and replaces every other flop
by its scan twin under the same name. A scan multiplexer ahead of a synchronizer's first stage
would add a gate on the asynchronous input. The spare plain flops of section 14 are also kept
off the chains. Chains never mix the two domains. They are stitched by location after global
placement, so the RTL ties ``scan_out`` low and leaves ``scan_in`` unread. Placement first cuts
the flops of each clock into vertical strips, one a chain, each threaded in horizontal bands of
5 um. Once the clock trees stand, the chains are stitched again by clock leaf. Each clock's leaf
groups (the flops on one leaf net of the tree) are taken west to east and cut evenly into its
chains, and a chain visits its groups in serpentine bands of 20 um and the flops of each group
in bands of 5 um. Consecutive flops of a chain then share their whole clock path except at a
change of leaf, so the shift paths need hold buffers only there. The kit's scan flops have only
a QN output, so the data inverts at every stage of a chain.

``scan_en`` reaches every scan flop and clock gate, 13,738 pins in release 1.2. Placement gives
it a tree of its own once the flops are placed: the pins are cut into compact groups of at most
24, each group is driven by a BUFx4 at its centre, and the group buffers are grouped again under
BUFx8 buffers. The port then drives 24 of those. Global placement leaves the net unbuffered for
it.

Both modes hold ``scan_en`` constant, so the layout tool does not time the tree under either
mode's constraints, and a repair on the placement estimate lands short of sign-off's
extraction. Release 1.2 had its worst sign-off slew 0.6 ps inside the limit of 250 ps at
800 MHz (Run 33: Sixth Whole Sign-Off). In revision B the worst sign-off slew of the tree must be
at most 225 ps at both grades, 10% inside the limit. The finish stage's repair round repairs the
tree for slew and capacitance on the finish stage's extracted parasitics, without the case
analysis on ``scan_en``, and times it again the same way afterwards.

The chains as stitched in Run 24: Fifth Whole Sign-Off are listed below.

======== ============ ============== ============================
Chain    Clock        Flops          Shift time at 100 MHz
======== ============ ============== ============================
0 to 4   ``clk``      1,852 each     18.5 us
5 and 6  ``clk``      1,853 each     18.5 us
7        ``ring_clk`` 544            5.4 us
======== ============ ============== ============================

The chains hold 13,510 of the 13,528 flops. The RTL of Run 2 had 13,324 flops, with chains of
1,842 and 412. The committed configuration and the completion tracking of findings R19 and R21
added 203, and the configuration-lost bit of finding R22 one more.

Register groups that share one load enable are clock-gated by the kit's integrated clock gate
behind a wrapper. The gate's test enable is ``scan_en``, so every gated clock runs during shift.
Synthesis keeps the instanced gates and adds none of its own. Run 1: First Synthesis, Bank Count
had 53 gates. Gating the back-end groups as well raised the count to 228 in the synthesis of the
clock-gated RTL (commit c561c88). Those gates are listed below by group.

============================================ ===================== ======= ==============
Group                                        Unit                  Gates   Clock
============================================ ===================== ======= ==============
quad fields of each slot                     slot table            64      ``clk``
lane states of each slot                     slot table            64      ``clk``
key of each entry                            miss queue            16      ``clk``
translation of each entry                    miss queue            16      ``clk``
key of the pending bank write                miss queue            1       ``clk``
miss message data                            miss sender           1       ``clk``
fill buffer messages                         fill buffer           4       ``clk``
result register lanes                        drain                 4       ``clk``
drain read fields                            drain                 1       ``clk``
replay read fields, head and replay register replay scheduler      3       ``clk``
reissue register                             classify              1       ``clk``
configuration copy                           configuration         1       ``clk``
counters and their held registers            counters              9       ``clk``
accept queue entries                         accept                3       ``clk``
region and clamp registers                   region                2       ``clk``
clamp FIFO entries and key stage registers   key                   7       ``clk``
grant, operation and address registers       bank crossbar         3       ``clk``
read, result and merge registers, each bank  banks                 24      ``clk``
read and result registers                    return crossbar       2       ``clk``
ring configuration and count registers       ring registers        2       ``ring_clk``
total                                                              228
============================================ ===================== ======= ==============

8 Floorplan
===========

8.1 Outline
-----------

The core is a rectangle of aspect ratio 1.5:1, sized so that standard cells, taps and macros
fill 54% of it. With ``A`` the cell area with 10% added for the clock tree and hold buffers,
plus the macro and tap areas, the core area is ``A / 0.54``. The height is
``sqrt(A / (0.54 x 1.5))``, rounded up to an even number of 0.27 um rows, and the width is 1.5
times the height. An even row count makes the width a whole number of 0.054 um sites at exactly
1.5:1. The die adds 1.62 um on each side across and 1.08 um below and above the core, so it is
1.5:1 as well.

A provisional outline was derived in Run 2: First Full Placement from the placed cell area of
the first synthesized netlist. The terms are listed below.

==================== ============ ==========================================================
Term                 Area (um2)   Source
==================== ============ ==========================================================
macros               13,342.5     16 x 16.72 x 42.00 + 4 x 8.36 x 42.00 + 3 x 8.36 x 28.00
standard cells       12,362       11,238 placed in Run 2, with scan flops and repair, plus 10%
taps and end caps    178          1,504 taps and 4,600 end caps
core at 54%          47,930       (13,342.5 + 12,362 + 178) / 0.54
==================== ============ ==========================================================

The height is ``sqrt(47,930 / 1.5)`` = 178.8 um, which rounds up to 664 rows. The core is
therefore 268.92 x 179.28 um (4,980 sites by 664 rows), with its south-west corner at
(1.62, 1.08) from the die origin, and the die is 272.16 x 181.44 um. The placed design of Run 2
fills 49.8% of the core before the clock tree and hold buffers.

RTL freeze is declared on the RTL of Run 3: Placement after Back-End Clock Gating, which the
first full pass (Run 4: First Clock Trees and Routing) took through routing. The frozen outline
is derived by the same formula from that pass's routed area, as listed below. The routed
figure already holds the clock tree, the hold buffers and the taps, so no allowance is added.

==================== ============ ==========================================================
Term                 Value        Source
==================== ============ ==========================================================
routed area          24,480 um2   cells, taps and macros of the routed block, Run 4
core at 54%          45,333 um2   24,480 / 0.54
height               173.85 um    ``sqrt(45,333 / 1.5)``, rounded up to 644 rows: 173.88 um
core                 260.82 x     4,830 sites by 644 rows, 45,350.8 um2, 53.98% filled
                     173.88 um
die                  264.06 x     the core with 1.62 um each side across and 1.08 um below
                     176.04 um    and above, 46,485.1 um2
==================== ============ ==========================================================

The frozen outline joins the specification's limits, and the flow builds it from Run 6: Second
Routing on. Runs 1 to 5 used the provisional outline above. After freeze an RTL change needs
a reason from a report, a review or a failing test. Every coordinate in this section is in um
from the die origin and follows from the outline in the floorplan stage.

8.2 Monitor keep-out
--------------------

The chip's process and thermal monitor needs a 25 um square with no cells, no followpin rails
and no signal wire on M1 to M4. It is placed where the power manager's sensor grid puts it, with
its centre at mid-width and a third of the way down from the north edge of the die. For a die
of width ``W`` and height ``H`` the centre is ``(W/2, 2H/3)`` from the die origin. For the
frozen die of 264.06 x 176.04 um it is (132.03, 117.36), and the box spans x 119.53 to
144.53 um and y 104.86 to 129.86 um.

Rows that cross the box or come within 0.3 um of it are split at the box, so that neither cells
nor followpin rails enter it. The box holds a placement blockage and routing obstructions on M1
to M4. Signals may cross it on M5 to M7, and the M8 and M9 straps cross it. Its x span lies
inside the north gap of section 8.3, and its north edge is 1.90 um below the north bank row.

8.3 Placement
-------------

The data flow runs from west to east, and the floorplan follows it. Requests enter on the west,
the region block stands at the west end of the central channel, the banks line the north and
south edges, and the replay block stands at the east end in front of the result pins. The
macros are placed as listed below.

================== ====================== ======================== ================= ===============
Block              Macros                 x (um)                   y (um)            Orientation
================== ====================== ======================== ================= ===============
south bank row     banks 0 to 3           36.50 to 262.42          2.16 to 44.16     tag FN, data N
north bank row,    banks 4 and 5          1.62 to 112.03           131.76 to 173.76  tag FN, data N
west of the gap
north bank row,    banks 6 and 7          152.06 to 262.42         131.76 to 173.76  tag FN, data N
east of the gap
region block       map copies 0 and 1     15.66 to 24.02           41.04 to 126.24   N
                   map copies 2 and 3     24.14 to 32.50           41.04 to 126.24   FN
replay block       slot macro 0           203.04 to 211.40         75.60 to 103.60   FN
                   slot macros 1 and 2    229.45 to 246.28         75.60 to 103.60   N, FN
================== ====================== ======================== ================= ===============

A bank unit holds its tag macro, oriented FN with its pins on its east edge, on the west side
and its data macro, oriented N with its pins on its west edge, on the east side. Their pin edges
face a shared channel that holds the bank registers, the tag compare, the way select and the
read-modify-write merge. Neighbouring units stand 0.074 um apart on their pinless edges, the
data macro of one unit against the tag macro of the next. The south row starts 4 um east of the
region block and spreads its four units evenly to the east edge of the core, one every
56.49 um, which gives channels of 22.97 to 23.02 um. The north row puts two units on each side
of a 40 um gap centred at mid-width (x 112.03 to 152.03), one every 55.21 um, with channels of
21.67 to 21.73 um. The miss and fill logic and pins use the gap.

Every macro keeps orientation N or FN, because its pins are on M4 along one edge. Each stands
on a row that puts its M4 signal pins on the M4 tracks, which meet the 0.27 um rows every
2.16 um, so the south row stands one such step above the core edge. Macros that stand side by
side keep 0.072 um between their obstructions, the spacing of wide M4, rounded up to the
0.054 um sites. The grid's rails keep 2 um from every macro edge that faces no other macro, and
half the gap where two macros stand closer than 4 um.

The region block is a 2 x 2 block with a 14.04 um strip for the request registers between it
and the west edge of the core. Its west column faces the request strip and its east column the
clamp logic, 0.118 um apart, and its two levels stand 1.20 um apart. It stops at least two rows
and two halos short of the north row, because those rows are the only rails that tie the cells
west of it to the grid, and no M8 strap of the rails passes over a macro. The replay block is centred between
the bank rows with a 16.2 um strip for the result registers between it and the east edge of
the core. Slot macros 0 and 1 face each other across an 18.05 um channel, and slot macro 2
stands 0.118 um from macro 1 on its pinless edge and faces the result strip.

The logic has no region constraint and is placed by timing-driven global placement. In Run 2
the bank compare and way-select logic was pulled from the bank channels towards the hub, and the
request registers sat east of the region block rather than in the request strip. Timing held
with both.

8.4 Pins and layers
-------------------

The pins are spread evenly over the stretches of the edges listed below, in bus-bit order, south
to north on the west and east edges and west to east on the north and south edges.

===================================================== ====== ======= ===================== ==========
Pins                                                  Edge   Layer   Stretch (um)          Count
===================================================== ====== ======= ===================== ==========
``req_valid``, ``req_quad``, ``req_ready``            west   M4      y 4.08 to 126.76      258
``res_valid``, ``res_quad``, ``res_ready``            east   M4      y 49.16 to 126.76     194
``miss_*``, ``fill_*``                                north  M5      x 115.03 to 149.03    196
``scan_*``, ``ring_*``, ``clk``, ``rst_n``,           south  M5      x 111.71 to 130.68    39
``ring_clk``, ``ring_rst_n``
===================================================== ====== ======= ===================== ==========

The west pins stop below the north bank row and the east pins lie between the two rows. The
north pins lie in the gap of the north row, 3 um in from its ends. The south pins lie in the
channel of south bank unit 1, the channel nearest mid-width, with the clocks and resets at its
east end, nearest the centre.

Signals route on M2 to M7, and clocks on M4 to M7. The power grid is listed below.

=================== ============================================================================
Layer               Use
=================== ============================================================================
M1, M2              followpin rails of the cell rows, 0.018 um wide
M8                  straps east to west, 0.36 um wide, each centred on a rail of its own net, one
                    of each net in every 2.7 um, stopping at the macro halos, and over each
                    replay macro a strap 0.48 um wide on each of its supply pins
M9                  straps north to south, 1.2 um wide, each net every 6.4 um, the block's pins
vias                M1 to M2 along the rails, and at a cut pitch of 0.114 um, M2 to M9 stacks at
                    every crossing of a rail and an M9 strap of its net, M9 to M4 stacks of at
                    most four cut columns to the supply pins of the bank and region macros, and
                    on each replay macro four M8 to M4 stacks of four columns along every supply
                    pin and M9 to M8 vias where its M8 straps cross the M9 straps of their net
=================== ============================================================================

Every stack from a rail to M9 passes M8. An M8 strap centred on its rail clears the stacks of
the two rails beside it, which belong to the other net, by 0.07 um, above the 0.04 um that M8
needs, and it joins M9 through the stacks of its own rail. The cut pitch of 0.114 um lies above
the pitch of each via rule in the stacks, the largest being 0.097 um on V8. The M9 pitch puts a
VDD and a VSS strap over every macro, the narrowest being 8.36 um wide. The keep-out holds no
rail and no signal wire below M5.

The replay macros have a supply pin of each net every 1.536 um, against every 0.768 um on the
other macros, so each pin carries about a nineteenth of the macro's current. An M9 strap of a
net crosses such a macro up to 3.2 um from its centre, and a strap that straddles the macro's
edge gets no stack there. Each supply pin of a replay macro is therefore covered by an M8 strap
of its net, which joins every M9 strap of that net crossing the macro, and four stacks spaced
evenly along the pin (2.04 um apart) join the pin to its strap. Every stack on this grid has a
single V5 cut, because the kit's M5 to M6 via rule allows only one, so a stack adds at least
11.8 ohm in the IR check whatever its width, and the current of a pin is spread over several
stacks instead. The 0.48 um M8 straps leave 0.288 um between the two nets. The bank and region
macros keep their stacks at the M9 crossings.

A macro stack has at most four cut columns. Its pads are then 0.366 um wide on M5 and 0.374 um
on M7, within the kit's maximum widths of 0.48 and 0.64 um, and no pad is an even multiple of
its layer's minimum width (ASAP7 PDK Design Rule Manual, sections 3.14, 3.16 and 3.18).

9 Budgets
=========

9.1 Port timing
---------------

Port budgets are external delays against the mean clock arrival in ``func``. The internal time
at a port is the 1,250 ps period less 35 ps of setup uncertainty and the external budget. The
internal path is derated by 5%, so the path delay that fits is that time divided by 1.05. The
figures are listed below.

===================================== ========== ============== ========================
Port                                  External   Internal time  Internal path, derated
===================================== ========== ============== ========================
``req_valid``, ``req_quad`` in        500 ps     715 ps         681 ps
``req_ready`` out                     500 ps     715 ps         681 ps
``res_valid``, ``res_quad`` out       560 ps     655 ps         624 ps
``res_ready`` in                      560 ps     655 ps         624 ps
``miss_*`` and ``fill_*``, both ways  650 ps     565 ps         538 ps
``ring_in_*`` in, ``ring_out_*`` out  4,000 ps   5,965 ps       5,681 ps
===================================== ========== ============== ========================

The budgets for ``req_ready`` and ``res_ready`` are not among the specification's limits. They
take their interface's figure in the project's own constraints. Every output comes from a flop,
with only the reset gate after it. ``res_ready`` drives the result register's load enable and
the drain's advance directly, because a registered ready would halve the output rate. Its
624 ps must cover the drain's read address and the macro's derated setup of 55 ps.

9.2 Bank read and crossbar
--------------------------

The bank read cycle starts at the macro's clock. Its derated clock-to-output is 240 ps
(218 ps x 1.10), which leaves 975 ps of the 1,215 ps, or 929 ps of derated logic, for the tag
compare, the way select and the bank read register's setup. About 900 ps are left for the
compare and select beside the macro.

The request and return crossbars span the distance from the hub to the farthest bank channel.
From the middle of the central channel south of the keep-out, at about (136, 75), to the
channel of a corner unit of the north row, at about (30, 159) or (242, 159), the reach is about
190 um (Manhattan) on the provisional outline. The bank address cycle carries that reach and
the grant select. It keeps 1,250 - 35 - 55 = 1,160 ps after the macro's derated setup, with
the macro clocked about as late as its drivers (section 9.3), or about 1,100 ps of derated
logic and wire. The
return cycle carries the same reach and an 8-to-1 select a lane, in 1,157 ps of derated logic
and wire. In Run 2: First Full Placement every path met setup with at least +138.6 ps, on ideal
clocks and estimated wires, and no crossbar path was the worst. The check against these figures
on the clock tree and routed wires has not been run.

9.3 Macro hold offset
---------------------

The macros need 50 ps of hold at every corner, 55 ps after the 10% derate, plus 8 ps of hold
uncertainty, on 1,778 input pins. Their clock pins take a branch of the ``clk`` tree, one
buffer for each group of pins within 30 um, hung on a tree net about 80 ps ahead of the mean
register arrival at the fast corner. The macro clock pins must receive their clock no later than
20 ps after the earliest flop that drives them, at the fast corner after derates (an offset of
at least -20 ps). A driver path of 83 ps or more then meets hold unaided.

The plan asked for an offset of at least +45 ps, so that only driver paths under 18 ps would
need hold buffers. The measured design, given in the table below, shows that the smaller figure
serves it better. The driver paths into the macros are long. At an offset of -5.0 ps, 8 of the
1,778 pins needed hold buffers (15 in all), and 27 pins had less than 20 ps of hold slack, so a
further 15 ps of lateness would add at most 27 repaired pins. An early branch costs setup slack
on the bank address cycle at the slow corner, where the offset is about 1.9 times larger
(Texture Residency Unit Design Review, R11). It cannot reach +45 ps either: the macros' earliest
drivers receive their clock about 142 ps after the clock port at the fast corner, the tree's
root net arrives at 25 ps, and a root branch of two buffers over up to 200 um arrived at 108 to
174 ps, against the 85 to 90 ps needed. Hanging the branches on the root also made every
register 10 ps later.

The measurements below are from the routed block of Run 10: Scan Chains by Clock Leaf and from
the branch trials of Run 11: Macro Clock Branch.

====================================================== ==================== ====================
Figure                                                 Tree taps (Run 10)   Root branch (Run 11)
====================================================== ==================== ====================
Least offset at FF after the tree, estimated wires     -14.6 ps             -2.0 ps
Mean register arrival at FF after the tree             164.9 ps             175.3 ps
Least offset at FF, routed and extracted               -5.0 ps              not routed
Macro arrival at FF, routed and extracted              111.2 to 145.2 ps    not routed
Hold buffers into macro pins                           15 on 8 pins         not routed
Worst setup slack into macro pins at SS                +190.0 ps            not routed
Worst setup slack out of the macros at SS              +272.2 ps            not routed
====================================================== ==================== ====================

9.4 Static IR drop
------------------

Static IR drop must stay within 2% of the supply on VDD and on VSS. The drop is checked at the
typical corner, 0.70 V, so each rail has 14 mV. The unit is one level, so it holds the whole
budget, measured from its M9 straps. The chip's drop above the straps is the chip's own.

Each of the 23 macros is assumed to draw 3 mW, 69 mW or 99 mA in all. The sign-off check adds
the 3 mW to the power that the kit's macro views already give (about 2.3 mW, or 4.4 mW for the
two-port macro), 128 mW or 183 mA for the macros, so its result is conservative. The grid is
designed to this split of the 14 mV: 5 mV in the M8 and M9 straps, 7 mV in the via stacks and
the M1 and M2 rails, and 2 mV of margin. Cell power comes from the workload run's activity.

9.5 Threshold voltage mix
-------------------------

Synthesis maps to RVT and LVT cells without limit. SLVT cells are allowed only for the repair of
paths that fail at the slow corner, and at most 28% of the standard cells may be SLVT. The share
is counted on the final netlist over logic and sequential cells, leaving out taps, fillers and
decaps. Setup repair in the layout stages swaps threshold voltages first, which keeps every
footprint, and sizes or buffers cells only for what is left (section 12.4).

9.6 Throughput
--------------

The sustained throughput must be at least 0.8 quads a cycle on the resident-heavy workload of
section 10. It is the least of three limits.

* Slot limit. Every pass, reissue, replay and bank write (three slots) uses the single issue
  slot, so the average must stay below 1.25 slots a quad.
* Read-port limit. Replays share the replay buffer's read port with the drain, and take it only
  when the drain is idle.
* Window limit. A miss at the head of the 64-slot window holds it for the MMU round trip plus
  about 20 cycles, while at most 64 quads are accepted behind it. This assumes an MMU that
  returns a miss credit for each miss it takes, as the workload's does (section 10).

For the resident-heavy workload, with a 100-cycle MMU round trip, the three limits give the
figures below.

====================== ======================================================================= ========
Limit                  Derivation                                                              Quads a cycle
====================== ======================================================================= ========
slot                   1 pass a quad, 0.025 reissue passes, 3 x 0.008 fill slots: 1.048 slots  0.95
read port              1 drain read a quad, replays under 0.003 a quad                         0.99
window                 120 - 64 = 56 cycles and 12 fill bubbles lost each 512 quads: 512 / 580 0.88
====================== ======================================================================= ========

The losses occur at different times, so they add. Each 512 quads lose 56 cycles to the window,
12 to fill bubbles, 13 to reissues on nonresident footprint tiles and 6 to reissues of corner
lanes, which gives 512 / 599 = 0.85. The estimate for the workload run is therefore 0.85 quads
a cycle. A nonresident footprint tile on a new tile costs about 375 cycles, so one more of them
in a draw lowers its figure by about 0.03. The figure is measured as section 10 defines it.

The window figure rests on the timing of one miss. A quad that misses allocates at edge 8 and
its miss is sent at edge 10. The FILL arrives 100 cycles later, its write-back slot issues about
7 cycles after that, and the drain merges the translation and the result is taken at about
edge 120. The first corner quad of a footprint (quad 15) misses while the first quad's stall is
still running, and its fills land before the drain reaches it, so both misses cost one stall.

9.7 Size and bank count
-----------------------

The plan estimated about 10,700 flops and 50,000 cells after placement at eight banks. The
flop groups are listed below with the estimate and the count in the synthesis of the
clock-gated RTL (commit c561c88), taken from the synthesis register report by unit.

============================================ ========== =========== ===========================
Group                                        Estimate   Synthesis   Units
============================================ ========== =========== ===========================
pipeline registers, cycles 1 to 8            2,800      4,609       region, key, bank and
                                                                    return crossbars, classify
per-slot shared fields and state             2,800      3,427       slot table
miss queue                                   1,300      1,578       miss queue, miss sender
bank registers, eight banks                  1,200      1,064       banks
request, skid and result registers           1,000      1,258       accept, drain, replay
                                                                    scheduler
ring node, configuration, counters           1,100      1,082       ring registers, counters,
                                                                    synchronizers
fill buffer                                  500        306         fill buffer
total                                        10,700     13,324
============================================ ========== =========== ===========================

The measured sizes are listed below against the estimate of 50,000 cells. Cell counts leave out
the macros, taps and end caps.

============================================ =========== ========= ======= =====================
Netlist                                      Cells       Flops     Macros  Against 50,000 cells
============================================ =========== ========= ======= =====================
first synthesis, eight banks (Run 1)         65,184      13,324    23      30% over
first synthesis, four banks (Run 1)          61,968      not read  15      24% over
first placement, eight banks (Run 2)         69,900      13,324    23      40% over
clock-gated synthesis (commit c561c88)       59,757      13,324    23      20% over
synthesis after R17 to R21 (commit c06b2cd)  60,264      13,527    23      21% over
routed, Run 7 (no taps or fill)              74,087      13,527    23      48% over
synthesis with buffer trees, Run 24          60,089      13,528    23      20% over
routed, Run 24 (no taps or fill)             69,189      13,528    23      38% over
============================================ =========== ========= ======= =====================

The excess of the first synthesis lay mostly in the enabled registers of the slot table and the
miss queue, each built as a flop, an inverter and a hold multiplexer. Clock gating those groups
(section 7.4) removed 5,427 cells with the same flops. Placement and routing add repair and hold
buffers and the scan enable tree, so a routed count stays above its synthesis count. The two
rows of Run 24 are the sign-off size figures of that run, and the flow's cell check gives the
same logic counts on the synthesized and the final netlist, without the 23 macros and the 6,546
taps of the final netlist, which holds no fill. The routed netlist holds 9,100 cells more than
its synthesis, 3,496 of them hold buffers. Every count stays far inside the limit of 100,000
cells.

The plan was eight banks, because eight give the required 23 macros. The count could be lowered
to four, the only other count that the bank hash supports, only if the first synthesis showed
that fewer banks bring the size nearer to 50,000 cells and 23 macros together. Nearness is
measured as ``|cells / 50,000 - 1| + |macros / 23 - 1|``. Run 1 synthesized both counts. Four
banks saved 3,216 cells, so one bank with its crossbar share costs about 800 cells and two
macros, and the bank unit alone about 690 cells and 138 flops. Eight banks measure
0.30 + 0 = 0.30 and four banks 0.24 + 0.35 = 0.59, so the count stays at eight and the sustained
figure needs no restatement. Had the count dropped, the resident-heavy workload would stay at
0.85 quads a cycle, because the corner footprint still falls in four banks and every quad still
takes one pass, and the cache would halve to 2,048 entries, which the workload's few hundred
tiles do not fill.

10 Resident-Heavy Workload
==========================

The resident-heavy workload is fixed here before the RTL is measured. Its footprint tiles,
moves, positions and LOD fractions are drawn at random, so its figure is defined over a fixed set
of draws. Each draw gives 8,000 divided by the cycles from its first accepted quad to its last
result taken. The throughput figure (``quads_per_cycle``) is the mean of the draws' figures over
draws 1 to 20 of the testbench's generator (``+workload_seed`` 1 to 20). The workload run plays
the 20 draws in turn, each from both resets, and reports each draw's figure, the mean and the
least draw.

* 8,000 quads, with ``req_valid`` high whenever the testbench has a quad and ``res_ready`` always
  high.
* Reset shapes (128 x 128 texels), reissue limit 3, and a region map of all zeros written by
  REGION_WRITE before traffic.
* Each quad is a 2 x 2 texel footprint at (u, v), (u+1, v), (u, v+1) and (u+1, v+1), on one
  handle and layer, at one LOD for all four taps. Every quad has format 0 and ``tail_lod`` 8.
* The footprint stays on one footprint tile for 256 quads, then moves. A footprint tile is a
  handle (0 to 3), a layer (0 to 3), a LOD integer part (0 to 2) and a tile position inside
  the 16,384-texel texture whose corner neighbours are inside it too. A move goes with
  probability 1/2 to a footprint tile never used before, chosen at random, and otherwise to one
  used before, which is still cached. The fraction of the LOD and the footprint's position
  inside the tile are random for each quad.
* Every quad whose number in the run is 15 modulo 16 straddles the tile's corner at its highest
  u and v, so its taps fall in the tile and its three neighbours, in four banks, in one pass.
* The MMU model translates each key by a fixed function. A tile is resident except where
  ``(tile_x + tile_y) mod 32 = 31`` at a LOD below 2. The tile number is a 28-bit hash of the
  key, and the packed tail is always resident.
* The MMU model answers every miss with a FILL exactly 100 cycles after the cycle in which
  ``miss_valid`` was high, in order. It takes misses into a 4-deep buffer, returns a miss credit
  for each one it takes, and sends fills only with fill credits.

The expected miss rate is one new footprint tile, with up to three new corner neighbours, each
512 quads.

11 Protocol Models
==================

The message protocol of the miss and fill ports, and the lookup pipeline with its queue, slot
and bank tables, were model-checked in Murphi before the miss-queue, fill and replay RTL was
written. A third model checks completions and the reuse of physical tiles (section 5.5). The models, their sizes, what they leave out and their runs are described in Texture
Residency Unit Protocol Models. Their counterexamples confirmed findings R1 to R3 of Texture
Residency Unit Design Review, and each is reproduced by a testbench case.

Writing the models fixed the rules numbered in Texture Residency Unit Protocol Models,
section 5. The rules that changed this specification are listed below with the sections that
now state them.

====== ================================================================== ==========
Rule   Finding                                                            Section
====== ================================================================== ==========
1      A message changes the queue at the end of its write-back slot,     5.2
       and invalidate-all at its first sweep slot. Classify and the
       drain in that cycle see the old state.
2      A lane that misses in its bank takes a filled entry's translation  5.1
       at once and never becomes its waiter.
3      A filled entry frees at the end of cycle t + 2 at the earliest,    5.1
       with its write-back slot in cycle t. Freeing one cycle earlier
       sends a second miss for a key that the bank holds.
4      The waiter count rises at classify and falls at the drain merge    5.1
       or the replay read.
5      An invalidate returns a filled entry to miss to send with its      5.2
       waiters, and leaves an entry in miss to send or miss sent as it
       is.
7      A lane without an entry may replay in every cycle in which an      5.1, 5.3
       entry is free.
8      While a lane waits without an entry, lanes outside the head slot   5.3
       that wait on a filled entry that completes them are replayed, so
       the head cannot wait on an entry that only younger lanes hold.
9      A FILL that answers no miss is only installed.                     5.2
10     The fill buffer hands on the next message only after the previous  5.2
       bank write's write-back slot.
11     A change counts the quads in the unit when it takes effect, and is  5.5
       complete when they have left. A completion sent with the change's
       fill credit lets a finished lane leave with a reused tile.
12     A change that finds both groups in use joins the newest, and the    5.5
       fill buffer is never held for a group, or the head quad waits on a
       FILL behind the change.
13     A completion takes the next miss credit ahead of any miss.         5.5
====== ================================================================== ==========

Rule 6, that a pass which read its bank before an invalidate's write-back completes with the old
translation on a hit, follows from the ordering rules of section 5.3 and changed nothing here.

12 Speed Grade of 1 GHz
=======================

A second speed grade of the unit runs ``clk`` at 1.0 ns (1 GHz) at SS, 0.63 V and 100 C. It is
built from the same RTL and testbench as the 800 MHz grade, in the frozen outline of
264.06 x 176.04 um, with the same pins, macro placement, keep-out, layers and power grid, so
that it takes the 800 MHz grade's place in the texture processor's floorplan unchanged. The
800 MHz grade stays the default build and the default release. Sections 1 to 11 apply to the
1 GHz grade except where this section gives another figure.

12.1 Cycles and time
--------------------

Every requirement that is stated in cycles holds unchanged at the grade:

* a hit latency of at most 13 cycles (section 2.4),
* one quad a cycle at peak,
* at least 0.8 quads a cycle on the resident-heavy workload of section 10.

The miss and fill ports are synchronous to ``clk``, so the MMU's side runs on the grade's clock
and the workload keeps its MMU round trip of 100 cycles, which is 100 ns at this grade.

Every requirement that is stated in time also holds unchanged, because the wires to the
neighbours do not shrink with the core clock:

* 35 ps of setup uncertainty and 8 ps of hold uncertainty,
* hold met at FF and at every other corner,
* ``ring_clk`` at 10 ns, and scan shift at 10 ns,
* the external delays of the ports in ns: requests 500 ps, results 560 ps, miss and fill ports
  650 ps each way, ring ports 4 ns.

12.2 Port timing
----------------

The port budgets are the external delays of section 9.1, against the mean clock arrival in
``func``. The internal time at a port is the period less 35 ps of setup uncertainty and the
external delay, and the derated path that fits is that time divided by 1.05. The figures of
both grades are listed below, with the 800 MHz figures taken from section 9.1.

===================================== ========== ============== ============== ================
Port                                  External   Internal time, Internal time, Internal path,
                                                 800 MHz        1 GHz          1 GHz, derated
===================================== ========== ============== ============== ================
``req_valid``, ``req_quad`` in        500 ps     715 ps         465 ps         443 ps
``req_ready`` out                     500 ps     715 ps         465 ps         443 ps
``res_valid``, ``res_quad`` out       560 ps     655 ps         405 ps         386 ps
``res_ready`` in                      560 ps     655 ps         405 ps         386 ps
``miss_*`` and ``fill_*``, both ways  650 ps     565 ps         315 ps         300 ps
``ring_in_*`` in, ``ring_out_*`` out  4,000 ps   5,965 ps       5,965 ps       5,681 ps
===================================== ========== ============== ============== ================

The ring ports are timed on ``ring_clk``, whose period does not change. The macro clock pins
receive their clock ahead of the registers (section 9.3). That lead gives paths out of the
macros more time and takes the same from paths into them, such as the replay read address that
``res_ready`` drives.

12.3 Figures derived from the period
------------------------------------

The constraints take the ``clk`` period from the variable ``CLK_PERIOD``, in ps, which is 1,250
unless a grade sets it. The figures listed below follow it, and every other figure of the
constraints is the same in both grades.

=============================================== ================================ ========= =========
Figure                                          Rule                             800 MHz   1 GHz
=============================================== ================================ ========= =========
``clk`` period in ``func``                      the grade's period               1,250 ps  1,000 ps
reset bound, ``rst_n`` and ``ring_rst_n``       one ``clk`` period from the pin  1,250 ps  1,000 ps
                                                to its synchronizer, clock
                                                latency ignored
crossing bound, ``clk`` and ``ring_clk``        one ``clk`` period each way,     1,250 ps  1,000 ps
                                                clock latency ignored
``scan_in[6:0]``, ``scan_out[6:0]`` in ``func`` half the ``clk`` period as       625 ps    500 ps
                                                external delay
=============================================== ================================ ========= =========

Sign-off's constraint check holds the ``func`` budgets of the scan ports at 50% of the period.
Chain 7 keeps 4,000 ps on ``ring_clk`` in ``func``, and every port keeps 4,000 ps in ``shift``.

12.4 Limits
-----------

The grade is judged against the same locked limits as the 800 MHz grade. The limits that bind
its layout are listed below.

* At most 28% of the standard cells are SLVT, counted as in section 9.5.
* The static IR drop stays within 2% of the supply on each rail, with 3 mW for each macro
  (section 9.4).
* The routed utilization is at most 54% of the core.
* The outline of section 8.1, the pins, layers and power grid of section 8.4, and the keep-out
  of section 8.2 are those of the 800 MHz grade.
* Scan and clock gating are those of section 7.4, timed in the modes ``func`` and ``shift``.

The outline is fixed, and the 800 MHz grade already routed at 53.4% of it in Run 24: Fifth Whole
Sign-Off, so the grade has little area to spend on repair. Setup repair therefore swaps
threshold voltages first, which keeps the footprint, before it sizes or buffers cells. Hold
repair runs on routed and extracted clock wires and pads no endpoint that meets its margin
(Texture Residency Unit Stage Margins, section 7). On the trial layout of Run 29: 1 GHz
Attempt 3 the grade routed at 53.4%, and 5,278 of its 76,040 cells (6.9%) were SLVT. The
signed-off layout of Run 32: First Sign-Off of the 1 GHz Grade routes at 53.4%, with 5,278 SLVT
cells among its 69,559 logic cells (7.6%), 1.24% of static IR drop on VDD and 0.80% on VSS, and
+6.3 ps of setup slack at SS and +5.4 ps of hold at FF.

12.5 Build and sign-off
-----------------------

The grade is selected by the make variable ``GRADE``, for example ``make finish GRADE=1000
THREADS=4``. Make then reads the grade's own settings file from the block's folder after the
common and the block's settings. That file sets the period to 1,000 ps and the setup margins of
the stages (Texture Residency Unit Stage Margins, section 8). Make passes the period to the
constraints as ``CLK_PERIOD`` and builds in ``build/tru-1000``. Without ``GRADE`` make builds
the 800 MHz grade in ``build/tru`` as before. A change to the common flow changes both grades
and is signed off at both.

The grade is signed off as the sign-off variant ``tru-1000``, with ``make signoff GRADE=1000``.
The variant includes the locked limits of the 800 MHz grade and the entries that both grades
share, and names the grade's own design description. That description sets both the period and
the target period of ``clk`` to 1.0 ns. The locked limits give 1.25 ns as the longest period, so
the target is what holds the grade to 1.0 ns. Sign-off runs the testbench at the period of the
description's first clock, so the bench and the power check's workload run at 1.0 ns. The
grade's views are written to ``build/tru-1000/views``, and the cell keeps the name ``tru``
(Texture Residency Unit Integration Notes, section 12).

Sign-off's lock check on the variant judges two items, the files and the pending list. Its
limits item looks for a locked limits file under the variant's own name, and there is none,
so it does not itself confirm that the variant includes the locked limits. The variant's
configuration includes the 800 MHz grade's locked limits, and every check judges the grade
against them.

The first sign-off of the grade is Run 32: First Sign-Off of the 1 GHz Grade, ``make signoff
GRADE=1000 THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout. It printed SIGNOFF PASS
with 28 checks passing.

12.6 Synchronizer MTBF
----------------------

The synchronizers of section 7.4 give a signal one period of the capturing clock, less the
flops' clock-to-output and setup, to settle before it is used. The synchronizers that capture
into the ``clk`` domain have 250 ps less of that time at 1 GHz than at 800 MHz. Their mean time
between failures is stated for both grades in Run 30: Synchronizer MTBF at 800 MHz and 1 GHz.
Every synchronizer flop is a ``DFFHQNx1_ASAP7_75t_L``, whose master latch resolves with a time
constant of 13.2 ps and a window of 2.0 ps at SS (8.2 ps and 1.6 ps at TT), from circuit
simulation of the kit's extracted cell netlist. In the routed 800 MHz block the ``clk``
synchronizers have at least 1,154 ps to settle at SS and the ``ring_clk`` ones 9,901 ps. With
each handshake level changing at most once a ``ring_clk`` period (100 million changes a
second) and each reset pin assumed to change once a microsecond, the block's MTBF at SS is
1.7e25 years at 800 MHz. At 1 GHz the same delays leave the ``clk`` synchronizers 904 ps and
the block's MTBF at SS is 7.5e16 years (at TT 1.1e50 and 4.7e36 years). The 1 GHz figures take
the 800 MHz layout's synchronizer delays and skew, and leave out the 35 ps of clock
uncertainty, which would divide each figure by about 16; no device variation and no FF corner
were simulated. Section 13.5 restates the MTBF from each grade's own ECO 1 layout, with the
uncertainty.

12.7 Path of ``res_ready``
--------------------------

``res_ready`` drives the drain's advance, and through it the replay read address and the drain's
clock gate (section 9.1). Scaled from the 800 MHz grade, the path was estimated to miss setup at
1.0 ns by about 70 ps (Texture Residency Unit Design Review, R31). A two-entry output buffer at
the east pins could take ``res_ready`` so that the drain advances on registered occupancy, with
the port's cycle behaviour and the hit latency unchanged. It was to be added only if a placed
timing report at 1.0 ns confirmed the miss.

Run 27: 1 GHz Trial synthesized and placed the unit at 1.0 ns and timed the placement with ideal
clocks, the planned clock leads (Texture Residency Unit Stage Margins, section 2) and the
placement estimate. The worst setup slack of each path
class among the worst endpoints of each path group is listed below.

========================== ========= ========== ============================================================= ===================
Class                      Endpoints Worst (ps) Worst endpoint                                                From
========================== ========= ========== ============================================================= ===================
clock gate enables         138       +30.5      ``u_resolve.u_slot_table.g_slot[36].u_lane_gate.u_cell/ENA``  ``req_valid``
inputs ``req_*``           827       +39.4      ``u_resolve.u_slot_table.slots_free[5]``                      ``req_valid``
inputs ``fill_*``          2         +40.8      ``u_resolve.u_fill_buffer.count[2]``                          ``fill_valid``
register to register       1,101     +77.7      ``u_resolve.u_replay_scheduler.chosen[0]``                    ``candidates[16]``
inputs ``res_*``           17        +82.3      ``u_resolve.u_completion.oldest_count[6]``                    ``res_ready``
into macros                18        +84.1      ``u_replay.u_slot_ram2.u_macro/raddr_in[0]``                  ``res_ready``
reset, ring and scan ports           +680 and
                                     more
========================== ========= ========== ============================================================= ===================

The outputs ``res_*`` and ``miss_*`` and the paths out of the macros had no endpoint among those
reported, so they have more slack. The reset, ring and scan class holds the inputs ``rst_*`` and
``ring_*`` and the outputs ``ring_*`` and ``scan_*``. The first full layout of the same run was
then timed at the finish stage, with the port delays on the reference register that sign-off
takes at SS. Its worst setup slack by class is listed below.

=============================================================== ==========
Class                                                           Worst (ps)
=============================================================== ==========
``fill_valid`` to the fill buffer count                         -4.4
clock gate enables                                              +0.4
inputs ``req_*``                                                +3.0
into macros, the replay read address from the slot table head   +8.5
register to register                                            +24.5
``res_ready`` to the completion unit                            +25.3
input ``miss_credit``                                           +46.5
outputs ``miss_*``                                              +57.0
=============================================================== ==========

The class of ``res_ready`` closes in the flow, with +82.3 ps on the trial placement and +25.3 ps
on the first full layout. The tightest classes are the request and fill inputs and the clock
gate enables that they drive. The estimated miss was therefore not confirmed, the output buffer
was not added, and the RTL is the same for both grades. The locked testbench runs unchanged at
both grades, in Run 32 (bench passed, hit latency 13 cycles, 0.8766 quads a cycle) and in Run
33: Sixth Whole Sign-Off (bench passed, with the same figures).

13 ECO 1: Tail Fault Status
===========================

ECO 1 reports tail faults on the register ring. A result lane with status 4 means that the
packed mip tail answered nonresident, although the driver keeps the tail resident, and before
the ECO it was seen only by the texel cache. The register behaviour is given in Texture
Residency Unit Interface, section 9.

ECO 1 was made on the released layouts of both speed grades (release 1.2), whose RTL,
testbench, constraints and flow stayed as released, so that make rebuilt both start databases
byte for byte, and it was released as release 1.3. Revision B folds ECO 1 into the RTL. The
RTL, testbench and model of revision B are those of release 1.2 with ECO 1's patches applied
exactly, so the base function is the one that ECO 1 signed off, and every layout of revision B
has STATUS bit 4 and CONTROL bit 3. The logic of sections 13.1 and 13.2 is that of the base
RTL. Sections 13.3 to 13.5 describe the ECO on release 1.3's layouts. In revision B the new
flops are placed, stitched into the chains and clocked by the flow like every other flop.

13.1 Logic
----------

The change adds the ten flops listed below and the gates that feed them. The flag and the core
side of the clear stand at the result register in the east, and the ring side and the flag's
synchronizer at the ring node on the south edge.

================================================== ============ ======================== =========
Flop                                               Clock        Function                 Kind
================================================== ============ ======================== =========
``u_fault_status.fault_seen``                      ``clk``      the flag                 scan
``u_fault_status.clear_acknowledge``               ``clk``      acknowledge of the clear scan
``u_fault_status.u_clear_request_sync`` (2)        ``clk``      request synchronizer     plain
``u_registers.clear_fault_request``                ``ring_clk`` request of the clear     scan
``u_registers.clear_fault_pending``                ``ring_clk`` the held clear           scan
``u_registers.u_clear_fault_acknowledge_sync`` (2) ``ring_clk`` acknowledge synchronizer plain
``u_registers.u_fault_seen_sync`` (2)              ``ring_clk`` flag synchronizer        plain
================================================== ============ ======================== =========

The flag is set at an edge that transfers a result with a fault lane, cleared at the edge after
the synchronized request first reads high, and held at 0 while the core is reset. A fault at
the clear's own edge sets it, so no fault after a clear is lost. The acknowledge follows the
synchronized request at every edge, also in reset, so each rise of the request clears the flag
at exactly one edge. On the ring side the request rises when a CLEAR_FAULT or the held clear
finds the handshake idle (request and synchronized acknowledge low), and falls when the
acknowledge arrives. A CLEAR_FAULT written while the handshake is busy sets the held clear.
Both ring-side flops are cleared by the ring reset. The synchronizers have no reset, as the
read-back's acknowledge synchronizer of the base design, so that a ring reset neither changes
what STATUS bit 4 reads nor lets the clear repeat.

The bounds of the interface follow from the clock periods. The request rises at the write's
edge W, and the core's synchronizer takes it at the first or, after metastability, the second
``clk`` edge, so the clear edge is the third or fourth ``clk`` edge after W. With ``clk`` at most
1.25 ns that is within 5 ns of W plus the flops' delays, well inside one ``ring_clk`` period of
10 ns. The flag's synchronizer therefore samples the cleared flag at W + 1 and passes it at
W + 2, and the read data register of a read whose data byte is taken at W + 3 holds it. The
acknowledge follows the same way: it reaches the ring at W + 2, the request falls at W + 3, the
acknowledge falls in the core within four ``clk`` edges and reaches the ring at W + 5, and the
held clear is sent at W + 6. Its clear reaches a read at W + 9, which is W2 + 6 for the earliest
second write W2 = W + 3.

13.2 Crossings and synchronizer MTBF
------------------------------------

The flag, the request and the acknowledge are three new crossings, each a level through a
two-flop synchronizer. They are bounded by the constraints' existing limit of one core period
between the clocks. The sign-off configuration of each ECO listed them with the base design's
crossings, and in revision B they stand with those crossings in the sign-off entries that both
grades share. Their synchronizer flops are ``DFFHQNx1_ASAP7_75t_L``, as are those of the base
design (section 12.6), and none of them is on a scan chain. The MTBF with the new synchronizers is
restated from each grade's ECO layout in section 13.5.

13.3 Scan
---------

The four new scan flops join a chain of their own clock. Each is stitched in just ahead of the
nearest start scan flop of that clock, so the order of the rest of the chain is kept. The two
``ring_clk`` flops join chain 7, which then holds 546 flops at both grades. The two ``clk``
flops join chain 3 at 800 MHz, which then holds 1,854 flops, and chains 3 and 4 at 1 GHz, which
then hold 1,853 each. The scan enable of the new flops of each clock comes from a new ``BUFx4`` buffer
under the nearest inner buffer of the scan enable tree, so that no leaf group of the tree gains a
pin (Texture Residency Unit Design Review, R39). That inner buffer's output is not one of the nets
that lead to the tree's worst sinks (section 13.4).

13.4 Implementation as an ECO
-----------------------------

In release 1.3 the RTL, model and testbench changes are patches under ``eco/eco1``, which make
applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in the build folder. The patched RTL is synthesized at
the grade's period. The sinks whose function changed are found by simulating the start and the
patched netlists on the same random values of every register, port and macro output: only the
ring node's read data register ``u_registers.u_node.ring_out_data[4]`` changed, and the ten
flops above are new. Synthesis restructures much of the logic after a change, so a
comparison of structure alone would have marked thousands of sinks. The cones of the changed
and new sinks are copied from the patched netlist, reusing each start net whose cone has the
same structure and whose value the layout still gives, and the old read multiplexer of
``ring_out_data[4]``, which then drives nothing, is removed.

The ECO's script works on the grade's final database. The new cells start at the mean of their
connections and are legalized with every start cell locked, so no start cell moves. A new flop
takes its clock from the leaf net of the nearest start flop of the same clock, so the clock tree
keeps its cells and places and gains only the new clock pins. New logic on an input port takes
it from a new buffer behind the port's input buffer. Repair may size only new cells and buffer
only nets that the change touched. The touched nets lose their wires and are routed again, and
the finish stage of the base flow then fills, extracts and writes the final database, GDS and
views.

The ECO keeps its wires off the scan enable nets that set the tree's worst slew, so that the
worst slew does not rise (Texture Residency Unit Design Review, R39). A stage before the ECO
times the start layout at SS on its own extraction and lists the leaf nets of the sinks within
5 ps of the worst slew and every net above them to the ``scan_en`` port: seven nets at each
grade. During the ECO's routing, temporary obstructions close the free parts of two tracks on
each side of those nets on their own layers and of the tracks over them two layers up and down,
on M2 to M7. Every existing shape is cut out with its spacing, and the cells whose pins the ECO
routes keep a micron round them free. After routing, any net with a wire on a closed track that
was not there at the start is routed again with the track closed, for up to three passes, and
the obstructions are then removed. Run 42: ECO 1 Scan Enable Slew, Third Attempt, gives the
cause and the trial figures.

The change is an all-layer ECO. Release 1.2's layouts have no spare cells, so the new cells take
free sites on the base layers, with fill removed and placed again, and the rerouted nets use M1
to M7. A metal-only change would have needed spare cells placed before the release, which
revision B adds (section 14).

The ECO's own targets follow from the change and stand in each ECO's sign-off configuration as
goals. No start cell moves. The removed cells are those of the old read multiplexer of
``ring_out_data[4]``. The added cells are the copied cones, the ten flops, the two scan enable
buffers, the port buffers and the repair cells of the touched nets. The rerouted nets are those
that the change touched, and the neighbours that the router reroutes around them.

13.5 Synchronizer MTBF
----------------------

The ECO layouts of both grades hold twelve two-flop synchronizers, the nine of the base design
(section 12.6) and the three of section 13.2. Their mean time between failures is stated in Run
43: Synchronizer MTBF of ECO 1, Third Attempt Layouts, from each grade's own routed ECO layout
as the scan enable keep-clear of section 13.4 leaves it, at its own ``clk`` period, with the
finish stage's extraction. Run 38 gave 2.4e23 and 9.0e14 years at SS for the layouts of Runs 36
and 37. The settling time of a synchronizer is the period
of its capturing clock less the second flop's setup time, the skew between the two flops, the
delay from the first flop's clock pin to the second flop's D pin and the 35 ps of setup
uncertainty. The first stage is the ``DFFHQNx1_ASAP7_75t_L`` of section 12.6, with a time
constant of 13.2 ps and a window of at most 2.0 ps at SS (8.2 ps and 1.6 ps at TT). Each
handshake level and the tail fault flag are taken to change at most once a ``ring_clk`` period,
and each reset pin once a microsecond.

The least settling time of each clock's synchronizers and the block's MTBF are listed below for
each grade.

======= ================ ================ ============ ============
Grade   ``clk``,         ``ring_clk``,    Block MTBF,  Block MTBF,
        least settling   least settling   SS (years)   TT (years)
        at SS (ps)       at SS (ps)
======= ================ ================ ============ ============
800 MHz 1,045            9,848            2.4e23       2.1e47
1 GHz   787              9,858            1.0e15       7.3e33
======= ================ ================ ============ ============

The synchronizers added by the ECO are listed below with their settling time and MTBF at SS.

============================================== ========== ============ ========== ============
Synchronizer                                   800 MHz    800 MHz      1 GHz      1 GHz
                                               settling   MTBF         settling   MTBF
                                               (ps)       (years)      (ps)       (years)
============================================== ========== ============ ========== ============
``u_fault_status.u_clear_request_sync``        1,128      4.0e24       872        1.1e16
``u_registers.u_clear_fault_acknowledge_sync`` 9,881      above 1e100  9,882      above 1e100
``u_registers.u_fault_seen_sync``              9,879      above 1e100  9,883      above 1e100
============================================== ========== ============ ========== ============

The ``clk`` synchronizers set the block's figure. At 800 MHz the largest share is that of
``u_registers.u_config.u_reload_request_sync``, and at 1 GHz that of ``u_core_reset_sync``,
whose first flop reaches the second through 152 ps at SS in the 1 GHz layout. The ``ring_clk``
synchronizers add nothing measurable. The figures are lower than those of section 12.6 because
the 35 ps of uncertainty, 2.7 time constants at SS, divides each of them by about 14, and
because each grade's own layout gives its own delays and skew. They rest on nominal devices of
one cell and one layout of each grade, and the reset pins' rate is an assumption. FF was not
simulated.

14 Spare Cells
==============

The GPU carries 96 copies of the unit, so a fix found after tape-out should be possible in
metal only, without new base masks. Revision B therefore places spare cells in islands over the
standard-cell area of both grades. A spare is placed, tied and clocked in the base layers, and
a later change in metal only connects it.

14.1 Island
-----------

Each island holds 16 logic cells and 2 tie cells, all LVT cells of the approved list. The mix
of one island is listed below with the reason for each role.

========= ========================= ===== ==================================================================
Role      Cell                      Count Reason
========= ========================= ===== ==================================================================
``inv1``  ``INVx1_ASAP7_75t_L``     1     inverted enable or select
``inv4``  ``INVx4_ASAP7_75t_L``     1     inverter that drives a longer wire
``buf2``  ``BUFx2_ASAP7_75t_L``     1     local buffer, delayed flag
``buf4``  ``BUFx4_ASAP7_75t_L``     1     port or long-wire buffer (ECO 1 at 1 GHz needed 7 port buffers,
                                          which are BUFx4)
``nand2`` ``NAND2x1_ASAP7_75t_L``   2     decode terms
``nor2``  ``NOR2x1_ASAP7_75t_L``    2     decode terms
``aoi21`` ``AOI21x1_ASAP7_75t_L``   1     gated set or clear term, half of a multiplexer
``aoi22`` ``AOI22x1_ASAP7_75t_L``   1     two-input select, as in a read multiplexer (ECO 1 replaced one)
``oai21`` ``OAI21x1_ASAP7_75t_L``   1     gated hold term
``xor2``  ``XOR2x1_ASAP7_75t_L``    1     toggle or compare
``hold``  ``HB1xp67_ASAP7_75t_L``   1     hold delay for a new short path (hold at FF was +3.6 ps at 800 MHz
                                          in release 1.3)
``scan``  ``SDFHx1_ASAP7_75t_L``    2     register on a chain of its domain, so that a metal-only ECO that
                                          uses it leaves the chains as they are
``sync``  ``DFFHQNx1_ASAP7_75t_L``  1     synchronizer stage, kept off the chains as the synchronizer flops
                                          are
``tie``   ``TIELOx1_ASAP7_75t_L``   2     the island's own ties for every gate input and flop data input
========= ========================= ===== ==================================================================

An island therefore holds 13 gates and 3 flops. There are no spare clock gates, because a
clock gate added in metal would change the clock tree.

14.2 Pool size
--------------

The pool is sized from ECO 1 at 1 GHz, the larger of the two grades' changes, which needed 98
gates, 7 port buffers and 10 flops, six of them synchronizer stages. The pool holds at least
three times each of those, which gives the least number of islands listed below.

=============================== =============== ============ ============== ==============
Cells                           ECO 1 at 1 GHz  Least pool   In one island  Least islands
=============================== =============== ============ ============== ==============
gates, port buffers included    105             315          13             25
flops                           10              30           3              10
plain flops                     6               18           1              18
=============================== =============== ============ ============== ==============

The gates set the least number at 25 islands, whose ``buf4`` cells also cover three times the
7 port buffers. The grid of section 14.3 gives about 1% of the logic cells, more than that
least number. The number placed on each grade comes from the floorplan query over the placed
registers and is reported by the placement stage, so it moves with the placement. The layouts of
revision D hold 61 islands at 800 MHz and 68 at 1 GHz (793 and 884 gates, 183 and 204 flops),
whose 1,098 and 1,224 cells take 145 and 162 um2, 0.32 and 0.36% of the core, and every register
lies within 21.2 um (800 MHz) and 21.8 um (1 GHz) of an island (Runs 68 and 69). Run 51: Spare Cell
Islands, Revision B gives the method's figures on revision B, with 60 islands on both grades.
With the islands and ECO 1's logic, the routed utilization must stay at most 54% at both grades
(section 12.4).

14.3 Placement
--------------

Islands stand on a regular grid of 30 um over the core. The grid is 15 um over the register
block and the ring node at the south edge (the registers of ``u_registers``) and over the result
register at the east edge (``u_resolve.u_drain.g_result``), because register and status fixes
land there. A point of the dense grid is kept only where at least eight registers of its region
lie within 15 um of it. Each island takes the free box of three rows nearest its point, outside
the macros, their halos and the monitor keep-out. A grid point with no free box within 10 um,
deep inside a macro, is dropped, and so is a point whose island would stand within 12 um of
one already placed. Every register of the unit must lie within 25 um of an island's centre,
and an island is added beside any register that is left farther away. The grid, the free
sites, the regions and the registers are found by query from the floorplan, never from a list
of coordinates.

The spares are created after global placement, before repair, scan stitching and the clock
tree, so that detailed placement, the chains, the clock tree and routing all see them.

14.4 Connections
----------------

The connections of each kind of spare are listed below.

=================== ================================ ============ ============================ =================
Spare               Inputs                           Output       Clock pin                    Scan chain
=================== ================================ ============ ============================ =================
gates               tied low through the island's    open         none                         none
                    ties
scan flops          data input tied low              on the chain the domain's clock net       a chain of its
                                                                  before the tree is built     domain
plain flop          data input tied low              open         the domain's clock net       none
                                                                  before the tree is built
ties                none                             the island's none                         none
                                                     gate and
                                                     flop inputs
=================== ================================ ============ ============================ =================

Each island is clocked from the domain of most registers within 15 um of it, which is ``clk``
everywhere on both grades, and the six islands with the most ``ring_clk`` registers near them,
beside the ring node, are clocked from ``ring_clk``. ECO 1 put six of its ten flops on
``ring_clk``, and six islands hold three times as many. A spare flop's clock pin is on its
domain's clock net before the tree is built. The clock tree stage then puts it on its nearest leaf
net, so the tree balances it and a metal-only ECO that uses it adds no clock sink. The spare
scan flops are stitched into the chains of their domain, and the spare plain flop stays off
them, as the synchronizer flops do.

The spare gates and ties are marked so that no repair, resizing or sweep changes or removes
them, and every sweep of the flow also skips marked instances and instances whose names start
with ``spare_``. The spare flops are not marked, because a marked flop on a clock net stops the
clock tree builder. The equivalence run of the flow leaves the spares out of its copy of the
placed netlist and ties each spare scan flop's scan output low in its place, which the chain
flop behind it reads only with ``scan_en`` high. The equivalence checker's own treatment of
unread registers as spares needs every register of the design to have a reset, which this
design does not.

Every spare is named ``spare_<island>_<role>_<index>``, with the role of section 14.1, so that
the frozen check of a metal-only ECO can name the spares. The plain flop's role ``sync`` puts
its name with those of the synchronizer flops, which the scan stitching skips by name.

14.5 Count and use
------------------

The finish stage counts the spares of the final layout by cell and by island, and fails on a
shortfall of any island against the mix of section 14.1.

A metal-only ECO on revision B connects spares and adds wires, and leaves the base layers as
they are. It needs a stage of its own, because the functional ECO stage of section 13.4 inserts
cells and removes fill, and because the marks on the spare gates must be lifted before they can
be rewired.
