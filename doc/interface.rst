===================================
Texture Residency Unit Interface
===================================

1 Ports
=======

The texture residency unit takes quads of four texture taps from the texture processor and
returns, for each tap, the physical tile, the LOD used and a residency status to the texel
cache. It asks the MMU for translations that it does not hold, takes fills and table updates
from the MMU, and is configured over the chip's register ring.

The ports are listed below. Budgets are external delays against the mean clock arrival in the
functional mode. The budgets of ``req_ready`` and ``res_ready`` are the project's own, and the
others are the specification's limits.

================== ==== ===== ===== ============ ========================================
Port               Dir  Width Edge  Clock        Budget
================== ==== ===== ===== ============ ========================================
``clk``            in   1     south              1.25 ns period
``rst_n``          in   1     south              asynchronous, synchronized in the unit
``ring_clk``       in   1     south              10 ns period, asynchronous to ``clk``
``ring_rst_n``     in   1     south              asynchronous, synchronized in the unit
``req_valid``      in   1     west  ``clk``      500 ps in
``req_quad``       in   256   west  ``clk``      500 ps in
``req_ready``      out  1     west  ``clk``      500 ps out
``res_valid``      out  1     east  ``clk``      560 ps out
``res_quad``       out  192   east  ``clk``      560 ps out
``res_ready``      in   1     east  ``clk``      560 ps in
``miss_valid``     out  1     north ``clk``      650 ps out
``miss_data``      out  64    north ``clk``      650 ps out
``miss_credit``    in   1     north ``clk``      650 ps in
``fill_valid``     in   1     north ``clk``      650 ps in
``fill_data``      in   128   north ``clk``      650 ps in
``fill_credit``    out  1     north ``clk``      650 ps out
``ring_in_valid``  in   1     south ``ring_clk`` 4 ns in
``ring_in_data``   in   8     south ``ring_clk`` 4 ns in
``ring_out_valid`` out  1     south ``ring_clk`` 4 ns out
``ring_out_data``  out  8     south ``ring_clk`` 4 ns out
``scan_en``        in   1     south both         4 ns in, shift mode only, low in functional mode
``scan_in``        in   8     south chain's      4 ns in, shift mode only
``scan_out``       out  8     south chain's      4 ns out, shift mode only
================== ==== ===== ===== ============ ========================================

Every output is driven from a flop. Only a reset gate follows the handshake and credit flops,
and the gate is driven by the last flop of the reset synchronizer, so every output changes only
after a clock edge, also when a reset is asserted (section 7). Scan chains 0 to 6 shift on ``clk``
and chain 7 on ``ring_clk``, both at 100 MHz. In the functional mode ``scan_en`` must be low,
``scan_in`` is ignored and ``scan_out`` is 0 in the RTL.

2 Request Port
==============

A quad transfers at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both
high. ``req_ready`` is a flop and does not depend on ``req_valid`` in the same cycle.
``req_quad`` is sampled only at a transfer. ``req_ready`` is low during a reset and after it
(section 7), during a commit (section 6.4), for the bubbles of each fill-port message, and while
the unit has no free replay slot or no room in its input registers. With ``res_ready`` held low,
the unit accepts 65 quads: 64 in the replay slots and one in the result register.

The fields of ``req_quad`` are listed below, with ``i`` the tap (0 to 3).

==================== ====================== ======================================================
Field                Bits                   Meaning
==================== ====================== ======================================================
u[13:0]              ``45i+13 : 45i``       level-0 texel column of tap ``i``
v[13:0]              ``45i+27 : 45i+14``    level-0 texel row
layer[8:0]           ``45i+36 : 45i+28``    array layer
lod[7:0]             ``45i+44 : 45i+37``    requested LOD, unsigned 4.4 (integer part lod[7:4])
handle[11:0]         ``191 : 180``          texture handle, shared by the four taps
format[3:0]          ``195 : 192``          tile shape index, shared
tail_lod[3:0]        ``199 : 196``          first integer LOD of the packed mip tail, shared
reserved             ``255 : 200``          ignored
==================== ====================== ======================================================

3 Result Port
=============

3.1 Fields
----------

A result transfers at a rising edge of ``clk`` at which ``res_valid`` and ``res_ready`` are both
high. Once ``res_valid`` is high it stays high, and ``res_quad`` stays unchanged, until the
transfer. The fields of lane ``i`` (0 to 3) of ``res_quad`` are listed below.

=============== ===================== ===================================================================
Field           Bits                  Meaning
=============== ===================== ===================================================================
tile[27:0]      ``48i+27 : 48i``      physical 64 KB tile, 0 unless the status is 0, 1 or 2
lod[7:0]        ``48i+35 : 48i+28``   LOD of the lookup that completed the lane, 4.4
status[2:0]     ``48i+38 : 48i+36``   status code
reissues[2:0]   ``48i+41 : 48i+39``   number of reissues the lane took
zero            ``48i+47 : 48i+42``   0
=============== ===================== ===================================================================

The status codes are listed below. Codes 5 to 7 never occur.

==== ================= ======================================================================
Code Name              Meaning
==== ================= ======================================================================
0    resident          the tile of the clamped LOD is resident
1    resident coarser  a tile became resident after one or more reissues
2    mip tail          the key named the packed tail tile and it is resident
3    nonresident       the tile was still nonresident when the reissues reached the limit
4    fault             the packed tail tile answered nonresident
==== ================= ======================================================================

The LOD of a lane is the tap's LOD clamped to the minimum LOD of its region, or
``{lod_int + n, 4'h0}`` after ``n`` reissues. The full rules, with the key and the region index,
are in Texture Residency Unit Specification, sections 2 and 3, and the reference model computes
them.

3.2 Order
---------

Results leave in acceptance order. Every accepted quad gets exactly one result, with all four
lanes together, unless ``rst_n`` is asserted before it leaves.

3.3 Hit latency
---------------

The hit latency is the number of ``clk`` edges from the edge at which a quad transfers to the
edge at which its result transfers. It is 9 plus the number of passes the quad takes, at most
13. It holds when ``res_ready`` is high, no older quad is in the unit, no fill-port message or
commit is being served, and every lookup of the quad hits in the cache without a reissue.

The number of passes is the largest number of distinct keys that the quad's four taps place in
any one bank. Lanes with equal keys share one lookup. A footprint across a tile corner, whose
four tiles differ in the lowest bit of their tile coordinates, falls in four banks and takes
one pass.

4 Miss Port
===========

``miss_valid`` is high for one cycle for each message. Bit 63 of ``miss_data`` gives the kind of
message, as listed below.

========== ================================ =======================================================
Kind       ``miss_data``                    Meaning
========== ================================ =======================================================
miss       ``{1'b0, 22'b0, key[40:0]}``     the unit asks for the translation of the virtual tile
                                            key of Texture Residency Unit Specification, section 3.1
completion ``{1'b1, 47'b0, number[15:0]}``  every translation change up to number ``number`` is
                                            complete
========== ================================ =======================================================

The unit holds four miss credits after ``rst_n``. Each message of either kind uses one. The unit gains one
credit for every cycle in which ``miss_credit`` is high, and the MMU must return a credit only
for a message that it has taken, so the unit never holds more than four. ``miss_valid`` is never
high without a credit.

The unit sends at most one miss for a key until a FILL for that key has been taken. After an
INVALIDATE or INVALIDATE_ALL of a key that lanes still wait on, it sends the key again.

A translation change is a MAP_WRITE, INVALIDATE or INVALIDATE_ALL. The changes are numbered in
the order in which they take effect, from 1 after ``rst_n``, modulo 65,536. A change is complete
when it has taken effect and every quad accepted before it took effect has left the result port.
A completion with number ``n`` reports that every change up to ``n`` is complete, so the MMU may
then reuse a physical tile that those changes removed or replaced. Completions are sent in
order, and one completion can cover several changes. A change can also wait for quads accepted
after it, when a later change joins its group, but every change is covered by a completion once
the quads in the unit at the last change of its group have left, as long as miss credits
return. A completion is sent ahead of a waiting miss. The MMU must keep fewer than 32,768
changes without a completion, so that change numbers compare correctly across the wrap. Changes in flight when
``rst_n`` is asserted get no completion, because the MMU is reset with the unit.

5 Fill Port
===========

``fill_valid`` is high for one cycle for each message. The MMU holds four fill credits after
``rst_n``, the depth of the unit's fill buffer, and each message uses one. The unit pulses
``fill_credit`` for one cycle for each message that it takes out of the buffer, whatever its
opcode.

The opcode is ``fill_data[127:124]``. The opcodes are listed below with their fields. Bits not
named are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Opcode
     - Message
     - Fields
     - Effect
   * - 1
     - FILL
     - key[40:0] ``[40:0]``, tile[27:0] ``[68:41]``, resident ``[69]``
     - Installs the translation and wakes the lanes waiting on the key.
   * - 2
     - MAP_WRITE
     - as FILL
     - Replaces the translation of a cached key and of a filled miss entry. Allocates nothing.
   * - 3
     - INVALIDATE
     - key[40:0] ``[40:0]``
     - Removes the key. Lanes still waiting on it ask again.
   * - 4
     - INVALIDATE_ALL
     - none
     - Removes every key. Lanes still waiting ask again.
   * - 5
     - REGION_WRITE
     - word address[7:0] ``[7:0]``, data[31:0] ``[39:8]``
     - Writes one word of the minimum-LOD map.
   * - 0, 6 to 15
     - ignored
     - none
     - None. A credit is still returned.

Messages take effect one at a time, in arrival order. A REGION_WRITE word holds the minimum LODs
of eight regions, region ``8 x address + e`` in bits ``[4e+3:4e]``. The reset sweep after
``rst_n`` writes zero to every word, so a region that the MMU has not written clamps no LOD.
Messages that arrive during the sweep wait in the fill buffer until it has finished. A FILL that answers no miss, because no miss-queue entry holds its key, is only installed.
It wakes no lane and changes no entry, and like any FILL it is counted by counter 7 and returns
a credit.

6 Register Ring
===============

6.1 Frames
----------

The ring is a daisy chain of nodes on ``ring_clk``, 8 bits wide. A frame is three consecutive
bytes with ``ring_in_valid`` high, listed below. A byte that follows a cycle with
``ring_in_valid`` low always starts a new frame, and that gap is the only way a node finds the
start of a frame.

==== ============================ ====================================
Byte Bits                         Content
==== ============================ ====================================
0    ``{done, hops[6:0]}``        header
1    ``{write, address[6:0]}``    register access
2    ``data[7:0]``                write data, or read data on return
==== ============================ ====================================

Each node passes the ring through one ``ring_clk`` register stage, so ``ring_out_valid`` and
``ring_out_data`` follow the input one edge later. A node handles a frame as listed below.

============ ============ =============================================================================
done         hops         Action
============ ============ =============================================================================
1            any          forwarded unchanged
0            not 0        forwarded with hops - 1
0            0            for this node: a write updates the register, a read replaces the data byte
                          with the register's value, and the frame leaves with done = 1 and
                          hops 0 (header 0x80)
============ ============ =============================================================================

A write takes effect at the edge that takes the data byte. A frame cut short by
``ring_in_valid`` low writes nothing.

After a ring reset the node parses and forwards nothing until it has seen ``ring_in_valid`` low
at an edge, the last edge of the reset included (edge 2 in section 7). Every byte before that
gap is dropped, with ``ring_out_valid`` low. A stream of back-to-back frames that runs through
the reset is therefore lost up to its first gap, including frames of that stream that start
after the reset, because the node cannot tell their headers from data bytes.

6.2 Register map
----------------

The registers are 8 bits wide and are listed below.

============== ================= ====== ======== ========================================================
Address        Name              Access Reset    Meaning
============== ================= ====== ======== ========================================================
0x00 to 0x0F   SHAPE[f]          rw     0x77     ``{height_log2[7:4], width_log2[3:0]}`` of format f
0x10           REISSUE_LIMIT     rw     0x03     bits 2:0, 0 to 7; bits 7:3 read 0
0x11           CONTROL           w      \-       bits 3:0 as listed below, bits 7:4 ignored, reads 0
0x12           STATUS            r      0x00     bits 4:0 as listed below, bits 7:5 read 0
0x20 to 0x3F   COUNT[k] byte b   r      0x00     bits 8b+7:8b of the snapshot of counter k, at 0x20 + 4k + b
other          none              r      0x00     reads 0, writes ignored
============== ================= ====== ======== ========================================================

SHAPE and REISSUE_LIMIT are the working registers. A COMMIT copies them into the committed
configuration, a second register set in the ring node that software cannot read, and the core
loads only the committed configuration. The reset values of both sets apply when both domains
are reset. A ring reset alone loads both from the configuration in force in the core
(section 6.5).

The CONTROL bits are listed below. Each bit acts when a write of 1 to it is taken, and a write
of 0 to it does nothing.

=== =============== ===========================================================================
Bit Name            Action of a write of 1
=== =============== ===========================================================================
0   COMMIT          copies SHAPE and REISSUE_LIMIT into the committed configuration and loads
                    the core from it (section 6.4)
1   SNAPSHOT        copies the eight counters into the COUNT registers (section 6.4)
2   CLEAR           clears STATUS bit 3
3   CLEAR_FAULT     clears STATUS bit 4 (section 9.2)
=== =============== ===========================================================================

The STATUS bits are listed below. Writes to STATUS are ignored.

=== =================== ========================================================= ===============================================
Bit Name                Set                                                       Cleared
=== =================== ========================================================= ===============================================
0   commit pending      a COMMIT is taken, and from the release of ``rst_n``      the core's acknowledge reaches the ring, or a
                        until the core's load lands                               ring reset cancels the commit
1   snapshot pending    a SNAPSHOT is taken                                       the COUNT registers are loaded, or a ring reset
2   read-back pending   ``ring_rst_n`` is asserted                                the read-back from the core has landed
3   configuration lost  a ring reset cancels a pending commit, or a write to      a write of 1 to CONTROL bit 2, or a read-back
                        SHAPE or REISSUE_LIMIT or a COMMIT is ignored because     from a core that has not loaded a configuration
                        bit 2 is set                                              since its reset
4   tail fault seen     a result with a lane of status 4 (fault) is transferred   a write of 1 to CONTROL bit 3, or ``rst_n``
                        (section 9.1)                                             (sections 9.2 and 9.3)
=== =================== ========================================================= ===============================================

Bit 3 stays set through later commits and through a ring reset alone, so software that finds
it set must write its configuration again, commit it and clear the bit. Bits 0 and 2 are never
read as 1 together. Bit 4 is held in the ``clk`` domain and read through a synchronizer, and its
set, clear and reset rules are given in section 9.

STATUS bit 4 and CONTROL bit 3 came with ECO 1, which added them to release 1.2's layouts of
both grades in release 1.3. From revision B (release 2.0) they are part of the base RTL, so
every layout of revision B has them. On release 1.2's layouts STATUS bit 4 reads 0 and CONTROL
bit 3 is ignored.

6.3 Counters
------------

The eight counters are 32 bits wide, count in the ``clk`` domain, wrap, and are cleared by
``rst_n``. They are listed below.

=== ==================== ===========================================================================
k   Counter              Counts
=== ==================== ===========================================================================
0   quads                quads accepted
1   passes               lookup passes issued, bank writes and sweeps not included
2   hits                 lanes whose bank lookup hit, each lane of a shared lookup counted
3   misses               lanes whose bank lookup missed
4   reissues             reissues, one for each step of a lane's LOD
5   replays              lanes sent back to lookup from the replay buffer, for any reason
6   conflict passes      passes after the first of a work item
7   fills                FILL messages taken
=== ==================== ===========================================================================

Counters 0, 4 and 7 are exact functions of the traffic. When a snapshot is taken with no quad in
the unit, counter 4 equals the sum of the reissues fields of every result since ``rst_n``. The
other counters depend on the timing of fills and on the cache's contents.

6.4 Commit and snapshot
-----------------------

The core works from its own copy of the configuration. Writing 1 to CONTROL bit 0 copies SHAPE
and REISSUE_LIMIT into the committed configuration at the edge that takes the write, sets STATUS
bit 0 and sends a commit to the core. The core stops acceptance (``req_ready`` low), waits until
every accepted quad has left its replay slot, copies the committed configuration into its copy
and acknowledges, and STATUS bit 0 clears when the acknowledge reaches the ring. The oldest
quad's slot frees when its result loads the result register, so the commit can finish while the
last result still waits at the port with ``res_ready`` low. That result is final, and every quad
still sees one configuration. The commit finishes only once the MMU has answered the misses of
the quads in the unit. While STATUS bit 0 is set, a write of 1 to CONTROL bit 0 is ignored, and
writes to SHAPE and REISSUE_LIMIT change only the working registers, which take effect at the
next commit.

Writing 1 to CONTROL bit 1 sets STATUS bit 1 and sends a snapshot request to the core. The core
copies all eight counters at one edge into held registers, and the ring copies them into the
COUNT registers, after which STATUS bit 1 clears. A second SNAPSHOT while bit 1 is set is
ignored. With ``clk`` at its functional period, bit 1 clears at the third ``ring_clk`` edge
after the edge that takes the SNAPSHOT, or by the fifth when the previous snapshot completed
within the two edges before it, so a read whose data byte is taken at the sixth edge or later
finds it clear.

A core reset neither cancels nor delays a snapshot, because the core answers the request also
while it is held in reset. This holds for a SNAPSHOT pending when ``rst_n`` is asserted and for
one written while the core is held in reset, and the bound above still holds. COUNT then holds
all eight counters as they stood at one ``clk`` edge: the counts from before the reset, zero, or
the counts since the reset, depending on the edge at which the request reaches the core.

The bits of one CONTROL write act at the same edge. A COMMIT and a CLEAR in one write start the
commit and clear STATUS bit 3. While STATUS bit 2 is set, a COMMIT is ignored and sets bit 3,
also when the same write has CLEAR.

6.5 Ring reset and read-back
----------------------------

A ring reset alone leaves the core and its traffic unchanged, and the ring registers then read
back the configuration in force in the core. ``ring_rst_n`` sets STATUS bit 2 and asks the core
for its copy. The core answers both while it runs and while it is held in reset, and its answer
loads SHAPE and REISSUE_LIMIT and the committed configuration at one ``ring_clk`` edge, after
which bit 2 clears. A core that has not loaded a configuration since its own reset answers with the
reset values, which it then holds. The read-back needs at most three ``ring_clk`` edges and four
``clk`` cycles, so with ``clk`` at its functional period it has landed before the first frame
that the node takes after a reset of at least three edges. It repeats at every ``ring_clk`` edge
until ``ring_rst_n`` is released, so ``rst_n`` asserted at any time before that release is a
reset of both domains. A core reset that must keep the configuration waits until ``ring_rst_n``
has been released and STATUS bit 2 reads 0. Software must nonetheless find bit 2
clear before it writes SHAPE, REISSUE_LIMIT or CONTROL bit 0 after a ring reset. Such writes
while bit 2 is set are ignored and set STATUS bit 3, and a SNAPSHOT or a read is served as
usual.

A commit pending when ``ring_rst_n`` is asserted is cancelled. The core drops the copy and
takes quads again. If the core has loaded a configuration since its own reset, the read-back
sets STATUS bit 3. The core may have taken the commit in the last ``ring_clk`` cycles before the
reset, and SHAPE and REISSUE_LIMIT then read back its values, so bit 3 can also be set for a
commit that took effect. A ring reset whose read-back finds the core in reset, or before the
load that follows its reset, acts as a reset of both domains. Both ring register sets take their
reset values, a commit pending in the ring is lost, and bit 3 is cleared.

The COUNT registers read 0 after a ring reset until the next SNAPSHOT completes.

7 Reset Behaviour at the Ports
==============================

``rst_n`` is synchronized by two flops, for both assertion and release, so the clock must run
while it is asserted, and it must stay low for at least three ``clk`` edges. If it falls at least
a setup time before a ``clk`` edge (edge 1), the core enters reset at edge 2, and the handshake
and credit outputs are low from edge 2. A transfer at edge 1 or 2 is taken by logic that is
then reset. If ``rst_n`` rises at least a setup time before a ``clk`` edge (edge 1), the core
leaves reset at edge 2, and edge 3 is the first at which the unit takes a transfer.
``ring_rst_n`` is synchronized the same way on ``ring_clk``. The ports behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - While the reset is asserted
     - After the reset ends
   * - ``req_ready``
     - low from edge 2
     - Low for at least the 256 cycles of the reset sweep, which clears every tag and data word
       of the cache and every word of the minimum-LOD map, and until the configuration load has
       finished. With ``ring_rst_n`` high, it rises at most 300 cycles after the core leaves reset
       (edge 2), plus the bubbles of each fill-port message taken before it rises (section 8):
       256 for an INVALIDATE_ALL, 3 for a FILL, MAP_WRITE or INVALIDATE and 1 for a REGION_WRITE.
       If ``ring_rst_n`` is released after the core leaves reset, the load waits for the ring,
       and ``req_ready`` rises at the later of that bound and six ``ring_clk`` cycles after
       ``ring_rst_n`` rises.
   * - ``res_valid``
     - low from edge 2
     - Low until the first result.
   * - ``miss_valid``
     - low from edge 2
     - May rise, with four credits.
   * - ``fill_credit``
     - low from edge 2
     - Pulses for messages taken.
   * - ``fill_valid``
     - ignored from edge 2, the message is lost
     - Taken from edge 3, and held in the fill buffer until the reset sweep has finished.
   * - ``miss_credit``
     - ignored
     - Counted from edge 3.
   * - ``ring_out_valid``
     - low from edge 2 of ``ring_clk`` (``ring_rst_n``)
     - Forwards frames that start from edge 3 and follow a cycle with ``ring_in_valid`` low at
       edge 2 or later (section 6.1).
   * - ``ring_in_valid``
     - ignored (``ring_rst_n``), except that a low level at the last edge in reset (edge 2 after
       the release) counts as the gap of section 6.1
     - As above.

A core reset alone drops every quad in flight without a result, clears the miss queue, the fill
buffer, the counters and the tail fault flag (section 9.3), and restores four credits on each
credit port. The MMU's side of both
credit ports must be reset with ``rst_n``. The cache and the minimum-LOD map are cleared, so
every lookup misses until its fill arrives, and every region clamps nothing until it is written.
The core reloads its configuration from the committed configuration, so SHAPE and REISSUE_LIMIT
writes made since the last commit stay in the working registers and do not take effect. A commit
pending at the reset completes with that load, and STATUS bit 0 then clears.

A ring reset alone leaves the core and its traffic unchanged. SHAPE and REISSUE_LIMIT, and the
committed configuration, take the configuration in force in the core by the read-back of
section 6.5, which does not wait for ``rst_n``. After both resets, ``ring_rst_n`` may be
released first and the ring configured and committed while ``rst_n`` is still asserted. STATUS
bit 0 then stays set, and the load that follows the core's reset takes the committed
configuration and clears it. A frame in the node when the reset is asserted is lost, and so is
the rest of a back-to-back stream (section 6.1).

8 Ordering
==========

The outcome wherever two requests meet on one address or resource is listed below. A lane's
effect point is the issue of its lookup pass. A fill-port message's effect point is the issue of
its write-back slot, or of the first slot of the sweep for INVALIDATE_ALL.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two lanes of a quad on one key
     - One lookup, led by the lower-numbered lane. Both lanes take that lookup's outcome, and
       each reports its own LOD. Both are counted as hits or misses. Keys keep the low 8 tile
       bits, so two lanes can share a key at one LOD and not one LOD coarser. Lanes that reissue
       follow their own coarser keys, which differ when the shared key aliased.
   * - Two keys of a quad in one bank
     - Separate passes in consecutive cycles, the lower-numbered leader first. The results do not
       change, and the hit latency grows by one cycle for each extra pass.
   * - Two quads on one key
     - Each looks the key up. Both complete with the same translation unless a fill-port message
       takes effect between their lookups.
   * - A lookup and a bank write on one set
     - They never overlap. A lookup issued before the write's first slot sees the old entry, and
       one issued after its write-back sees the new entry.
   * - A FILL, then an INVALIDATE of the same key
     - Lanes that completed with the fill's translation before the INVALIDATE took effect keep
       it. Lanes still waiting on the key cause a new miss and complete with the next FILL.
   * - An INVALIDATE, then a FILL of the same key
     - The key ends cached with the fill's translation.
   * - A REGION_WRITE and a quad in the region stage
     - Quads accepted before the write's ``fill_credit`` pulse read the old word, and quads
       accepted with it or later read the new word.
   * - A ring write and a commit during traffic
     - Writes change only the ring registers. Each quad uses the configuration in force at its
       accepting edge. Quads accepted before ``req_ready`` falls for the commit use the old one,
       and quads accepted after it rises again use the new one. Writes to SHAPE and
       REISSUE_LIMIT while the commit is pending change only the working registers, and a
       second COMMIT while it is pending is ignored.
   * - A commit pending when ``ring_rst_n`` is asserted
     - The commit is cancelled and the core takes quads again. The read-back sets STATUS bit 3
       unless the core has not loaded a configuration since its reset (section 6.5).
   * - A ring write or COMMIT while the read-back is pending
     - Ignored, and STATUS bit 3 is set. A read returns the register as it stands.
   * - A counter read while it counts
     - COUNT reads the last snapshot, in which all eight counters come from one ``clk`` edge.
       Counting goes on without loss.
   * - A FILL that answers no miss
     - The translation is installed, no lane wakes, counter 7 counts it and a credit returns.
   * - A second miss to a key already outstanding
     - The lane waits on the same entry. No second miss message is sent, and every waiting lane
       completes with the one FILL.
   * - Quads in flight while an INVALIDATE, INVALIDATE_ALL or MAP_WRITE takes effect
     - Lanes whose lookup or translation came before the effect point may complete with the old
       translation. Every lane of a quad accepted after the message's ``fill_credit`` pulse sees
       the new state. The completion that covers the message (section 4) is sent only after every
       quad accepted before the message took effect has left, so the MMU may reuse the tile that
       the message removed once that completion arrives.
   * - A lane that misses while the miss queue is full
     - The lane waits without an entry and is looked up again when any entry frees. Its result
       does not change.
   * - A quad and a fill-port message at the accept stage
     - The message takes its bubbles first, with ``req_ready`` low. It never delays a quad
       already accepted.
   * - A fault result and a CLEAR_FAULT on the tail fault flag, or two CLEAR_FAULT writes
     - Section 9.2 gives the outcome, by the clear edge and the pending clear.

9 ECO 1: Tail Fault Status
==========================

A tail fault is a result lane with status 4 (fault): the packed mip tail answered nonresident,
although the driver keeps the tail resident. The unit reports it on the register ring by a
sticky flag, STATUS bit 4, with its own clear, CONTROL bit 3. This section gives the flag's
rules, which hold at both speed grades. Both bits are part of the register map of section 6.2,
which notes the revision that brought them. They change no port, pin or budget, and no rule of
sections 1 to 8 for the other registers.

9.1 Registers
-------------

The two register bits are listed below. STATUS bits 7:5 read 0, and CONTROL bits 7:4 are
ignored.

======== === =============== ====== =========================================================
Register Bit Name            Reset  Meaning
======== === =============== ====== =========================================================
CONTROL  3   CLEAR_FAULT     \-     write 1 to clear STATUS bit 4; reads 0
STATUS   4   tail fault seen 0      set once a result with a fault lane has been transferred
                                    since the last clear or ``rst_n``
======== === =============== ====== =========================================================

The flag behind STATUS bit 4 is set at every ``clk`` edge that transfers a result (``res_valid``
and ``res_ready`` high) in which at least one lane's status field is 4. It is cleared by a write
of 1 to CONTROL bit 3 (section 9.2) and while the core is held in reset by ``rst_n``. CONTROL
bit 2 keeps its meaning and clears only STATUS bit 3, and bit 3 clears only bit 4, so a write
of 0x0C clears both. Nothing else changes bit 4: neither a COMMIT, a refused write nor a
read-back. CLEAR_FAULT is not a configuration write, so it is taken also while STATUS bit 2 is
set.

9.2 Reading and clearing the flag
---------------------------------

The flag is held in the ``clk`` domain. STATUS bit 4 returns it through a two-flop synchronizer
on ``ring_clk``, so a read whose data byte is taken at ``ring_clk`` edge R returns the flag as
sampled at edge R - 2. A fault result transferred at ``clk`` edge F is therefore seen by every
read whose data byte is taken at the fourth ``ring_clk`` edge after F or later, until a later
clear takes effect.

A write of 1 to CONTROL bit 3 is taken at the edge W that takes its data byte, and reaches the
flag through a request and acknowledge handshake. The request rises at W, and the core takes the
clear at exactly one ``clk`` edge C, the third or fourth ``clk`` edge after W. The flag is 0 after
C, unless a fault result is transferred at C or later: such a result sets the flag again, so no
fault after a clear is lost. The acknowledge returns to the ring at W + 2, the request falls at
W + 3 and the handshake ends at W + 5, after the acknowledge has fallen.

A CLEAR_FAULT written while a handshake is in flight (W + 1 to W + 5, which the three-byte frames
make W + 3 to W + 5) is held as one pending clear and sent at W + 6. Further writes while it is
held merge into it, because its clear edge follows all of them, and a CLEAR_FAULT taken at
W + 6 joins the clear sent at that edge. The bounds below hold at both
grades, for any ``clk`` period of at most 1.25 ns with ``ring_clk`` at 10 ns. Each assumes that
no fault result is transferred at or after the clear edge.

======================================================= ==================================================
Case                                                    STATUS bit 4 reads 0 in every read whose data
                                                        byte is taken at
======================================================= ==================================================
lone CLEAR_FAULT at W, no handshake in flight           W + 3 or later, which is the next frame
CLEAR_FAULT at W2 while a handshake is in flight        W2 + 6 or later
======================================================= ==================================================

9.3 Resets
----------

The outcome of each reset for the flag and for a clear in flight is listed below. The request,
the pending clear and the ring side of the handshake are in the ``ring_clk`` domain, and the
flag and the acknowledge in the ``clk`` domain. The synchronizers of the handshake and of the flag
have no reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The flag is 0 while the core is in reset, and a read whose data byte is taken at the
       fourth ``ring_clk`` edge after the core enters reset (edge 2 of section 7) or later returns
       0 until the next fault result. The acknowledge follows the request while the core is in
       reset, so a clear whose request reaches the core during the reset is acknowledged
       without a clear edge, and no clear edge follows the reset for a request taken before
       it. The ring's handshake ends as usual, and a pending clear is then sent and clears the
       flag at one edge.
   * - ``ring_rst_n`` alone
     - The flag is unchanged and bit 4 goes on reading it. A request that has risen was taken
       by the core before the reset can lower it (the reset reaches the request one edge after
       W at the earliest, and C comes within four ``clk`` edges of W), so it clears the flag
       exactly once and is never repeated. A pending clear that has not been sent is dropped:
       software that still needs it writes CLEAR_FAULT again after the reset. A CLEAR_FAULT in
       the first frame after the reset is held until an acknowledge from before the reset has
       fallen, and then sent. That acknowledge falls within three ``ring_clk`` edges of the
       reset's first edge, so after a reset of at least three edges it has fallen before the
       first frame, and the lone clear's bound holds.
   * - Both
     - The flag is 0, a pending clear is dropped, and a read returns 0 once the node serves
       frames again (section 7).
