================
vlsq interface
================

The vlsq unit takes vector loads and stores from the sequencer in program
order, before their addresses are known, and sends every element to its L1
bank once no older store element in that bank covers the same bytes. It
reports the loads that it had to squash and the boundary below which no
squash can happen any more. This document gives what you can see at the
ports of the top level ``vlsq`` and of the bank slice ``vlsq_slice``, and the
registers. It is written so that you can verify the unit from it. The
internal design is in the vlsq specification.

An op is one dispatched vector load or store. Every op gets an op id, and
every element that it produces is checked once in the slice that owns its
8-byte chunk (address bits [5:3]), or once in each of two slices when it
crosses an 8-byte boundary. Op ids are 8 bits wide and compared modulo 256.
Op *a* is older than op *b* when (*b* - *a*) mod 256 lies in 1 to 127.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Port
     - Direction
     - Use
   * - ``clk``
     - in
     - Core clock. 1.176 ns (850 MHz) in functional mode, 10 ns in shift
       mode. Every port except the register port and the resets is
       sampled or driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``reg_clk``
     - in
     - Register-port clock. 5.0 ns (200 MHz) in functional mode, 10 ns in
       shift mode. Asynchronous to ``clk``. It may stop between
       handshakes.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asserted asynchronously.

The unit has two modes. In functional mode (``func``) ``scan_en`` is 0.
In shift mode (``shift``) both clocks run at 10 ns and ``scan_en`` is 1.
The setup uncertainty is 35 ps and the hold uncertainty 8 ps on both clocks
in both modes. The functional constraints hold ``scan_en`` at 0. The shift
constraints time it as an input with its budget, and it reaches every scan
flop within 2.1 ns at the slow corner, which fits the shift period but not
the functional one, so you must change it only while the clocks run at the
shift period.

Each reset is synchronized into its own clock domain by two flops and then
used synchronously. No flop in the unit has an asynchronous reset, so the
clock of a domain must run for the reset to take effect. With the clock
running, the cycle counts are the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Logic
     - Enters reset after the reset falls
     - Leaves reset after the reset rises
   * - Top level, core domain (``rst_n``)
     - 2 to 3 ``clk`` cycles
     - 2 to 3 ``clk`` cycles
   * - Bank slices (``rst_n``)
     - 3 to 4 ``clk`` cycles
     - 3 to 4 ``clk`` cycles
   * - Register port (``reg_rst_n``)
     - 2 to 3 ``reg_clk`` cycles
     - 2 to 3 ``reg_clk`` cycles

The spread of one cycle comes from where the asynchronous edge falls
relative to the clock. The slices register the top's synchronized reset
once more, so they follow the top by exactly one ``clk`` cycle. You should
hold a reset asserted for at least 4 cycles of its clock.

No port accepts a transfer while the logic behind it is in reset. While a
domain is in reset, its ready and acknowledge outputs (``disp_ready``,
``idx_ready``, ``reg_ack``) and its valid outputs (``squash_valid``,
``squash_safe_valid``, ``l1_req<i>_valid``) are 0, and it ignores its
inputs (writebacks, commits, flushes, index beats, L1 credits and register
requests). The ``l1_req<i>_valid`` outputs come from the slices, so they
stay 0 one cycle longer than the top's outputs. Data outputs
(``squash_id``, ``squash_safe_id``, ``l1_req<i>_data``, ``l1_req<i>_id``,
``reg_rdata``) carry no meaning without their valid or acknowledge and
can be unknown in simulation until their first transfer.

The unit needs no settling time. The first transfer on a port can take
place at the first rising edge at which its ready (or, for inputs without
a ready, the logic behind it) is out of reset. ``disp_ready`` comes from a
flop, so with an empty unit it rises in the second cycle in which the core
domain is out of reset.

A reset of the core domain alone (``rst_n`` asserted, ``reg_rst_n`` not)
clears every op, every store and load element, the load-wait table, the L1
credit counters, ``CTRL`` and every counter. ``CTRL`` returns to 0x1, with
``predict`` at 1 and ``freeze`` at 0. Op ids start again at 0. The
sequencer, the core's op count and the L1 banks must be reset with
``rst_n``. The register side keeps its state, and a register request made
while the core domain is in reset is held (see `Register port`_).

A reset of the register domain alone (``reg_rst_n`` asserted, ``rst_n``
not) resets only the register-port side. ``reg_ack`` goes to 0 and a request
in progress is dropped. The registers, the counters and all traffic in the
core domain are unaffected. Both bits of ``CTRL`` keep their values, so a
``freeze`` written as 1 stays 1 until you write it again or reset the core
domain.


Port summary
============

Budgets are the external delay, in percent of the port's own clock period,
counted from the mean clock arrival at the unit's registers. An input budget
of 45% means that the input arrives up to 45% of the period after the clock
edge. Input minimum delays are 0. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The same percentages
apply in shift mode, against the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Use
   * - ``disp_valid``
     - in
     - 1
     - ``clk``
     - 45% (529)
     - Dispatch offer
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - 45% (529)
     - Dispatch taken when valid and ready
   * - ``disp_op``
     - in
     - 64
     - ``clk``
     - 45% (529)
     - Op descriptor
   * - ``wb0_valid``, ``wb1_valid``
     - in
     - 1
     - ``clk``
     - 40% (470)
     - Scalar writeback
   * - ``wb0_tag``, ``wb1_tag``
     - in
     - 8
     - ``clk``
     - 40% (470)
     - Scalar tag
   * - ``wb0_data``, ``wb1_data``
     - in
     - 64
     - ``clk``
     - 40% (470)
     - Scalar value
   * - ``commit_valid``
     - in
     - 1
     - ``clk``
     - 45% (529)
     - Commit of op ``commit_id`` and every older op
   * - ``commit_id``
     - in
     - 8
     - ``clk``
     - 45% (529)
     - Youngest committed op
   * - ``commit_flush``
     - in
     - 1
     - ``clk``
     - 45% (529)
     - Flush of op ``commit_flush_id`` and every younger op
   * - ``commit_flush_id``
     - in
     - 8
     - ``clk``
     - 45% (529)
     - Oldest flushed op
   * - ``squash_valid``
     - out
     - 1
     - ``clk``
     - 45% (529)
     - One-cycle pulse, a load and every younger op were squashed
   * - ``squash_id``
     - out
     - 8
     - ``clk``
     - 45% (529)
     - The squashed load
   * - ``squash_safe_valid``
     - out
     - 1
     - ``clk``
     - 45% (529)
     - A store with an unknown range exists
   * - ``squash_safe_id``
     - out
     - 8
     - ``clk``
     - 45% (529)
     - Op id after the oldest store with an unknown range
   * - ``idx_valid``
     - in
     - 1
     - ``clk``
     - 40% (470)
     - Index beat offer
   * - ``idx_ready``
     - out
     - 1
     - ``clk``
     - 40% (470)
     - Index beat taken when valid and ready
   * - ``idx_data``
     - in
     - 512
     - ``clk``
     - 40% (470)
     - Index beat
   * - ``l1_req<i>_valid``
     - out
     - 1
     - ``clk``
     - 40% (470)
     - One-cycle request to L1 bank *i* (*i* = 0 to 7)
   * - ``l1_req<i>_data``
     - out
     - 57
     - ``clk``
     - 40% (470)
     - Request fields
   * - ``l1_req<i>_id``
     - out
     - 15
     - ``clk``
     - 40% (470)
     - Op id and element of the request
   * - ``l1_credit<i>``
     - in
     - 1
     - ``clk``
     - 40% (470)
     - One-cycle pulse, one credit back from bank *i*
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 50% (2,500)
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 50% (2,500)
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - 50% (2,500)
     - Register index
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 50% (2,500)
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 50% (2,500)
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 50% (2,500)
     - Read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 40%
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``reg_clk``
     - 40%
     - Chains 0 to 7 in ``clk``, chain 8 in ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``reg_clk``
     - 40%
     - Chain outputs

In the ECO revision the ``l1_req<i>_*`` pins, ``l1_req<i>_id`` among them,
and the ``l1_credit<i>`` pins move from the south edge to the east end of
the long leg. The writeback input budget becomes 50% (588 ps), and so does
the output budget of every L1 request pin. The function does not change.

Ready outputs depend only on the unit's state. There is no path from a
valid input to a ready output in the same cycle, so you may raise and drop
an offer freely while it has not been taken.


Dispatch
========

An op is accepted at a rising edge of ``clk`` at which ``disp_valid`` and
``disp_ready`` are both 1. The n-th op accepted since the core domain left
reset gets op id n mod 256, starting at 0. The core keeps the same count.
Every accepted op gets a new id, including an op that is dispatched again
after a squash.

``disp_ready`` is worked out one cycle ahead and registered, assuming that
an op offered in the current cycle is taken. It is 0 in the cycle after
one of the following holds. The id window and commit lag conditions are
registered first, so they act two to five cycles after they arise, and
their limits lie below 64 and 128 by the ops that can be accepted in
between.

.. list-table:: Dispatch stalls
   :header-rows: 1
   :widths: 18 82

   * - Stall
     - Condition
   * - Op queue
     - All 8 op queue entries would be in use. Entries that a kill frees in
       that cycle still count as in use, so ``disp_ready`` can stay 0 for
       one cycle after a kill.
   * - Id window
     - An op in the op queue is 62 or more ids behind the next op, or an
       op further on is 60 or more ids behind the next op of the cycle
       before. An op further on is in address generation, has sent
       elements in the last six cycles, or has a store element in a slice,
       at its input or in its store buffer. An op whose second chunks (see
       `Element addresses`_) are still to be generated counts as in address
       generation. No op with state is ever 64 ids behind the newest.
   * - Commit lag
     - The next op would get an id 126 or more ahead of the commit
       boundary (see below).
   * - Index vectors
     - 15 or more index vectors are owed on the index port. One more
       indexed op can still be taken in that cycle, so up to 16 are owed.
   * - Squash
     - A store's range resolves while a younger load in the op queue has
       issued or has a known range. This covers the cycle of every
       ``squash_valid`` and also resolutions that squash nothing.
   * - Flush
     - ``commit_flush`` is 1, or was 1 in the cycle before. ``disp_ready``
       is 0 in the two cycles after a flush.

The commit boundary is the last ``commit_id`` plus 1 (0 after reset).
Between commits it steps over one killed op a cycle, so that it also moves
past ops that were flushed or squashed.

The id window and the commit lag keep op ids from aliasing in the modulo
256 compares. Load elements in the slices are bounded by the commit lag,
because the core commits a load only after its data has returned. A core
that stops committing therefore stalls dispatch after 128 ops, and
dispatch resumes by itself when those ops are flushed instead.

.. list-table:: ``disp_op`` fields
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``mode``
     - 0 unit-stride, 1 strided, 2 indexed, 3 illegal
   * - 2
     - ``store``
     - 1 store, 0 load
   * - 4:3
     - ``eew``
     - Data element width, log2 of the bytes (0 to 3 for 1, 2, 4, 8 bytes)
   * - 6:5
     - ``ieew``
     - Index element width for indexed ops, log2 of the bytes
   * - 13:7
     - ``vlm1``
     - vl - 1 (vl = 1 to 128)
   * - 14
     - reserved
     - Must be 0, ignored
   * - 22:15
     - ``base_tag``
     - Scalar tag of the base address
   * - 30:23
     - ``stride_tag``
     - Scalar tag of the stride, used by strided ops only
   * - 31
     - reserved
     - Must be 0, ignored
   * - 63:32
     - ``pc``
     - Instruction address bits [33:2], which index the load-wait table

Each op covers at most one vector register of data and one of indices
(1,024 bits each). The sequencer splits larger register groups. An op is a
protocol error when any of the following holds:

* ``mode`` is 3.
* vl x 2^eew is more than 128 bytes.
* The op is indexed and vl x 2^ieew is more than 128 bytes.

An op with a protocol error is accepted, counted in ``PROTOCOL_ERRORS`` and
given an op id. It then finishes as an op without elements and leaves the
op queue as soon as every older op has left it. It waits for no writeback
and no index vector, issues no element and sends no L1 request, and its
range is empty, so it overlaps nothing and is never squashed and squashes
nothing.

Element addresses
-----------------

Element addresses are 48 bits, the low 48 bits of base plus offset, so an
address past 2^48 - 1 wraps to 0. The offsets are the following.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Element checks
     - Offset of element j
   * - Unit-stride
     - One per aligned 8-byte chunk touched by bytes base to
       base + vl x 2^eew - 1
     - j x 2^eew
   * - Strided
     - One per element, two for an element that crosses an 8-byte
       boundary
     - j x stride (stride is signed)
   * - Indexed
     - One per element, two for an element that crosses an 8-byte
       boundary
     - index j, zero-extended

An element of a strided or indexed op whose bytes cross an 8-byte boundary
is checked as two chunks:

* The first chunk is the 8-byte chunk that holds the element's first byte.
  Its mask holds the element's bytes in that chunk, and it goes to the
  slice that owns the chunk, slice *i*.
* The second chunk is the next 8-byte chunk, at the first chunk's address
  plus 8. Its mask holds the rest of the element's bytes, and it goes to
  slice (*i* + 1) mod 8. When the first chunk is in slice 7, the second is
  in slice 0 at the next 64-byte line.

For example, a 4-byte element at 0x1006 gives a first chunk at 0x1000 in
slice 0 with mask 0xc0 and a second chunk at 0x1008 in slice 1 with mask
0x03. Each chunk gets its own verdict and its own L1 request, and both
carry the element's index (see `L1 request ports`_). ``CHECKS`` counts both
chunks, and ``WAITS`` counts each chunk that waits. An element that stays
within one chunk is checked once, whatever its alignment, and unit-stride
ops are cut into chunks as described above.

Address generation produces the elements of a strided or indexed op in
groups of eight, at most one group per cycle. A group that holds any
crossing element takes one more cycle, in which its second chunks are
generated before the next group. Each slice therefore receives the chunks
of one op group by group, and within a group first the first chunks and
then the second chunks, each in element order.

Ranges
------

The range of an op is the interval of bytes from its low end to its high
end. Ranges decide issue and squashes, and byte masks within one 8-byte
chunk decide the order at L1. The low end is the base plus the smallest
offset of the op's elements, and the high end is the base plus the largest
offset plus 2^eew - 1. Both are computed as integers, without wrapping, with
the offsets taken as signed numbers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Offset of element j in the range
   * - Unit-stride
     - j x 2^eew, never negative
   * - Strided
     - j x stride, with the stride the low 49 bits of its writeback taken
       as a signed number
   * - Indexed
     - Index j zero-extended to 64 bits and then taken as a signed number.
       A 64-bit index of 2^64 - 8 is -8. Indices of 8, 16 and 32 bits are
       never negative.

When the low end is below 0 or the high end above 2^48 - 1, the range is
the whole address space, 0 to 2^48 - 1, and the op overlaps every other op
whose range is not empty. Its element addresses still wrap as given above.
For example, a unit-stride load of 16 bytes at base 2^48 - 8 reads the
chunks at 2^48 - 8 and at 0, and its range is the whole address space.


Scalar writeback
================

Each waiting op captures its base from the first writeback whose tag equals
its ``base_tag`` after the op was accepted, and a strided op captures its
stride the same way from ``stride_tag``. A writeback in the same cycle as
the op's acceptance is seen. The base is ``wb_data[47:0]``. The stride is
``wb_data[63:0]`` as a signed number, of which only the low 49 bits matter
modulo 2^48.

* One writeback serves every op waiting on its tag, including an op whose
  base tag and stride tag are equal.
* When ``wb0`` and ``wb1`` carry the same tag in one cycle, ``wb0_data`` is
  taken, whatever ``wb1_data`` holds.
* A captured value is never overwritten by a later writeback of the same
  tag.
* A writeback whose tag no waiting op names is ignored.

For every acceptance of an op, the core must send its base tag, and for a
strided op its stride tag, on a writeback port in the cycle of the
acceptance or later. This holds also for an op that is dispatched again
after a squash or a flush, and also when the same value was written back
before. Note the following cases.

* A writeback sent while the op is still held at the port
  (``disp_valid`` at 1 and ``disp_ready`` at 0) is not seen by that op. The
  core must send it again in the cycle of the acceptance or later.
* An op whose writeback never comes waits in the op queue. The unit cannot
  tell a missing writeback from a late one.
* The core must not send a different value under a tag in a later cycle
  while an op waits on it.

The unit checks none of these rules.


Index port
==========

The register file sends one index vector for every indexed op without a
protocol error, in the order in which the ops were accepted. It sends one
also for an op that is killed in the meantime, and the unit takes that
vector and drops it. A vector is one beat when vl x 2^ieew is at most 64
bytes and two beats otherwise. Beat 0 holds bits 511:0 of the 1,024-bit
vector and beat 1 bits 1023:512. Index element j lies at bits
[j x 8 x 2^ieew +: 8 x 2^ieew]. Bits beyond the last index are ignored.

A beat is taken at a rising edge at which ``idx_valid`` and ``idx_ready``
are both 1. ``idx_ready`` is 1 only when an indexed op accepted at least
one cycle earlier still awaits its vector or its second beat, so a vector
can never arrive ahead of its op. A first beat also needs room in the
buffer (two vectors). The beats of an op that has been killed are taken
without waiting for room and dropped, and so is a beat taken in the cycle
in which its op is killed.

``idx_ready`` comes from a flop. It rises at the earliest in the cycle
after an indexed op is accepted. A slot freed by address generation or by
a kill, and an owed vector whose op has just been killed, are seen one
cycle later, so ``idx_ready`` can stay 0 for a cycle after room appears.


Commit and flush
================

``commit_valid`` with ``commit_id`` commits that op and every older op.
Commits arrive in order, never name a killed op and never name an op that
has not been dispatched. A commit may name the op accepted in the same
cycle.

``commit_flush`` with ``commit_flush_id`` kills that op and every younger
op, exactly as a squash does. ``FLUSHES`` counts every cycle in which
``commit_flush`` is 1 and the core domain is out of reset.

The unit registers ``commit_flush`` at the port, so a flush takes effect
two cycles after it is sent. A kill reaches only ops accepted before it
takes effect. Ops accepted later get new ids and are not killed, although
their ids are younger. The table gives the timing for a flush sent in cycle
*c* and a squash reported in cycle *s*.

.. list-table:: Kill timing
   :header-rows: 1
   :widths: 16 44 18 22

   * - Kill
     - Ops killed
     - ``disp_ready`` at 0
     - Last L1 request of a killed load
   * - Flush
     - ``commit_flush_id`` and every younger op accepted in cycle *c* or
       earlier
     - *c* + 1 and *c* + 2
     - *c* + 3
   * - Squash
     - ``squash_id`` and every younger op accepted before cycle *s*
     - *s*
     - *s* + 1

No op is accepted in a cycle in which ``squash_valid`` is 1, because
``disp_ready`` is 0 in that cycle. An op accepted in the cycle in which
``commit_flush`` is sent is the youngest op, so that flush kills it, and
the core must dispatch it again. The core may keep ``disp_valid`` at 1
through a squash or a flush. The killed ops can be dispatched again at the
earliest in cycle *s* + 1 after a squash and in cycle *c* + 3 after a
flush, and each gets a new op id. The other stalls of `Dispatch`_ can hold
``disp_ready`` at 0 longer.

An L1 request of a killed load is handled by the bank as any other request,
and the core discards its data by its op id (see `L1 request ports`_). A
store of a killed op never reaches L1.

The core must keep three rules, which the unit relies on.

1. **Safe boundary.** A load is committed only when it is older than the
   safe boundary, that is when ``squash_safe_valid`` is 0, or the load is
   older than ``squash_safe_id``, both as read in the cycle in which the
   commit is sent. Otherwise a store whose range resolves later could have
   to squash a load that has already been committed.
2. **Data first.** A load is committed only after all its data has
   returned from L1. A committed store is then never younger than a load
   still waiting in its slice, so a store cannot reach L1 ahead of an older
   load to the same bytes.
3. **Stores early.** A store may be committed before its addresses have
   been generated. Its elements then leave as soon as they reach the head
   of their slice's store buffer.

A committed store element that already stands at the head of its store
buffer makes its L1 request at the earliest 5 cycles after the
``commit_valid`` cycle.

The cases in which commits and flushes meet other events are these.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Commit and flush in one cycle
     - Both take effect. The committed op must be older than the flushed
       one.
   * - Squash and flush taking effect in one cycle (the flush sent two
       cycles before ``squash_valid``)
     - Both take effect, and every op at or younger than the older of the
       two boundaries is killed. ``squash_valid`` is still reported for
       the squash.
   * - Squash of an op that a flush has killed
     - ``squash_valid`` can name an op killed by a flush in the same cycle
       or in the two cycles before. The squash is counted, and the core
       ignores it.
   * - Flush of an op that a squash has killed
     - A flush sent in the cycle of ``squash_valid`` or the cycle after may
       name a squashed op. It then kills nothing more than the squash did,
       except the ops accepted in the flush cycle.
   * - Commit while a store's addresses are being generated
     - The remaining elements can leave as soon as they reach their slices.
       Every element still leaves in age order within its bank.
   * - Flush while a store's addresses are being generated
     - Address generation stops producing elements of the store. Elements
       already sent are killed in their slices and drain without an L1
       request. No element of a killed store ever reaches L1.
   * - Flush of an indexed op whose vector has not arrived
     - The vector (both beats) is still taken when it comes, without
       waiting for room, and dropped.


Squash and the safe boundary
============================

A load can go ahead of an older store whose range is not yet known when the
load-wait table allows it and ``CTRL.predict`` is 1. If the store's range
then overlaps the load's range, the load is squashed. ``squash_valid`` is a
one-cycle pulse with ``squash_id``, the oldest younger issued load whose
range overlaps the store's. That load and every younger op are killed, and
the core dispatches them again under new ids. With ``CTRL.predict`` at 0 a
load never goes ahead of a store with an unknown range, so
``squash_valid`` stays 0.

``squash_safe_valid`` is 1 when a store in the unit has an unknown range,
and ``squash_safe_id`` is then the op id of the oldest such store plus 1,
also when the op under that id has been killed or not yet dispatched. No op
older than ``squash_safe_id`` can be squashed. These outputs reflect every
op accepted two or more cycles earlier and every kill that took effect two
or more cycles earlier. When a store's range resolves, the squash that it
causes, if any, is on ``squash_valid`` no later than the cycle in which the
boundary first moves past the squashed load.

A store's range resolves at the earliest 5 cycles after the last
writeback that it needs (base, and stride for a strided store). An indexed
store's range resolves at the earliest 12 cycles after the last beat of a
one-beat index vector and 16 cycles after the second beat of a two-beat
vector, or 5 cycles after its base if that comes later. Ranges resolve one
a cycle, the oldest op whose operands are known first, so they can be
later. An op still waiting for a writeback or its index vector does not
hold back younger ones. A squash that the range causes is on
``squash_valid`` in the next cycle, and the boundary moves one cycle after
that.

``squash_id`` never names a committed op, as long as the core keeps the
safe boundary rule. A squashed load can still make an L1 request for a
cycle after ``squash_valid`` (see `Commit and flush`_).


L1 request ports
================

Each slice *i* has its own L1 bank port. ``l1_req<i>_valid`` is a one-cycle
request, driven straight from a slice flop, and there is no ready. A request
is sent only while the slice holds a credit.

.. list-table:: ``l1_req<i>_data`` fields
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 56
     - ``store``
     - 1 store, 0 load
   * - 55:14
     - ``line``
     - Address bits [47:6]. Bits [5:3] equal *i* and bits [2:0] are 0.
   * - 13:6
     - ``mask``
     - Byte mask, bit b for byte b of the 8-byte chunk
   * - 5:0
     - ``tag``
     - Store: its store-element entry number. Load: the low 6 bits of its
       op id.

``l1_req<i>_id`` names the op and the element of the request. It is valid
in the cycle in which ``l1_req<i>_valid`` is 1 and is driven straight from
slice flops, in the same timing class as ``l1_req<i>_data``.

.. list-table:: ``l1_req<i>_id`` fields
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 14:7
     - ``op``
     - Op id
   * - 6:0
     - ``element``
     - Strided and indexed ops: the element index j (0 to 127). Unit-stride
       ops: the chunk number, counted from the 8-byte chunk that holds the
       base (0 to 16). Both chunks of a crossing element carry the same
       element index.

The core uses the identity in three ways:

* It places the data of a load by op and element, and counts the returned
  elements of each load to know when all its data is back.
* It discards the data of a killed load by its op id.
* It fetches the data of a store by op and element.

Op ids are unique for each dispatch, because an op dispatched again gets a
new id. An id is given to a new op only 256 acceptances later, and at the
earliest 128 cycles after the last L1 request of a killed load that held
it. Data that a bank returns within 128 cycles of a killed load's request
therefore never meets a new op under the same id.

Each slice starts with 8 credits when it leaves reset. A request uses one
credit, and every cycle in which ``l1_credit<i>`` is 1 returns one. A
request and a returned credit in the same cycle leave the count unchanged.
The bank must never return more credits than it has taken. Credits that
arrive while the core domain or the slice is in reset are ignored, because
the bank is reset with the unit.

Every element check produces exactly one L1 request unless its op is killed
first, and each chunk of a crossing element is a check of its own. Loads
and stores share the port. The order at one bank is the following, where
overlap means the same 8-byte chunk and at least one common byte in the
masks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Two requests in one bank
     - Order
   * - Store and younger store
     - Age order. The chunks of one store leave in the order in which they
       reach the slice (see `Element addresses`_), which for a unit-stride
       op is address order. A store element leaves only once its op is
       committed.
   * - Load and older overlapping store
     - The store's request first. If the load had gone ahead of the
       store's range, it is squashed instead.
   * - Load and younger overlapping store
     - The load's request first. The data-first commit rule ensures this.
   * - Load and older store without overlap
     - Free. The load can be held behind a store that shares its partial
       tag and byte mask without overlapping it.
   * - Load and load, on any bytes
     - Free.

Requests to different banks are not ordered with respect to each other.

A unit-stride stream sustains eight element checks per cycle, one op of 16
chunks every two cycles. A strided or indexed op with crossing elements
takes one more cycle of address generation for each group of eight that
holds one.


Register port
=============

The register port uses a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The unit performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host drops ``reg_req``.
4. The unit drops ``reg_ack``. Only then may the host raise ``reg_req``
   again.

The host must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it
sees ``reg_ack``. Each handshake performs its access exactly once, except
across a core domain reset (see the resets table below), and gets exactly
one rise of ``reg_ack``, which falls only after ``reg_req`` has fallen
(a register-port reset aside). The
registers live in the core domain and the request crosses to it through
two-flop synchronizers in each direction. With both domains out of reset
through the handshake, ``reg_ack`` rises no later than 8 ``reg_clk``
cycles after ``reg_req`` rises, and falls no later than 8 ``reg_clk``
cycles after ``reg_req`` falls.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 18 16 8 50

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - read, write
     - 0x1
     - Bit 0 ``predict``: 1 lets the load-wait table send loads ahead of
       stores with unknown ranges, 0 makes them wait.

       Bit 1 ``freeze`` (release 1.1), reset 0: 1 stops the training of
       the load-wait table, so that neither a squash nor a retirement
       changes any counter, while loads are still predicted from the
       counters as they stand. 0 trains the table as in release 1.0.

       Other bits read 0. A write sets both bits and a read returns both.
       In release 1.0 bit 1 is reserved and reads 0.
   * - 0x01
     - ``SQUASHES``
     - read, write clears
     - 0
     - Squashes reported on ``squash_valid``
   * - 0x02
     - ``CHECKS``
     - read, write clears
     - 0
     - Element verdicts received from the slices
   * - 0x03
     - ``WAITS``
     - read, write clears
     - 0
     - Load elements that had to wait behind a store
   * - 0x04
     - ``PROTOCOL_ERRORS``
     - read, write clears
     - 0
     - Ops accepted with a protocol error
   * - 0x05
     - ``FLUSHES``
     - read, write clears
     - 0
     - Flushes taken
   * - others
     -
     - read 0
     -
     - Writes are ignored

Counters are 32 bits and wrap. A write of any value clears a counter, and
events that reach the counter in the core cycle of the clear are lost.
``CHECKS`` and ``WAITS`` can grow by up to 8 in one cycle. ``CHECKS``
counts every verdict that reaches the top, including those of killed ops
that were already on their way.

An event reaches its counter a few core cycles after it is seen at the
ports. A squash is counted 1 cycle after ``squash_valid``, a flush 2 cycles
after ``commit_flush`` and a protocol error 2 cycles after its dispatch. A
verdict is counted 4 cycles after it leaves its slice, which for a load
sent to L1 at once is 4 cycles after its L1 request. A read returns the
value of a counter in some core cycle between the request's arrival and the
acknowledge, so events in that window may or may not be included. A write
of ``CTRL.predict`` applies to every load that issues after ``reg_ack``
rises. Loads that are waiting at that time may see either value. A change
of ``CTRL.freeze`` applies to the training requests that reach the table
after ``reg_ack`` rises. A request already registered in the table's input
stage may still update a counter, so a squash or a retirement in the last
core cycles before the acknowledge can still train the table. A squash is
registered there at the rising edge of ``clk`` that ends its
``squash_valid`` cycle, so a squash that you see in a cycle that ends after
``reg_ack`` rises never trains the table. A retirement is registered at the
edge that ends the cycle in which the load leaves the op queue, which for a
load that waited for a store comes after the store's range resolves and
before the load's first L1 request.

A host written for release 1.0 writes ``CTRL`` with bit 1 at 0 (0x0 or
0x1), so on release 1.1 it leaves ``freeze`` at 0 and the table keeps
training, as before.

Resets and the register port meet as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Request while the register domain is in reset
     - Ignored. ``reg_ack`` stays 0.
   * - Register domain reset during a handshake
     - ``reg_ack`` goes to 0 and the request is dropped. A write may or may
       not have been performed. The registers keep their values.
   * - ``reg_req`` high when the register domain leaves reset
     - Taken as a new request and performed once. A host that was reset
       with the unit must hold ``reg_req`` at 0 during its own reset.
   * - Request while the core domain is in reset
     - Not acknowledged until the core domain has left reset, and then
       performed. A read returns values counted from that reset on.
   * - Core domain reset during a handshake, entered before ``reg_ack``
       rises
     - The access is performed after the reset, and the handshake gets one
       acknowledge. If the core domain enters reset three or more
       ``reg_clk`` cycles before ``reg_ack`` rises, ``reg_ack`` rises only
       after that perform and a read returns values counted from the reset
       on. If it enters later, the acknowledge can come from the perform
       before the reset, and a read then returns the value read before the
       reset; otherwise it returns values counted from the reset on.
       Either value is whole: the unit performs no access in reset, and
       after the reset performs the access again only once its register
       side has seen the acknowledge drop, so the read data does not
       change while the register side can still load it. A write can thus
       be performed twice, once before and once after the reset. Every
       write except a counter clear is idempotent.
   * - Core domain reset entered after ``reg_ack`` rises, before the
       handshake ends
     - The access was performed before the reset. If ``reg_req`` is still 1
       four ``reg_clk`` cycles after the core domain enters reset, the
       access is performed again after the reset and ``reg_ack`` falls only
       after that, so a written register holds the written value.
       Otherwise a written register holds either the written value or its
       reset value. A read returns the value read before the reset.
   * - Access in the first ``reg_clk`` cycle after either reset ends
     - Performed normally.


Scan
====

Every flop is a scan flop. ``scan_en`` at 1 selects shift and opens every
clock gate. Chains 0 to 7 are clocked by ``clk``, and chain *i* passes
through slice *i*. Chain 8 holds the ``reg_clk`` flops. Release 1.1 adds
one flop to chain 4 (``freeze``, which makes it 4,978 flops long) and one
to chain 8 (the freeze command bit, 53 flops). In functional mode you
must hold ``scan_en`` at 0, and after a shift you must reset both domains
before functional use.

In the RTL the chains are not stitched. Each slice ties its ``scan_out`` to
0, the top connects the slice chains in series as the layout will stitch
them, and ``scan_out[8]`` is 0. The flops are stitched in the layout, where
the scan shift simulation runs through every chain.


Bank slice ports
================

``vlsq_slice`` is one hardened block, instantiated eight times as
``u_slice0`` to ``u_slice7`` with no parameter override. Slice *i* serves
the elements whose address bits [5:3] equal *i*. It sees ``clk`` only.
The slice registers every input and drives every output from a flop. The
top registers every slice output and drives every slice input from a flop,
except ``elem_*``, which leave the lane registers of address generation
through one AND-OR multiplexer whose one-hot select is itself a flop. The
long leg of the floorplan is therefore a full cycle of wire.

Budgets are in percent of the ``clk`` period (1,176 ps), counted from the
mean clock arrival at the slice's registers. Input minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 14 54

   * - Port
     - Dir
     - Width
     - Budget (ps)
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - in 50% (588)
     - Synchronized core reset from the top, registered again inside
   * - ``scan_en``
     - in
     - 1
     - in 50% (588)
     - Scan shift enable, held at 0 by the functional constraints and
       timed in the shift mode
   * - ``scan_in``
     - in
     - 4
     - in 50% (588)
     - Four chains
   * - ``scan_out``
     - out
     - 4
     - out 50% (588)
     - Tied to 0 in the RTL
   * - ``elem_valid``
     - in
     - 1
     - in 70% (823)
     - Element from the crossbar, sent only with an element credit
   * - ``elem_store``
     - in
     - 1
     - in 70% (823)
     - 1 store, 0 load
   * - ``elem_seq``
     - in
     - 8
     - in 70% (823)
     - Op id
   * - ``elem_index``
     - in
     - 7
     - in 70% (823)
     - Element or chunk index within its op
   * - ``elem_addr``
     - in
     - 42
     - in 70% (823)
     - Address bits [47:6]
   * - ``elem_mask``
     - in
     - 8
     - in 70% (823)
     - Byte mask
   * - ``elem_credit``
     - out
     - 1
     - out 70% (823)
     - One-cycle pulse, one element slot freed
   * - ``kill_valid``
     - in
     - 1
     - in 70% (823)
     - Kill every op at or younger than ``kill_seq``
   * - ``kill_seq``
     - in
     - 8
     - in 70% (823)
     - Oldest killed op
   * - ``commit_seq``
     - in
     - 8
     - in 70% (823)
     - Level: ops older than ``commit_seq`` are committed
   * - ``verdict_valid``
     - out
     - 1
     - out 70% (823)
     - One per element that completed its check
   * - ``verdict_seq``
     - out
     - 8
     - out 70% (823)
     - Its op id
   * - ``verdict_store``
     - out
     - 1
     - out 70% (823)
     - The element was a store and is held
   * - ``verdict_wait``
     - out
     - 1
     - out 70% (823)
     - A load element that has to wait behind a store
   * - ``oldest_valid``
     - out
     - 1
     - out 70% (823)
     - The slice held store elements in the cycle before, in its store
       buffer (valid or killed, not yet drained) or at its input (input
       register or queue)
   * - ``oldest_seq``
     - out
     - 8
     - out 70% (823)
     - Op id of the oldest such element, also one cycle late
   * - ``l1_credit``
     - in
     - 1
     - in 70% (823)
     - Credit back from the L1 bank
   * - ``l1_req_valid``
     - out
     - 1
     - out 80% (941)
     - L1 request, straight from a flop
   * - ``l1_req_data``
     - out
     - 57
     - out 80% (941)
     - L1 request fields, straight from flops
   * - ``l1_req_id``
     - out
     - 15
     - out 80% (941)
     - Op id and element of the L1 request, straight from flops

The top starts with 4 element credits for each slice when it leaves reset,
and sends an element only while it holds one. The slice returns one credit
for every input slot that it frees, including slots of killed elements, so
every element sent earns exactly one credit back.

``commit_seq`` is the top's commit boundary one cycle late, held as a
level. Every op older than it is committed or killed. It can move without
a commit, one id a cycle, while the top steps over killed ops. The slice
registers it and keeps no committed bit per entry. It compares the op id of
the head store entry with ``commit_seq``, which is exact because dispatch
keeps every store within 64 ids of the newest op and the boundary within
128. A head store entry whose op is older than ``commit_seq`` at the pin in
cycle *c* makes its L1 request at the earliest in cycle *c* + 3.
``kill_seq`` never names a committed op.

The top sends ``kill_valid`` in the same cycle as the last elements that it
sends of killed ops, and from the next cycle sends no element of a killed
op. An op is killed when (op id - ``kill_seq``) mod 256 lies in 0 to 127.
The slice applies a kill in the cycle in which it is registered at its
input, to everything it holds. Store entries are marked killed and drain at
the head without a request and without using a credit, and load elements
are dropped. If ``kill_valid`` is 1 at the slice pin in cycle *c*, verdicts
and L1 requests of killed ops can still appear at the slice's outputs in
cycles *c* and *c* + 1, and none appear from cycle *c* + 2 on.

Every store element that reaches a slice is older than every load element
that reaches it later, because a store issues only after every older op has
issued, and address generation and the crossbar keep issue order for each
slice. The slice checks this with an assertion.

The slice produces exactly one verdict for every element of an op that is
not killed, stores included (``verdict_store`` = 1). An element is held at
the input while an older element is queued, or, for a store, while the
store buffer is full, or, for a load, while the load tracker could
overflow or for one cycle behind a load with two or more partial-tag hits.
An element that meets no hold when it reaches the input register is taken
at once. Its element credit is at the slice's outputs 2 cycles after its
``elem_valid`` and its verdict 5 cycles after, and every cycle that it
waits adds one to both. The slice asserts all three
(``element_taken_on_arrival``, ``element_credit_in_two`` and
``element_verdict_in_five``).

The top matches the returned credits to the elements in send order
(``a_credit_order``). An element sent in the cycle after its address
generation, whose credit is captured at the top 3 cycles after it was
sent, has its verdict registered at the top within 8 cycles of its address
generation, counting the generation cycle as the first
(``a_verdict_latency``). A slice that holds an element credit is sent the
first of its elements of a new group in the cycle after generation
(``a_send_after_generation``). Together these time every element that
meets no contention.
