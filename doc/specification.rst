====================
vlsq specification
====================

vlsq is the memory disambiguation unit of the vector coprocessor. It
accepts RVV loads and stores in program order before their addresses are
known, lets a load run ahead of older stores where the load-wait table
allows it, squashes a load that an older store turns out to overlap, and
sends every element to its L1 bank only once no older store element in
that bank covers the same bytes. It is built in ASAP7 for 850 MHz as one
top level, ``vlsq``, and eight copies of one hardened bank slice,
``vlsq_slice``. The routed unit has 160,537 placed cells, against the
212,000 planned, and 16 SRAMs.

The ports, the registers and every rule that you need to verify the unit
are given in the vlsq interface document. This document
describes how the unit is built and derives its main sizes and margins.


Function
========

The sequencer dispatches one op per cycle over a 64-bit valid/ready port.
An op is a unit-stride, strided or indexed vector load or store with at most
1,024 bits of data and 1,024 bits of indices. Its base and stride arrive
later on the core's two scalar writeback ports, and the indices of an
indexed op on the 512-bit index port. Once its addresses are known, each op
is turned into a byte range and checked against the other ops at range
level in the top. Its elements are then generated, up to eight per cycle,
and each element is checked exactly in the bank slice that owns its 8-byte
chunk (address bits [5:3]). An element that crosses an 8-byte boundary is
checked in the two slices that own its two chunks.

A unit-stride op is cut into aligned 8-byte chunks, so a stream of 128-byte
ops checks eight chunks per cycle and issues one op every two cycles. This
rate is the unit's throughput target.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Module
     - Function
   * - Op queue
     - ``vlsq_opq``
     - 8 entries in age order. Assigns op ids, captures base and stride from
       the writeback ports, selects ops for issue, retires them in order
       from its head, and keeps the safe boundary and the commit, flush and
       squash state.
   * - Range unit
     - ``vlsq_range``
     - Computes the byte range [low, high] of one op per cycle, the
       oldest whose base, stride and, for an indexed op, index minimum
       and maximum are known. An op still waiting for them does not hold
       back younger ones. The result follows 3 cycles after the start.
   * - Index buffer
     - ``vlsq_idxbuf``
     - Takes each indexed op's vector (one or two 512-bit beats), gives the
       minimum and maximum to the range unit and holds the vector for
       address generation. Two vectors deep, with a list of up to 16
       vectors still owed.
   * - Coarse checker
     - ``vlsq_coarse``
     - 8x8 age matrix and range overlap matrix. Issue check for loads and
       the one-cycle squash pick when a store's range resolves.
   * - Load-wait table
     - ``vlsq_lwt``
     - 256 two-bit saturating counters in flops.
   * - Address generation
     - ``vlsq_agu``
     - Up to eight element addresses per cycle, and a second pass for
       elements that cross an 8-byte boundary.
   * - Crossbar
     - ``vlsq_xbar``
     - Routes elements to slices by address bits [5:3] in issue order for
       each slice, with element credits, and returns the verdicts. The
       select for each slice is worked out a cycle ahead and registered.
   * - Register port
     - ``vlsq_regs``
     - Four-phase port on ``reg_clk``. The control register and the
       counters live in the core domain behind a handshake synchronizer.

Four wrappers hold everything that is not plain logic: ``vlsq_sync`` (a
two-flop synchronizer), ``vlsq_clock_gate`` (the kit's
``ICGx1_ASAP7_75t_R``, whose test enable is ``scan_en``), and
``vlsq_rf64x64`` and ``vlsq_rf32x46`` (the SRAMs ``fakeregfile_64x64`` and
``fakeregfile_32x46``, with one clock on both ports and the write mask tied
to ones). The package ``vlsq_pkg`` holds the widths, field positions and
age functions that both levels use.

The index buffer reduces a vector to its minimum and maximum 128 bits a
cycle, through a four-stage pipeline that handles one vector at a time. The
extremes are ready 9 cycles after the last beat of a one-beat vector and 13
cycles after the second beat of a two-beat vector, so an indexed op's range
resolves 12 or 16 cycles after its last beat when its base is known and
neither unit is busy. Dispatch stalls while 15 vectors are owed, which
keeps the list of owed vectors from overflowing.


Range unit
==========

The range of an op runs from its base plus its smallest offset to its base
plus its largest offset plus 2^eew - 1. The range unit computes both ends
as signed numbers wide enough that no sum wraps, and it compares them with
the address space before they reach the coarse checker. The offsets come
from the op's mode.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - Smallest and largest offset
   * - Unit-stride
     - 0 and (vl - 1) x 2^eew
   * - Strided
     - The smaller and the larger of 0 and (vl - 1) x stride. The stride
       is the low 49 bits of its writeback as a signed number, so the
       product fits in 56 bits with its sign.
   * - Indexed
     - The minimum and maximum index from the index buffer. The index
       buffer compares 64-bit indices as signed numbers (2^64 - 8 is -8)
       and indices of 8, 16 and 32 bits as unsigned ones, which are never
       negative.

When the low end is below 0 or the high end above 2^48 - 1, the unit gives
the op the whole address space, 0 to 2^48 - 1, as its range. The op then
overlaps every other op with a known range, and the coarse checker treats
it as any overlap. Without this, an op whose elements wrap past 2^48 - 1 to
low addresses, or below 0 to high ones, would be checked against a range
that misses some of its bytes. Element addresses do not use these sums.
Address generation keeps the low 48 bits of base plus offset.


Address generation
==================

Address generation takes one op at a time, in issue order, into eight lane
registers. A unit-stride op is cut into aligned 8-byte chunks, starting
with the chunk that holds its base, up to eight a cycle. A strided or
indexed op gives a group of up to eight elements a cycle, one per lane.
Each lane holds the chunk's 64-byte line, its target slice (address bits
[5:3]), its byte mask, the op id and the element index. A unit-stride op
uses the chunk number as the element index.

A strided or indexed element whose bytes cross an 8-byte boundary is cut
at that boundary. Its lane carries the chunk of its first byte with the
element's bytes in that chunk, and registers the rest of the mask. After a
group that holds any such element, one more cycle is a second pass, before
the next group. The lanes of the crossing elements are loaded again from
their own registers with the second chunk, with the target slice advanced
by one and the line advanced by one when the first chunk was in slice 7,
and with the registered rest of the mask. The other lanes stay empty in
that pass. Both chunks keep the element's index.

The crossbar sends each slice's lanes in lane order and finishes a pass
before the next, so each slice receives a group's first chunks, then its
second chunks, and then the next group. Issue order for each slice is
kept, and the rules that rest on it hold for second chunks too. An op
stays in the id window while its second chunks are still to be sent. A
group with a crossing element takes two cycles instead of one, and
unit-stride ops never need the second pass, so the throughput target is
not affected.


Bank slice
==========

Slice *i* serves every element whose address bits [5:3] equal *i*. All
eight copies are the same hardened block, with no parameter override.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Structure
     - Storage
     - Content
   * - Store-element buffer
     - flops, ``STORE_ENTRIES`` entries
     - Valid, killed, generation bit, 12-bit partial tag, 8-bit byte
       mask, op id
   * - Store-element store
     - ``fakeregfile_64x64``
     - Address bits [47:6], op id and element index
   * - Load tracker
     - ``fakeregfile_32x46`` and flops, 32 entries
     - Load elements waiting behind a store, with their address, op id,
       element index and mask, and the entry and generation they wait
       for
   * - Input queue
     - flops, 4 entries
     - Elements from the crossbar, returned as element credits
   * - L1 port
     - flops
     - Credit counter (8), request register

``STORE_ENTRIES`` is 64, the top of the accepted range of 40 to 64, as the
first synthesis confirmed (see `Slice outline`_). At 64 a slice holds the
chunks of 32 unit-stride stores of 128 bytes. The entry index is 6 bits at
every size.

The store-element buffer is a circular FIFO in age order. Stores arrive at
a slice in age order, because a store issues only after every older op has
issued, and address generation and the crossbar keep issue order for each
slice. For the same reason every resident entry is older than an arriving
load, so the load check needs no age compare. An assertion checks it.

The partial tag is address bits [17:6] XOR [29:18] XOR [41:30] XOR
[47:42]. Folding the high bits in keeps addresses that differ only above
bit 17 (256 KiB apart) from all aliasing, which would otherwise lengthen the
check.

A load element compares its partial tag and byte mask with every valid
entry that is not killed. The youngest hit is confirmed by reading its full
address from the store-element store. If it proves false, the next hit is
read. After two reads the load waits on the youngest hit still unconfirmed.
This is safe because stores leave in age order, so the wait ends no later
than it would for a true hit. A hit counts as cleared once its entry has
been freed. In E4 to E6 the hits are kept as a vector, and the entry freed
in each cycle is removed from it. An entry cannot be freed and allocated
again within one cycle, so this equals a compare of entry and generation.
The load tracker keeps the entry and generation bit that a load waits on,
and an entry becomes ready when that entry and generation is freed. Once
the youngest hit is cleared, every older hit is too.

A load with no hit left is sent to L1 at once. A load that waits enters
the load tracker, with its address and the upper bits of its element index
in the 32x46 SRAM and the rest in flops.
When its hit clears, the tracker reads the address one cycle ahead and
releases the request.

The head store entry leaves once it is valid and its op id is older than
``commit_seq``. Every op older than ``commit_seq`` is committed or killed,
because the top steps the boundary over killed ids as well. No entry keeps
a committed bit. The compare is exact because dispatch keeps every store
within 64 ids of the newest op and the boundary within 128.
The drain reads the head's address from the 64x64 SRAM in a cycle in which
no load check needs the read port and the tracker releases no load. That
read reserves a credit and the L1 port for the next cycle, and the store
goes out from the SRAM output straight into the request register. A killed
entry leaves without a request and without a credit. The L1 port takes, in
this order of priority: a load released by the tracker, the drained store,
and the load cleared in E6. An E6 load that loses the port or finds no
credit enters the tracker as ready.

Every request carries its op id and element index on ``l1_req_id``,
registered with ``l1_req_data`` from the source that the port takes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Source of the op id and element index
   * - Store
     - The 64x64 word that the drain reads, which already holds both next
       to the address
   * - Load released by the tracker
     - The tracker entry. The op id is in flops. The upper four bits of
       the index use the four spare bits of the 32x46 word and the lower
       three are in flops, 96 flops per slice instead of 224.
   * - Load cleared in E6
     - The E6 stage registers, which carry both from the input

The slice returns an element credit for every input slot that it frees,
killed elements included, and gives no verdict for an element that it has
killed. It stops taking elements from its input queue while the store
buffer or the tracker could overflow with what is already in E3 to E6.
``oldest_valid`` and ``oldest_seq`` report the oldest store in the buffer
or still at the input (input register or queue). They are registered, so
they lag by one cycle. The input must be covered, because a store can wait
there behind loads held for a full tracker for as long as the bank keeps
its credits. An SRAM read and write never address the same word in one
cycle, which an assertion checks.


Pipeline
========

The element check takes at most eight cycles without contention, from
address generation to the verdict registered at the top.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Where
     - Work
   * - E1
     - top
     - Address generation, registered. A unit-stride op gives 8-byte chunks
       from its base (16 aligned chunks take two cycles). Strided and
       indexed ops give one element per lane per cycle, and a group with
       a crossing element takes a second pass. The crossbar
       select for the next cycle is worked out from the same results and
       registered as a one-hot lane choice for each slice.
   * - E2
     - top to slice
     - Crossbar. For each slice, the lowest pending lane whose address
       names that slice leaves the E1 register through an AND-OR
       multiplexer, if the slice has an element credit. The wire along the
       long leg ends in the slice's input register. The E1 register
       advances when every lane has been sent, and lanes of killed ops are
       dropped.
   * - E3
     - slice
     - A store allocates the tail entry (valid, generation toggled, tag,
       mask, op id). A load compares its tag and mask with every entry, and
       the hit vector is registered. A load is held here for one cycle
       while the load in E4 has two or more hits, and this is the only
       stall after the input queue.
   * - E4
     - slice
     - A store writes its SRAM word. A load picks its youngest, second and
       third youngest hits (circular priority from the tail) and launches
       the read of the youngest.
   * - E5
     - slice
     - SRAM read (218 ps typical) and full-address compare. On a match the
       load waits on that entry. On a mismatch with a second hit, the
       second read is launched, and the hold in E3 keeps the read port free
       for it. Otherwise the load is cleared.
   * - E6
     - slice
     - Second compare where needed. A match waits on the second hit, a
       mismatch waits on the third hit if there is one, else the load is
       cleared. The verdict is registered. A cleared load's request is
       registered at the L1 port if the port is free and a credit is held,
       otherwise the load enters the tracker as ready.
   * - E7
     - slice to top
     - Verdict along the long leg, registered at the top.
   * - E8
     - top
     - Verdicts counted, and the count registered.
   * - E9
     - top
     - Count registered again by the register port, at the other end of
       the short leg.
   * - E10
     - top
     - Register counters updated.

E4 to E6 never stall, so every verdict is at the slice's outputs exactly 4
cycles after its element was in E3. The hold in E3 is decided from flops,
so it costs a bubble also when the first read confirms the hit. Every
signal between the top and a slice runs from a flop at one side to a flop
at the other, except ``elem_*``, which pass the E2 multiplexer after the
flop. E2 and E7 each have a full cycle for about 800 um of wire.

At the slow corner a register-to-register path has about 930 ps for logic
and wire, after 35 ps of uncertainty, 5% on-chip variation, clock-to-output
and setup. The squash loop needs two 48-bit magnitude compares, an age mask,
an 8-way pick and the kill, about 550 ps. E3 needs the tag broadcast to 64
entries and the compare, about 350 ps. E2 and E7 need about 800 um of
repeated M6 wire, about 390 ps with LVT repeaters. The SRAMs have only a
typical view, so their paths carry a 10% derate and figures that rest on
them are estimates.


Issue rules
===========

An op issues (starts address generation) under three rules.

1. A store issues only after every older op has issued. Address
   generation takes one op at a time in issue order, so the store's first
   element group follows the last group of every older op, which an
   assertion checks. A store can therefore never fill a slice ahead of an
   older load and block it.
2. A load issues when every older store has issued, or has a known range
   that does not overlap the load's, or has an unknown range and the
   load-wait table lets the load go ahead (``CTRL.predict`` at 1).
3. The crossbar keeps issue order for each slice, so a store's elements
   reach a slice before any younger load's.

Ops leave the op queue in order from its head, each once its addresses are
generated. A load at the head is always older than the safe boundary,
because every older store has left before it with its range known. Commit
reaches the slices as an age boundary, so no op has to stay in the op queue
until commit. Holding loads until commit would give about 0.44 ops
or 7.1 checks per cycle with an L1 latency of four cycles, which misses the
throughput target.


Squash, flush and the safe boundary
===================================

The squash loop is one cycle. When a store's range resolves, it is compared
with the range of every younger issued load, including a load that issues
in the same cycle. The oldest overlap is picked through the age matrix and
registered. In the next cycle ``squash_valid`` and ``squash_id`` report
it, and at the end of that cycle the load and every younger op are killed
in the op queue, the range unit, address generation, the crossbar and the
index buffer. Each unit takes the kill from its own copy of the register.
Address generation neither starts nor loads an op in the kill cycle, so it
pauses for one cycle. The slices get the same ``kill_valid`` and
``kill_seq``, register them and apply them one cycle later. The core
dispatches the ops again under new ids.

A flush kills in the same way, but ``commit_flush`` is registered at the
port first, so its kill comes two cycles after the flush. When a squash and
a flush meet in one cycle, the older of the two boundaries is used.
Dispatch is closed while a kill is on its way, so every op that is
accepted before a kill and is at or younger than its boundary is killed,
and no op accepted later is. ``disp_ready`` is 0 in the two cycles after a
flush and in the cycle after every store range that resolves with a
younger issued or ranged load in the op queue. The second rule is decided
from the resolution alone, ahead of the pick, which keeps the range
compare and the pick off the ``disp_ready`` path, and it covers every
squash.

Because every dispatched op gets a new op id, each slice keeps the kill and
commit boundaries as op ids and applies them to its resident entries and to
every element or verdict that arrives later. Killed store entries drain at
the head without a request. The index buffer drops the vectors of killed
ops and still takes, and drops, the vectors that are still to come for
them, because the register file sends one for every indexed op that was
dispatched. It takes their beats without waiting for room.

Dispatch stalls before op ids could alias in the modulo 256 compares. The
next op must stay less than 64 ids ahead of every op in the op queue or in
address generation, of every op that sent elements in the last six cycles,
and of the oldest store in each slice, which the slices report on
``oldest_seq``. That report lags by one cycle in the slice and two at the
top, where it is captured and then relayed, and the six cycles cover an
element from the crossbar until it shows there. Each distance is flagged in
a register of its own and the flags are ORed a cycle later, so the limits
are taken early, at 62 ids for the op queue and at 60 for the rest, whose
distances are taken from the previous cycle's count. Load elements in the
slices are not in the window. They are covered instead by a second limit,
under which the next op stays less than 128 ids ahead of the commit
boundary (flagged at 126), because a load is committed only after its data
has returned.

The commit boundary moves to ``commit_id`` + 1 on a commit and otherwise
steps over one killed id a cycle. The top keeps a map of the 128 ids from
the boundary up, which a kill marks from its boundary to the next id and
an accept clears. Without the steps, repeated flushes with no commit in
between would leave no op to commit and stall dispatch for good. The
slices take the boundary one cycle later from a register of their own at
the foot of the short leg, because the port and slice 7 are too far apart
for one cycle.

The safe boundary is the op id that follows the oldest store whose range
is still unknown. No op older than it can be squashed. The core commits a
load only when the load is older than the boundary and all its data has
returned. The first condition keeps a committed load from escaping a late
squash. The second means that a committed store never has an older load
still waiting in its slice, so stores, which leave in age order once
committed, never pass an older load to the same bytes.


Load-wait table
===============

The load-wait table holds 256 two-bit saturating counters, reset to 01. It
is indexed by ``pc[7:0]`` XOR ``pc[15:8]`` XOR ``pc[23:16]`` XOR
``pc[31:24]`` of the load's ``disp_op[63:32]``, and predicts a wait when
the upper bit is 1, as the two-bit counters of "Recopilación de Técnicas de
Predicción de Saltos" (González and González), section 3.1, predict a
branch. A squash increments the load's counter. A load decrements it once,
when it retires from the op queue, if it went ahead of a store with an
unknown range, or if it waited for such stores and none of them turned out
to overlap it. A load that a flush, or the squash of an older load, kills
in the op queue does not decrement its counter. When the increment of a
squash and the decrement of a retirement reach the same counter in one
cycle, they cancel and the counter keeps its value, at 0 and 3 as well.
With ``CTRL.predict`` at 0 the table is not consulted and every load waits,
but the table is still trained.

Release 1.1 adds ``CTRL.freeze`` (bit 1), which stops the training. With
``freeze`` at 1 neither a squash nor a retirement changes any counter, and
lookups still predict from the counters as they stand. The top gates the table's two
training valids ahead of its input registers (the squash's increment with
``squash_valid`` and the retirement's decrement with the op queue's
``train_down_valid``). A request already registered there when ``freeze``
changes still updates its counter. The register port captures
``reg_wdata[1]`` in its ``reg_clk`` command register beside the ``predict``
bit, and ``freeze`` itself is a core-domain flop beside ``predict``, set by
the same ``CTRL`` write and read back as bit 1. Only the core reset
``rst_n`` clears it, to 0, so a register-port reset leaves it as it is. A
host that writes ``CTRL`` as for release 1.0 (bit 1 at 0) keeps the table
training. In release 1.0 bit 1 of ``CTRL`` is reserved and reads 0, and the
table always trains.


Clocks, resets and modes
========================

The core clock ``clk`` has a period of 1.176 ns and the register-port
clock ``reg_clk`` 5.0 ns, asynchronous to it. Only the register port's own
flops run on ``reg_clk``. The slices see ``clk`` only. In shift mode both
clocks run at 10 ns with ``scan_en`` at 1. The functional constraints of
both levels hold ``scan_en`` at 0 by case analysis. The shift constraints
leave it free, so that it is timed as an input with its budget (40% at the
top, 50% at a slice pin) and the scan and functional D paths are both
timed at 10 ns, as stuck-at patterns shift and capture at that clock. The
enable then reaches the farthest scan flop in slice 7 2.05 ns after the
top's port at the slow corner, 3.77 ns inside the shift period
(``runs/vlsq_route_3.rst``). It would not fit the functional period, and
it changes only while the clocks run at the shift period.

Each reset is synchronized by a ``vlsq_sync`` in its own domain and then
used synchronously, because no ASAP7 scan flop has an asynchronous reset.
The top passes its synchronized core reset to each slice, which registers
it once more. Flops that hold only payload under a valid bit have no reset,
and every control flop has one. The register request and acknowledge cross
between the domains as levels through two ``vlsq_sync`` flops each way, and
a third ``vlsq_sync`` returns the register side's synchronized acknowledge
to the core domain. The register side raises ``reg_ack`` once it has seen
the acknowledge at three ``reg_clk`` edges in a row, loading ``reg_rdata``
on that edge, and holds its request until it has seen it at six and
``reg_req`` has fallen. A core reset clears the acknowledge. The core
performs no access in reset and, once it leaves reset, performs a
requested access again when the returned acknowledge is 0, so a reset that
cleared an acknowledge before ``reg_ack`` rose breaks the run while the
request is still up, and the access is performed after the reset.
``reg_ack`` stays up across such a break. The read data changes only at a
perform, so it stays as it is while the register side can still load
``reg_rdata`` from an acknowledge raised before the reset; such a load
needs the acknowledge at three edges in a row, which the returned
acknowledge shows before a core reset of the shortest allowed length ends. The interface document
gives the cycle counts and what a reset of one domain alone does.


Floorplan
=========

The outline is an L. The long leg runs along the south and holds the eight
slices in one row, slice 0 at the west. The short leg rises at the west and
holds the shared logic. The vector register-file partition fills the notch
at the northeast.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size (um)
   * - Slice die
     - 76.896 x 77.76 (see `Slice outline`_)
   * - Slice pitch and channel
     - 88.56 and 11.664
   * - Foot of the short leg (west of slice 0)
     - 90.72
   * - South strip, slice row, north strip
     - 15.12, 77.76, 12.96
   * - Long leg
     - 793.584 x 105.84
   * - Whole outline
     - 793.584 x 190.08, notch from (200.016, 105.84) to the northeast
       corner

In the short leg the op queue, coarse checker and load-wait table sit at
the west, by the dispatch and writeback pins. The range unit and index
buffer sit at the notch corner, by the index pins. Address generation and
the crossbar sit in the foot, where the long leg starts. The north strip
carries the crossbar and verdict buses and the south strip the L1 wires.
The channels between slices hold repeaters and hold buffers.

Inside a slice the crossbar inputs, the verdict outputs, ``clk`` and
``rst_n`` are on the north edge, the L1 port on the south edge and the scan
ports on the west edge in chain order. Both SRAMs stand against the east
edge in R0, with their M4 pins facing west towards the compare logic. The
64x64 sits in the north, near the tag compare and the crossbar inputs, and
the 32x46 in the south, near the L1 port. A soft blockage beside each SRAM's
pins keeps room for hold buffers.

.. list-table:: Pins
   :header-rows: 1
   :widths: 42 30 28

   * - Pins
     - Edge
     - Layers
   * - ``clk``, ``rst_n``, ``reg_*``, ``disp_*``, ``wb0_*``, ``wb1_*``,
       ``commit_*``, ``squash_*``, ``scan_*`` (346)
     - West edge of the short leg
     - M4, M6
   * - ``idx_*`` (514)
     - West edge of the notch, from its corner up
     - M4 and M6, alternating
   * - ``l1_req<i>_*``, ``l1_credit<i>`` (74 per slice)
     - South edge, under slice *i*
     - M5
   * - ECO revision: all L1 pins (592)
     - East end of the long leg
     - M4, M6

Slices route on M1 to M5 and the top on M1 to M7. M6 is the top's only
horizontal layer over the slices, and M7 is vertical (both at a 0.064 um
pitch). Buses along the long leg therefore run on M6 over the slices and on
M2, M4 and M6 in the strips. M7 carries only north-south jogs. In the base
revision M6 over the south half of the slices and over the south strip is
blocked from slice 0 eastwards, to keep it for the ECO. The index pins stand
on the notch's west edge only, because wires from its south edge turned
west through the corner where the long-leg buses leave the short leg, the
only overflow that global routing found. The L1 pins stay on M5, because a
via from an M7 pin would cross the M6 kept for the ECO.

Each slice's L1 group holds 74 pins: the request valid, 57 request data
pins, 15 identity pins (``l1_req<i>_id``) and the credit. The identity adds
120 pins to the top's south edge and 15 to each slice's south edge, each
beside its own L1 group, and they move east with the group in the ECO
revision. At every second M5 track (0.096 um) the 74 pins under a slice
take 7.1 um of its 76 um.

The power mesh of the top is on M8 (horizontal straps 0.6 um wide, a VDD
and VSS pair every 10.8 um) and M9 (vertical straps 1.6 um wide, a pair
every 21.6 um), with the supply pins on M9. The M8 straps stay under 0.64
um, the widest M6 that the rules allow across its direction, because the M6
pad of each via stack takes the strap's width. The top's own cells have M1
and M2 rails and thin M5 straps every 10.8 um. Nothing is drawn on M6 or
M7. Each slice has M1 and M2 rails and M5 straps (0.12 um, a pair every
2.88 um), which are its supply pins. The top reaches them from M8 through
via stacks at every crossing, and those stacks are what M6 loses to power.


Clocking
========

``clk`` enters on the west edge of the short leg. The top's clock tree
balances the slices' flops, not their clock pins, against the top's own
registers. Each slice's insertion delay (179 ps at the slow corner) is
given to the top's tree builder at the slice's clock pin, so the top
delivers ``clk`` to that pin earlier by the same amount. Every path across
the slice boundary and every port budget then sees one mean clock arrival.
Without this, the slice's insertion delay would land on the ECO's L1 path,
and the clock trees are frozen in the ECO. Flat over both levels of the
routed unit, every flop lies within 34 ps of the common mean at the slow
corner, and each slice's mean within 24 ps of the top's
(``runs/vlsq_clock_1.rst``).

``reg_clk`` has its own small tree in the short leg. The clock gates hold
every register whose value changes only on a write: op queue entries,
store-element entries, load-wait counters and the index buffer.


Test and scan
=============

Every flop is a scan flop. Each slice has four chains, with their ports on
its west edge. The top has nine chains, each in one clock domain. Chains 0
to 7 are clocked by ``clk``, and chain *i* runs from ``scan_in[i]``
through a share of the top's ``clk`` flops, through the four chains of
slice *i* in order, and through another share of top flops to
``scan_out[i]``. Chain 8 holds the ``reg_clk`` flops. A top flop at each end
of a slice's chain keeps the slice's 50% scan budget, because a scan port
on the west edge is up to 800 um from slice 7. ``scan_en`` opens every clock
gate during shift.

A chain in ``clk`` holds 3,807 slice flops and 1,009 top flops, which
shift in about 48 us at 100 MHz. In the RTL the chains are not stitched.
The layout stitches them by location after the first global placement, and
a scan shift simulation runs through every chain.


Sizes and margins
=================

Slice outline
-------------

The slice was planned at 24,000 cells. About 3,800 are flops: 1,984 in the
store-element buffer (64 entries of 31 bits), about 960 in the load
tracker (32 entries of about 30 bits), 268 in the input queue and about 590
in the pipeline and L1 port. Each flop becomes a scan flop
(``SDFHx1_ASAP7_75t_R``, 1.35 x 0.27 um). The other 20,200 cells are
counted at a six-site cell (0.324 x 0.27 um, the size of
``NAND2x1_ASAP7_75t_R`` or ``AOI22xp5_ASAP7_75t_R``), between an inverter
(three sites) and an XOR (nine sites).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 3,800 scan flops x 0.3645 um²
     - 1,386 um²
   * - 20,200 logic cells x 0.0875 um²
     - 1,767 um²
   * - Cells (average 0.131 um²)
     - 3,153 um²
   * - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - 234.1 um²
   * - ``fakeregfile_32x46``, 6.08 x 16.8 um
     - 102.1 um²
   * - Core at 48% utilization, (3,153 + 336) / 0.48
     - 7,269 um²
   * - Core, square, on a grid of 0.432 x 2.16 um
     - 85.536 x 86.4 um (47.2%)
   * - Die, with margins of 0.864 um (x) and 1.08 um (y)
     - 87.264 x 88.56 um

The grid puts whole sites and M5 tracks across and whole rows and M4
tracks up the core, so that the slice's pins land on the top's tracks. The
two SRAMs (28.0 and 16.8 um tall) take half of the east edge, with 1.08 um
halos.

The first synthesis gave 11,895 cells per slice at 64 store entries, 3,742
of them flops (``runs/vlsq_slice_place_1.rst``). The flops are as planned,
but the other cells come to about 40% of the estimate. Synthesis at 40,
52 and 64 entries adds about 110 cells per entry, so 24,000 cells would
take about 176 entries, well beyond the accepted 40 to 64.
``STORE_ENTRIES`` therefore stays at 64, the value nearest the plan. The
layout sizes the slice from the synthesized netlist in the same way as the
table above, and the placed slice compares with the plan as follows
(``runs/vlsq_slice_place_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Planned
     - Measured
   * - Cells
     - 24,000
     - 11,895 after synthesis, 12,518 placed
   * - Core
     - 85.536 x 86.4 um
     - 74.304 x 75.6 um
   * - Die
     - 87.264 x 88.56 um
     - 76.032 x 77.76 um
   * - Utilization
     - 47.2%
     - 48.3%

The die shrinks much less than the cell count, because the flops, which
were counted at their real size, take more than half of the cell area.
The identity outputs of the L1 port later added about 700 cells (12,344
after synthesis), and the same sizing now gives a die of 76.896 x 77.76 um
(5,979 um², ``runs/vlsq_route_2.rst``).

The 48% is taken of the synthesized netlist, with every flop counted at the
size of its scan twin and the two SRAMs included: 2,368.0 um² of cells and
336.2 um² of SRAM over 0.48 give 5,634 um², and the grid rounds the core up
to 75.168 x 75.6 um (5,682.7 um², 47.6%, or 48.1% with the 990 taps that
the floorplan adds, which ``make check-floorplan`` holds to 48% +- 2). The
placed slice, with its port
buffers and the first repair, fills 50.1% of the core, and the final slice,
with its clock tree, hold buffers and the repairs after it, 52.6% (the
placement check of ``vlsq_slice_signoff_5``; ``runs/vlsq_route_3.rst``).

Top outline and channels
------------------------

The slice pitch is the slice width plus at most 12 um, rounded down to the
0.432 um grid: 76.896 + 12 = 88.896, so the pitch is 88.56 um and each
channel 11.664 um, as planned. A channel needs much less for its cells.
The widest, east of slice 0, holds repeaters for about half of the crossbar
wires that cross it (about 380), about 46 um² against 11.664 x 77.76 =
907 um². The rest is kept because, once the slices are placed, the
channels and strips are the only room for the ECO's cells and for hold
repair, and a narrower channel would save less than 5% of the leg.

The long leg is the foot (90.72 um), seven slice pitches, one slice and
half a channel: 90.72 + 7 x 88.56 + 76.896 + 5.832 = 793.368, rounded up
to 793.584 um. Its height is the south strip, the slice and the north
strip, 15.12 + 77.76 + 12.96 = 105.84 um. The whole outline is 793.584 x
190.08 um (100,842 um² in the L), with the notch from (200.016, 105.84)
(``runs/vlsq_route_2.rst``; the first floorplan, on the 76.032 um slice,
was 786.672 um long, ``runs/vlsq_place_1.rst``). The estimated slice had given 876.528 x
110.16 um for the long leg.

The shared logic was planned at 20,000 cells, with about 6,900 flops (the
index buffer's 2,048, the op queue's 2,240, the load-wait table's 512 and
the crossbar's 872 among them). That gives 6,900 x 0.3645 + 13,100 x
0.0875 = 3,660 um², about 8,100 um² at 45%, in a short leg (200 um wide and
190 um tall, with its 90.72 um foot) of about 26,000 um².

The top has 36,000 to 38,000 cells of its own after synthesis (36,669 with
8,121 flops in ``runs/vlsq_place_2.rst``) and 50,539 after routing,
including 8,566 hold buffers and the repeaters of the long leg
(``runs/vlsq_route_1.rst``). Their 7,329 um², twice the estimate, would
still fill under a third of the short leg, and many of them stand in the
strips and channels instead, so the short leg could still give room to the
register-file partition. With the changes of the plan's second review the
top has 39,116 cells of its own after synthesis and 45,209 placed, and the
placed total of the unit is 160,537 cells against the 212,000 planned,
because each slice holds 14,416 cells after its own routing, not 24,000
(``runs/vlsq_route_2.rst``).

Strip tracks
------------

The pitches and directions come from the technology LEF. M2 is horizontal
at 0.036 um, M4 horizontal at 0.048 um, M6 horizontal at 0.064 um and M7
vertical at 0.064 um. Per micron of strip height, M2 gives 22.2 free tracks
(six of the seven tracks of a 0.27 um row, the seventh lying on the rail),
M4 20.8 and M6 15.6. M2 is counted at half, because the strip's cells need
it for pin access, so a strip gives 47.5 tracks per micron, or 36.4 for
wide routes on M4 and M6. Over a slice, the M6 pads of the via stacks
under each 0.6 um M8 strap take 10 M6 tracks, and a pair of straps crosses
every 10.8 um. M6 then keeps 88% of its tracks, 13.7 per micron, or 534
over half of a slice in the current floorplan
(``runs/vlsq_route_1.rst``).

Each slice takes 109 long wires from the foot: 67 element, 17 kill and
commit, reset, scan enable, the scan chain in and out, 11 verdict, the
element credit and 9 buffer-head wires. So 872 wires enter the long leg at
slice 0, counting the kill, commit, reset and scan enable nets once a
slice, although each is built as one buffered net. The ECO's L1 wires are
most numerous at slice 7's west edge, 7 x 59 = 413, and were counted wide,
at two tracks each. Each strip is sized for 80% use, net of the M6 over
the half of the slices on its side, and rounded up to the 2.16 um grid
(``flow/top/floorplan.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 20 18

   * - Strip
     - Wires
     - Tracks at 80%
     - In the strip
     - Height
   * - North
     - 872
     - 1,090
     - 557, 11.7 um
     - 12.96 um
   * - South
     - 413, two tracks each
     - 1,033
     - 500 wide, 13.7 um
     - 15.12 um

The identity pins raise the ECO's wires to 74 per slice, 592 in all and
518 at slice 7's west edge. Counted wide, they would need 1,295 tracks at
80%, more than the 1,083 tracks of M4 and M6 in the south strip and over
the south half of a slice. The ECO routes them at minimum width, one track
each, so they take 48% of those tracks. In the trial with the identity
pins, M6 over the south half of slice 7 is 56% used, and 78% in its
busiest column (``runs/vlsq_eco_trial_2.rst``).

On the first routed top the long-leg buses run mostly in the north strip.
M6 over the north half of slice 0 is 3.9% used and over slice 1 14.3%.
Global routing leaves 93 tracks of overflow, all in the north strip east
of the corner and within the 20% that the layer adjustment holds back, and
the detailed route is clean (``runs/vlsq_route_1.rst``). The ECO's wires
route at minimum width (see `ECO L1 path`_), so the south strip has room to
spare. M6 over the south half of slice 7, where the L1 wires of slices 0 to
6 pass, is 45% used, and 59% in its busiest column
(``runs/vlsq_eco_trial_1.rst``). M7 over a slice has 76.896 / 0.064 =
1,201 tracks for the jogs down to about 110 pins per slice, which is ample,
but it cannot carry a bus along the leg.

Port budgets
------------

Port budgets count from the mean clock arrival at the unit's registers.
The time left inside the unit is the period less the budget and the 35 ps
of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget
     - External (ps)
     - Internal (ps)
   * - ``wb0_*``, ``wb1_*``, ``idx_*``, ``l1_credit<i>``, ``l1_req<i>_*``,
       ``scan_*``
     - 40%
     - 470.4
     - 670.6
   * - ``disp_*``, ``commit_*``, ``squash_*``
     - 45%
     - 529.2
     - 611.8
   * - ECO: ``wb0_*``, ``wb1_*``, ``l1_req<i>_*``
     - 50%
     - 588.0
     - 553.0
   * - ``reg_*`` (``reg_clk``, 5.0 ns)
     - 50%
     - 2,500
     - 2,465

In shift mode the same percentages apply to 10 ns. ``scan_en`` is held at
0 in the functional mode and timed with its 40% in the shift mode only.
At the functional period, against the slice pin's 50%, it would leave only
118 ps for the 700 um to slice 7; at the shift period it meets with 3.77 ns
to spare at the slow corner and holds by 24.7 ps at the fast one
(``runs/vlsq_route_3.rst``). Layout times the enable at eight ``clk``
cycles (9.4 ns), inside the shift period, so that repair builds and mends
its tree for the shift mode. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF. A slice's
flop and a strong buffer take about 95 + 45 = 140 ps at the slow corner.

Slice partition budgets
-----------------------

The slice is timed on its own with the budgets below, in percent of the
``clk`` period from the same mean arrival. Each is the top's share of the
path, and the slice keeps the rest less the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Slice ports
     - Budget
     - Why
   * - ``elem_*``, ``kill_*``, ``commit_seq``
     - in 70% (823 ps)
     - The top's E1 flop (95 ps) and about 800 um of repeated wire
       (390 ps) leave 338 ps for the ``elem_*`` multiplexer, whose lane
       choice is registered in E1. The slice keeps 1,176 - 823 - 35 =
       318 ps to its input register.
   * - ``rst_n``
     - in 50% (588 ps)
     - A top flop (95 ps) and 800 um of buffered wire (390 ps) take
       485 ps.
   * - ``l1_credit``
     - in 70% (823 ps)
     - The port's 40% (470 ps), its buffer and about 20 um of strip wire
       need 50%. The slice is held to 70% already, so that the frozen slice
       also meets the ECO revision below.
   * - ``scan_en``, ``scan_in``
     - in 50% (588 ps)
     - A top flop and the wire from the short leg, as for ``rst_n``.
       ``scan_en`` is held at 0 in the functional mode and timed in the
       shift mode.
   * - ``verdict_*``, ``oldest_*``, ``elem_credit``
     - out 70% (823 ps)
     - The slice's flop and output buffer need about 140 ps of its 318 ps.
       The top's 800 um of wire (390 ps) and capture flop fit in 823 ps.
   * - ``l1_req_*``
     - out 80% (941 ps)
     - The slice's flop and strong buffer need 140 ps of its 200 ps. The
       top's 40% port budget and the strip wire take the rest, which leaves
       the top 471 ps in the base and room for the ECO's wire.
   * - ``scan_out``
     - out 50% (588 ps)
     - A top flop at the far end of 800 um of wire.

The ECO moves the L1 credits about 650 um from slice 0, so in the ECO
revision the credit's path to the slice takes 70% (823 ps): the port's
470 ps, its buffer and the repeated wire (about 250 ps). The slice
registers ``l1_credit`` in a flop at its south edge and is constrained at
70% in the base, so it meets the ECO without change, as the trial showed.

IR drop
-------

The static drop limit is 2.5% of the supply per rail, which is 17.5 mV at
0.7 V. It is shared as 0.8% (5.6 mV) inside a slice, from the slice's M5
supply pins to its cells, and 1.7% (11.9 mV) at the top, from the bumps on
M9 through M8 and the via stacks to the slice pins. The two drops add,
because a slice's cell current flows through both grids in series: a cell
sees the top's drop at its slice's pins plus the slice's own drop. Each
level is checked against its own share, the slice with its pins as ideal
sources and the top with each slice's power drawn at its pins.

The top takes the larger share because its path is longer and carries the
current of all eight slices and the shared logic, and because each M8 strap
costs 10 M6 tracks, so the mesh cannot be made dense. Inside a slice, M5
straps every 2.88 um keep every cell within 1.44 um of a strap along its
rail. For the analysis each ``fakeregfile_64x64`` counts 1.0 mW and each
``fakeregfile_32x46`` 0.6 mW.

ECO L1 path
-----------

In the ECO revision the path from slice 0's L1 flop to the east end has
50% of the period less 35 ps of uncertainty, 588 - 35 = 553 ps, for the
647 um from slice 0's L1 pins to the east edge. An M6 wire of minimum width
(0.032 um) has 11.9 ohm/um and 0.176 fF/um. The plan routed slices 0 and 1
on 0.16 um M6, counted at three tracks, and added one repeater per wire for
slices 0 to 4 (295 cells). Static timing on a hand-built RC ladder gave
slice 0 174 ps of slack that way.

The ECO trial on the first routed top replaced these estimates
(``runs/vlsq_eco_trial_1.rst``). Wide wires do not fit. M6's spacing table
asks 0.072 um beside any wire wider than 0.033 um, and M6 wires are centred
on tracks, so a 0.16 um wire takes four tracks beside another, not three.
With them the router left 5,286 violations. At minimum width with one
repeater per wire for slices 0 to 4, the design routed clean, but slice 0
met by only 8.7 ps, because the router ran the last 275 um of one wire on
M4 and M2 and the port saw a 490 ps slew. The ECO therefore routes every L1
wire at minimum width on M4 to M7, with the ``BUFx12f_ASAP7_75t_L``
repeaters below, placed in the channels. The table gives the slack of each
slice's L1 ports at the slow corner (setup) and the fast corner (hold),
with the requests at 50% and the credits at 40%.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Slice
     - Repeaters per wire
     - Request setup (ps)
     - Request hold (ps)
     - Credit setup (ps)
   * - 0
     - 3
     - 29.7
     - 178.9
     - 114.6
   * - 1
     - 3
     - 71.6
     - 169.7
     - 140.7
   * - 2
     - 2
     - 55.2
     - 171.0
     - 118.4
   * - 3
     - 2
     - 119.2
     - 125.2
     - 177.3
   * - 4
     - 1
     - 91.7
     - 133.8
     - 185.6
   * - 5
     - 1
     - 138.5
     - 103.1
     - 248.7
   * - 6
     - 0
     - 209.5
     - 48.0
     - 238.9
   * - 7
     - 0
     - 250.6
     - 23.2
     - 312.0

The ECO adds 12 x 59 = 708 cells, 1.4% of the top's 50,547 instances and
under the 3% that it may add. With the 15 identity wires of each slice the
same repeater plan adds 888 cells (``runs/vlsq_eco_trial_2.rst``). That
trial missed by 5.2 ps at slice 2, whose request outputs carried hold
buffers from the base's hold repair. They came from the repair padding
ends that already met its margin, and the base no longer has them
(``runs/vlsq_route_3.rst``).

The ECO revision (``runs/vlsq_eco_1.rst``) keeps the repeater plan, but
for the credit wires of slices 0 and 1, which take a repeater in every
channel east of their slice (6 and 5). A credit has 40% of the period
where a request has 50%, and with three repeaters snapped to the channels
the credit of slice 1 had stretches of 177 um, which sign-off, counting
each straight stretch as one resistor, timed at -19.0 ps
(``runs/vlsq_release_4.rst``). The
base's request drivers are small port buffers beside the old pins, and in
the ECO those of slices 0 to 3 drive a long first stretch, and those of
slices 6 and 7 the whole way to the east edge. Each of these is sized in
place to the largest of ``BUFx12f``, ``BUFx8``, ``BUFx6f`` and ``BUFx4f``
that fits in the free sites to its right (71 drivers), and every other
one gets a ``BUFx12f_ASAP7_75t_L`` beside it (367 cells), so that no cell
of the base moves. A small driver left to drive the first stretch alone
made slice 0 miss by 69.8 ps, and at slice 6 broke the 320 ps slew limit. The slice's ECO swaps the 116
cells from each request flop to its pin to their SLVT twins in place. The
table gives each slice's request ports at 50% at the slow corner (worst
and spread over its 73 requests) and at the fast corner, and the credits
at 40%, on the ECO's extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Slice
     - Repeaters per wire
     - Request setup (ps)
     - Spread (ps)
     - Request hold (ps)
     - Credit setup (ps)
   * - 0
     - 3
     - 56.8
     - 66.4
     - 178.5
     - 66.4
   * - 1
     - 3
     - 79.6
     - 61.4
     - 162.1
     - 79.2
   * - 2
     - 2
     - 96.8
     - 69.6
     - 155.8
     - 108.1
   * - 3
     - 2
     - 113.2
     - 80.1
     - 130.8
     - 181.9
   * - 4
     - 1
     - 122.6
     - 67.3
     - 119.3
     - 219.3
   * - 5
     - 1
     - 157.9
     - 70.0
     - 92.1
     - 227.6
   * - 6
     - 0
     - 277.4
     - 51.2
     - 51.3
     - 243.8
   * - 7
     - 0
     - 311.7
     - 46.4
     - 27.6
     - 287.2

The L1 wires of slices 0 and 1 run in the south strip, so M6 over those
slices' south halves stays empty. Over slice 7's south half M6 carries 297
wires on average and 405 at most, 58% and 79% of its 511 tracks. The
reservation is kept, because the north buses use at most 43% of M6 over
those slices and would gain nothing from it.


ECO revision
============

The ECO revision moves the L1 request and credit pins to the east end of
the long leg and raises the writeback input budget and the L1 request
output budget to 50%. It is a script on the routed databases of both
levels (``make eco``), with the constraints of the revision patched from
the base's by ``eco/constraints.patch``. At each level a plain router stage
dumps what the decisions read of the base (``flow/eco/slice_dump.tcl``,
``flow/eco/eco_dump.tcl``), a Python script decides and writes the
router's commands (``flow/eco/slice_decide.py``,
``flow/eco/eco_decide.py``), and the ECO stage applies them
(``flow/eco/slice_eco.tcl``, ``flow/eco/eco.tcl``). The sized drivers that
legalization moves are known only inside that stage, so it runs
``flow/eco/eco_takeback.py`` itself and applies its commands before the
route. The Python form gives final DEFs and netlists byte-equal to those
of release 1.0, whose ECO was written in Tcl (``runs/vlsq_eco_python_1.rst``). The clock trees of
both levels, the macros, the slice placement and all other pins are
frozen, and the result must stay equivalent to the frozen RTL.

Each level may change up to 3% of its base instances. Every cell that the
ECO adds, moves, resizes or removes counts once for each kind of change,
so a cell sized and moved counts twice. Fill, taps and decap count as
none. Sign-off holds each level to this with the goal
``eco_changed_share``, made of its ``cells_added``, ``cells_moved``,
``cells_resized`` and ``cells_removed`` over the base's instance count. The
top changes 1,331 cells (1,250 added, 81 resized) of 51,054, 2.6%, and the
slice 116 (resized) of 14,405, 0.8% (``runs/vlsq_release_5.rst``).

The router keeps the clock wiring: the ECO marks every clock net special
while the touched nets are routed, so that the router takes them as fixed
shapes, and makes them plain again after. ``make check-clock-frozen``
compares every clock net's wires and each slice pin's clock arrival with
the base.

The slice keeps its partition budgets in the ECO revision. Its requests
leave at 80% (235 ps after the mean clock arrival), which leaves the top
50% less that, 353 ps, for the wire to the east edge and its repeaters.
The base is built for the ECO: the writeback ports are registered before
the tag match, every ``l1_req<i>_*`` pin is driven from a slice flop
through a strong buffer at the slice's south edge, ``l1_credit`` is
registered at the slice's south edge, and M6 is kept free as described
above. The writeback ports meet 50% with 216.4 ps to spare.

The revision's static drop was measured on its own database with the
sign-off workload before the base's grid was frozen: VSS stays at 1.614%
at slice 5, VDD rises from 0.80% to 0.93% at a repeater near slice 5, and
the power from 121.1 to 122.5 mW (``runs/vlsq_eco_1.rst``). Both stay
within the top's 1.7% share, so the grid is unchanged.


Release 1.1
===========

Release 1.1 adds ``CTRL.freeze`` (see Load-wait table) and carries it into
the routed tops of both revisions by a functional ECO, with the slices
untouched. The 1.1 RTL is the frozen 1.0 RTL with ``eco/train.patch``
applied (``make rtl-train`` writes the two changed files to
``build/train/rtl``), so the 1.0 layouts keep building from ``rtl/``. The
1.1 design is ``designs/vlsq_train.json`` and its netlist of record is
synthesized from the 1.1 RTL as the 1.0 top is (``make synth-train``).

The ECO (``make train``) adds two scan flops and ten gates in the short
leg, and changes nothing else. For each revision a plain router stage
dumps the released top (``flow/train/dump.tcl``), and
``flow/train/train_eco.py`` reads the dump, the routed netlist and the
netlist of record. It takes the new registers' names from the netlist of
record, finds every existing net that the new logic reads by its
function over the registers, which it checks over all values of their
outputs, and places each new cell on the free site nearest its anchor. The
``clk`` flop hangs on the ungated leaf net that clocks ``predict_enable``
and the ``reg_clk`` flop on that of ``command_enable``. Each flop joins its
domain's chain after the chain flop nearest to it, and the script writes
the new chain record: chain 4 has 4,978 flops and chain 8 has 53. The
router places the cells, and the new or changed endpoints (the two new
flops' ``D`` and ``SI``, ``read_data[1]``, the table's ``up_q`` and
``down_q``, and the ``SI`` pins after the new flops) are timed at SS and
FF in both modes; ``flow/train/train_hold.py`` puts delay cells in front
of any whose hold misses the top's 15 ps margin. The route stage holds
every other clock net special, so that only the two leaf nets gain a
branch, and routes the changed nets incrementally.

Each 1.1 top has its own sign-off configuration, ``vlsq_train`` and
``vlsq_eco_train``. Its frozen table starts from the revision's 1.0 final
DEF and keeps everything but the logic, with the two new flops excepted
from ``clock_tree``; its goals allow no cell of release 1.0 to move,
change size or go away, and at most 16 cells to be added. The freeze
command bit joins the command bound of the constraints
(``eco/train_constraints.patch``) and the qualified crossing of the
register port. Sign-off judges each 1.1 netlist against the 1.1 RTL, and
its faults show that the same netlist fails ``rtl`` against the 1.0 RTL
and ``equiv`` against the 1.0 netlist of record.
``make check-clock-frozen-train`` holds every clock net to release 1.0's
wiring but the two leaf nets, which must keep every base shape and gain
one sink each.


Ordering models
===============

The ordering rules are model-checked at the smallest size at which requests
collide: three ops (a store, a load and a younger store), two slices and
two elements per op. One model follows the messages between the op queue,
the slices and L1, and treats a message that a state does not expect as an
error. The other follows the slice pipeline cycle by cycle with all its
tables, and only the stalls and bypasses described above. Both check that
no load returns a younger store's data or misses an older one's, that
stores reach L1 in order, that no committed op is squashed, and that the
unit cannot deadlock. ``make model`` runs them. What they found and what
they leave out will be listed here from the models' own notes.


Verification
============

The testbench is self-checking and is written from the interface document,
independently of the RTL. A reference model in Python gives the elements of
every op and the expected outcome of the directed cases, and the testbench
checks the ordering rules of the interface document at every L1 bank, the
squashes and the registers. The directed runs cover each finding of the
design review and each model counterexample, each reset alone in
mid-traffic and an access in the first cycle after each reset ends. The
workload run is a sustained unit-stride stream against a core model that
commits a load only after its data returns from an L1 model of realistic
latency. It prints the element checks completed per cycle over a steady
window of 1,000 cycles, which must be 8.0.

The load-wait table's index is checked one ``pc`` bit at a time by the
directed cases of group 12 (run ``+test=cases``). For each bit b of
``pc[31:8]``, a load at ``pc`` 1 << b is squashed, which trains the counter
at index 1 << (b mod 8), and then a load at ``pc`` 1 << (b mod 8) must wait
behind a late store that it does not overlap. An index bit taken from
another ``pc`` bit, or from none or several, leaves that load's counter
untrained, and the run fails at the first such bit. Sign-off's ``faults``
check of the top plants one such fault, the index taken from
``pc[22:15]`` in place of ``pc[23:16]``, and requires the bench to fail on
it.

The testbench matches every L1 request to its op and element by
``l1_req<i>_id``. It checks that ``disp_ready`` is 0 whenever
``squash_valid`` is 1, and that an op id returns to a new op no earlier
than 128 cycles after the last L1 request of a killed load that held it.
Its core model is held to the writeback rule of the interface document,
under which every base and stride tag is written back at or after each
acceptance.

Assertions in the RTL check, in every run, that every resident store entry
is older than an arriving load, that no tracker entry waits on a younger
store, that a committed store never has an older load waiting in its slice,
that an SRAM is never read and written at one word in one cycle, and that a
store's L1 request carries the op id of its entry. At the top they check
that a store's first element group follows the last group of every older
op, that no op with state falls 64 ids behind dispatch, and that no op is
accepted 128 ids past the commit boundary or in a kill cycle.

The element check's 8 cycles are asserted in two parts. The slice asserts
from its own pins that an element that meets no hold on arrival is taken
at once, returns its credit 2 cycles and its verdict 5 cycles after
``elem_valid``. A hold is an older element still queued, a full store
buffer for a store, or a full tracker or the second-read hold for a load.
The top matches the credits to the elements in send order, and requires
every element that was sent in the cycle after its generation and whose
credit came back 3 cycles after sending to have its verdict at the top by
E8. An element that waits for a credit or behind a hold is contention, and
is not timed. Verdicts must come in send order. A killed element may give
no verdict, so the top retires a killed element at the head of its
slice's track 6 cycles after its credit, 3 cycles after the latest verdict
that it could still give, which bounds the track at the 4 elements
without a credit and those credited in the last 6 cycles; a further
assertion fails a send into a full track of 16.

The testbench runs on the RTL and on the netlists of both levels. The
unit's own checks, in ``scripts/`` and run by ``make own-checks``, cover
what sign-off sees only one level at a time.

* A four-state reset check holds both resets with every other input
  unknown, then samples the control outputs for 64 cycles after the
  release, on the RTL and the netlists of both levels.
* A scan flush shifts random patterns through every chain of the slice and
  through the top's nine chains, eight of them through a slice.
* A clock check takes every flop's arrival in both levels, flat, at the
  slow, typical and fast corners, and requires every flop within 58.8 ps
  of the common mean (``runs/vlsq_clock_1.rst``).
* Flat timing links the routed top over the routed slice with both SPEFs,
  in both modes at the slow and fast corners. Its first run met hold
  everywhere and setup on every path except ``scan_en``, which the
  functional constraints now hold at 0 (``runs/vlsq_flat_timing_1.rst``).
  In the shift mode it also reports the paths from ``scan_en`` to the top's
  and to the slices' scan flops.

``make check-own-faults`` plants a fault in a copy of each check's input
(a control flop without reset, a broken chain, a slice clocked from a leaf
of the top's tree) and expects the check to fail.

RTL freeze
==========

The RTL was frozen at commit ``ab2596f``. From there on, a change to
``rtl/`` needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason. The six cases of the plan's second
review changed it in commits ``62d6b6c`` and ``52c5158``, and the RTL has
not changed since. The ECO revision leaves the RTL as it is. It needs no
RTL change, and any that it did would be a patch in ``eco/`` that the make
flow applies to a copy, as its constraints are.
