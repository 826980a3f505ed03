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
``vlsq_slice``. The unit has about 212,000 placed cells and 16 SRAMs.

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
chunk (address bits [5:3]).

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
     - Computes the byte range [low, high] of one op per cycle, oldest
       first, once its base, stride and, for an indexed op, index minimum
       and maximum are known. The result follows 3 cycles after the start.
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
     - Up to eight element addresses per cycle.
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
     - Load elements waiting behind a store, with their address and the
       entry and generation they wait for
   * - Input queue
     - flops, 4 entries
     - Elements from the crossbar, returned as element credits
   * - L1 port
     - flops
     - Credit counter (8), request register

``STORE_ENTRIES`` is 64 until the first synthesis fixes it, and any value
from 40 to 64 is accepted. At 64 a slice holds the chunks of 32 unit-stride
stores of 128 bytes. The entry index is 6 bits at every size.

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
the load tracker, with its address in the 32x46 SRAM and the rest in flops.
When its hit clears, the tracker reads the address one cycle ahead and
releases the request.

The head store entry leaves once it is valid and its op id is older than
``commit_seq``. No entry keeps a committed bit. The compare is exact
because dispatch keeps every store entry within 64 ids of the newest op.
The drain reads the head's address from the 64x64 SRAM in a cycle in which
no load check needs the read port and the tracker releases no load. That
read reserves a credit and the L1 port for the next cycle, and the store
goes out from the SRAM output straight into the request register. A killed
entry leaves without a request and without a credit. The L1 port takes, in
this order of priority: a load released by the tracker, the drained store,
and the load cleared in E6. An E6 load that loses the port or finds no
credit enters the tracker as ready.

The slice returns an element credit for every input slot that it frees,
killed elements included, and gives no verdict for an element that it has
killed. It stops taking elements from its input queue while the store
buffer or the tracker could overflow with what is already in E3 to E6.
``oldest_valid`` and ``oldest_seq`` are registered behind the buffer's
head, so they lag the buffer by one cycle. An SRAM read and write never
address the same word in one cycle, which an assertion checks.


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
       indexed ops give one element per lane per cycle. The crossbar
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
index buffer. The slices get the same ``kill_valid`` and ``kill_seq``,
register them and apply them one cycle later. The core dispatches the ops
again under new ids.

A flush kills in the same way, but ``commit_flush`` is registered at the
port first, so its kill comes two cycles after the flush. When a squash and
a flush meet in one cycle, the older of the two boundaries is used.
Dispatch is closed while a kill is on its way (``disp_ready`` is 0 in the
cycle of the squash and in the two cycles after a flush), so every op that
is accepted before a kill and is at or younger than its boundary is killed,
and no op accepted later is.

Because every dispatched op gets a new op id, each slice keeps the kill and commit boundaries as op ids and applies
them to its resident entries and to every element or verdict that arrives
later. Killed store entries drain at the head without a request. The index
buffer drops the vectors of killed ops and still takes, and drops, the
vectors that are still to come for them, because the register file sends
one for every indexed op that was dispatched. It takes their beats without
waiting for room.

Dispatch stalls before op ids could alias in the modulo 256 compares. The
next op must stay less than 64 ids ahead of every op in the op queue or in
address generation, of every op that sent elements in the last five cycles,
and of the oldest store entry in each slice, which the slices report on
``oldest_seq``. That report lags by one cycle in the slice and one at the
top, and the five cycles cover an element from the crossbar until it shows
there. Load elements in the slices are not in the window. They are covered
instead by a second limit, under which the next op stays less than 128 ids
ahead of ``commit_seq``, because a load is committed only after its data
has returned.

The safe boundary is the oldest op younger than a store whose range is
still unknown. No op older than it can be squashed. The core commits a load
only when the load is older than the boundary and all its data has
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
when it leaves the op queue unsquashed, if it went ahead of a store with an
unknown range, or if it waited for such stores and none of them turned out
to overlap it. With ``CTRL.predict`` at 0 the table is not consulted and
every load waits, but the table is still trained.


Clocks, resets and modes
========================

The core clock ``clk`` has a period of 1.176 ns and the register-port
clock ``reg_clk`` 5.0 ns, asynchronous to it. Only the register port's own
flops run on ``reg_clk``. The slices see ``clk`` only. In shift mode both
clocks run at 10 ns with ``scan_en`` at 1.

Each reset is synchronized by a ``vlsq_sync`` in its own domain and then
used synchronously, because no ASAP7 scan flop has an asynchronous reset.
The top passes its synchronized core reset to each slice, which registers
it once more. Flops that hold only payload under a valid bit have no reset,
and every control flop has one. The register request and acknowledge cross
between the domains as levels through two ``vlsq_sync`` flops each way. The
interface document gives the cycle counts and what a reset of one domain
alone does.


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
     - 87.264 x 88.56 (estimate, see `Slice outline`_)
   * - Slice pitch and channel
     - 98.928 and 11.664
   * - Foot of the short leg (west of slice 0)
     - 90.72
   * - South strip, slice row, north strip
     - 10.8, 88.56, 10.8
   * - Long leg
     - 876.528 x 110.16
   * - Whole outline
     - 876.528 x 190.08, notch from (200.016, 110.16) to the northeast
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
     - The notch edges, from their corner out, half on each
     - M4 (west edge), M5 (south edge)
   * - ``l1_req<i>_*``, ``l1_credit<i>`` (59 per slice)
     - South edge, under slice *i*
     - M5, M7
   * - ECO revision: all L1 pins (472)
     - East end of the long leg
     - M4, M6

Slices route on M1 to M5 and the top on M1 to M7. M6 is the top's only
horizontal layer over the slices, and M7 is vertical (both at a 0.064 um
pitch). Buses along the long leg therefore run on M6 over the slices and on
M2, M4 and M6 in the strips. M7 carries only north-south jogs. In the base
revision M6 over the south half of the slices and over the south strip is
blocked from slice 0 eastwards, to keep it for the ECO.

The power mesh of the top is on M8 (horizontal straps 1.6 um wide, one every
10.8 um, alternating VDD and VSS) and M9 (vertical straps 1.6 um wide, a
pair every 43.2 um), with the supply pins on M9. The top's own cells have
M1 and M2 rails and thin M5 straps every 10.8 um. Nothing is drawn on M6 or
M7. Each slice has M1 and M2 rails and M5 straps (0.12 um, a pair every
2.88 um), which are its supply pins. The top reaches them from M8 through
via stacks at every crossing, and those stacks are what M6 loses to power.


Clocking
========

``clk`` enters on the west edge of the short leg. The top's clock tree
balances the slices' flops, not their clock pins, against the top's own
registers. Each slice's insertion delay (100 to 150 ps) is given to the
top's tree builder at the slice's clock pin, so the top delivers ``clk`` to
that pin earlier by the same amount. Every path across the slice boundary
and every port budget then sees one mean clock arrival. Without this, the
slice's insertion delay would land on the ECO's L1 path, and the clock
trees are frozen in the ECO.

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

A chain in ``clk`` holds about 3,800 slice flops and 860 top flops, which
shift in about 47 us at 100 MHz. In the RTL the chains are not stitched.
The layout stitches them by location after the first global placement, and
a scan shift simulation runs through every chain.


Sizes and margins
=================

Slice outline
-------------

.. admonition:: Estimate

   This is the one place where the slice's cell area is estimated. Replace
   the average cell area below with the first synthesis's figure (its cell
   area, with flops at the size of their scan twins, over its cell count)
   and recompute this table. The layout script sizes the slice from the
   synthesized netlist in the same way.

The slice is planned at 24,000 cells. About 3,800 are flops: 1,984 in the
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

Top outline and channels
------------------------

The slice pitch is the slice width plus at most 12 um, rounded down to the
0.432 um grid: 87.264 + 12 = 99.264, so the pitch is 98.928 um and each
channel 11.664 um. A channel needs much less for its cells. The widest,
east of slice 0, holds repeaters for about half of the crossbar wires that
cross it (about 380) and 59 ECO repeaters, about 440 cells of 0.12 um², or
53 um², against 11.664 x 88.56 = 1,033 um². The rest is kept because, once
the slices are placed, the channels and strips are the only room for the
ECO's cells and for hold repair, and a narrower channel would save less
than 5% of the leg.

The long leg is the foot (90.72 um), seven slice pitches, one slice and
half a channel: 90.72 + 7 x 98.928 + 87.264 + 5.832 = 876.3, rounded up
to 876.528 um. Its height is the south strip, the slice and the north
strip, 10.8 + 88.56 + 10.8, rounded to rows with the 1.08 um core margin:
110.16 um.

The shared logic has about 6,900 flops (the index buffer's 2,048, the op
queue's 2,240, the load-wait table's 512 and the crossbar's 872 among
them) in its 20,000 cells, which gives 6,900 x 0.3645 + 13,100 x 0.0875 =
3,660 um². At 45% this needs about 8,100 um². The short leg as outlined
(200 um wide and 190 um tall, with its 90.72 um foot) offers about
26,000 um², so the shared logic fills only about 14% of it. If the
register-file partition needs more room, the short leg can shrink to about
8,100 um² (for example 54 um by 150 um) before the shared logic reaches
45%.

Strip tracks
------------

The pitches and directions come from the technology LEF. M2 is horizontal
at 0.036 um (0.045 um at the first and last track), M4 horizontal at
0.048 um, M6 horizontal at 0.064 um and M7 vertical at 0.064 um. A strip
of 10.8 um (40 rows) gives the following tracks for long wires.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Layer
     - Raw tracks
     - Lost to power
     - Net
   * - M2
     - 40 rows x 7 = 280
     - 40 on the rails
     - 240, counted at half (120), because the cells in the strip need M2
       for pin access
   * - M4
     - 10.8 / 0.048 = 225
     - 41, where the rails' stacks to the top's M5 straps land
     - 184
   * - M6
     - 10.8 / 0.064 = 168
     - 27, under the one M8 strap over the strip
     - 141
   * - Total
     -
     -
     - 445

An M8 strap of 1.6 um, with the stacks under it and the spacing on both
sides, takes (1.6 + 2 x 0.064) / 0.064 = 27 M6 tracks. Over one half of a
slice (44.28 um) M6 has 691 tracks, and four M8 straps cross that half,
so 691 - 4 x 27 = 583 remain.

Each slice takes 109 long wires from the foot: 67 element, 17 kill and
commit, reset, scan enable, the scan chain in and out, 11 verdict, the
element credit and 9 buffer-head wires. If every slice gets its own copy of
the shared kill, commit, reset and scan enable nets, 8 x 109 = 872 wires
enter the long leg at slice 0, and 7 x 109 = 763 cross slice 0. Sharing
those 19 nets as one buffered net each brings the crossing to 7 x 90 + 19 =
649, close to the figure of about 670 in the design review (R11).

.. list-table::
   :header-rows: 1
   :widths: 34 16 30 20

   * - Section
     - Tracks needed
     - Tracks available
     - Use
   * - North, at slice 0's west edge, separate copies
     - 872
     - 583 + 445 = 1,028
     - 85%
   * - North, at slice 0's west edge, shared nets
     - 739
     - 1,028
     - 72%
   * - South, ECO, at the east end
     - 708
     - 583 + 445 = 1,028
     - 69%
   * - South, ECO, wide wires on M6 only
     - 354
     - 583 + 141 = 724
     - 49%

The ECO's 708 tracks are derived in `ECO L1 path`_. The north strip at
85% use leaves little room for the jogs to the slice pins, so the shared
kill, commit, reset and scan enable nets should be built as one buffered
net each. M7 over a slice has 87.264 / 0.064 = 1,363 tracks for the jogs
down to about 110 pins per slice, which is ample, but it cannot carry a
bus along the leg.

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

In shift mode the same percentages apply to 10 ns. Every input is driven by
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

The ECO moves the L1 credits 790 um from slice 0, so in the ECO revision
the credit's path to the slice takes 70% (823 ps): the port's 470 ps, its
buffer and the repeated wire (about 250 ps). The slice registers
``l1_credit`` in a flop at its south edge and is constrained at 70% in the
base, so it meets the ECO without change.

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
costs 27 M6 tracks, so the mesh cannot be made dense. Inside a slice, M5
straps every 2.88 um keep every cell within 1.44 um of a strap along its
rail. For the analysis each ``fakeregfile_64x64`` counts 1.0 mW and each
``fakeregfile_32x46`` 0.6 mW.

ECO L1 path
-----------

In the ECO revision the path from slice 0's L1 flop to the east end has
50% of the period less 35 ps of uncertainty, 588 - 35 = 553 ps, for about
790 um of M6 (about 780 um on the outline above). An M6 wire of minimum
width (0.032 um) has 11.9 ohm/um and 0.176 fF/um. The next width that the
layer allows is 0.16 um, which takes three tracks and has about 2.4 ohm/um
and, estimated, 0.30 fF/um.

The table gives each slice's path at the slow corner (RVT cells, 5% late
derate), from the slice flop (``DFFHQNx2_ASAP7_75t_R``) through a
``BUFx12f_ASAP7_75t_R`` at the slice edge, the wire with at most one
``BUFx12f_ASAP7_75t_R`` repeater at its middle, to the port with 10 fF.
These figures come from static timing on a hand-built RC ladder. They are
estimates, and the ECO trial on the first routed base replaces them.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 14 14 24

   * - Slice
     - Wire (um)
     - Width
     - Repeater
     - Arrival (ps)
     - Slack (ps)
     - Slew at port (ps)
   * - 0
     - 790
     - 0.16
     - 1
     - 380
     - 174
     - 244
   * - 1
     - 692
     - 0.16
     - 1
     - 346
     - 207
     - 206
   * - 2
     - 593
     - 0.032
     - 1
     - 394
     - 159
     - 301
   * - 3
     - 495
     - 0.032
     - 1
     - 339
     - 214
     - 226
   * - 4
     - 396
     - 0.032
     - 1
     - 289
     - 264
     - 164
   * - 5
     - 298
     - 0.032
     - 0
     - 240
     - 313
     - 303
   * - 6
     - 200
     - 0.032
     - 0
     - 192
     - 361
     - 164
   * - 7
     - 101
     - 0.032
     - 0
     - 158
     - 395
     - 67

For comparison, slice 0 at minimum width with one repeater arrives at 532
ps (21 ps of slack), and without a repeater at 692 ps (139 ps short).
Slices 4 and 5 without a repeater leave the slew at 486 and 303 ps against
the library's 320 ps limit, so slice 4 gets one and slice 5 is kept under
watch.

The ECO therefore adds one repeater for each of the 59 wires of slices 0
to 4, 5 x 59 = 295 cells, placed in a channel near the middle of each
path. This is 1.5% of the top's 20,000 cells, under the 3% (600 cells) that
the ECO may add. The slices add none, because their strong buffers are
placed in the base. At the east end the 118 wide wires of slices 0 and 1
take 354 tracks and the other 354 wires one each, 708 tracks in all, which
fit the M6 and south strip kept free in the base (see `Strip tracks`_).
Routing every ECO wire wide would take 1,416 tracks and does not fit.


ECO revision
============

The ECO revision moves the L1 request and credit pins to the east end of
the long leg and raises the writeback input budget and the L1 request
output budget to 50%. It is a script on the routed databases. The clock
trees of both levels, the macros, the slice placement and all other pins
are frozen. It may add or move data cells, up to 3% of each level's
instances, and must stay equivalent to the frozen RTL. The base is built
for it: the writeback ports are registered before the tag match, every
``l1_req<i>_*`` pin is driven straight from a slice flop through a strong
buffer at the slice's south edge, ``l1_credit`` is registered at the
slice's south edge, and M6 is kept free as described above.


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

The testbench is self-checking and is written from the interface
document, independently of the RTL. A reference model in Python gives the
elements of every op and the expected outcome of the directed cases, and
the testbench checks the ordering rules of the interface document at every
L1 bank, the squashes and the registers. The directed runs cover each
finding of the design review and each model counterexample, each reset
alone in mid-traffic and an access in the first cycle after each reset
ends. The
workload run is a sustained unit-stride stream against a core model that
commits a load only after its data returns from an L1 model of realistic
latency. It prints the element checks completed per cycle over a steady
window of 1,000 cycles, which must be 8.0.

Assertions in the RTL check, in every run, that every resident store entry
is older than an arriving load, that no tracker entry waits on a younger
store, that a committed store never has an older load waiting in its
slice, and that an SRAM is never read and written at one word in one
cycle. At the top they check that a store's first element group follows
the last group of every older op, that no op with state falls 64 ids
behind dispatch, and that an element sent the cycle after its generation
to an idle slice has its verdict at the top within 8 cycles. Only such
elements are timed, because an element that waits for a credit or behind
another element is contention.

The testbench runs on the RTL and on the netlists of both levels. A scan
shift simulation passes a pattern through every chain, and a short
four-state simulation checks that no control output is unknown after
reset.
