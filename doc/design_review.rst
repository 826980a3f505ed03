===============
Design review
===============

Before design work the plan was reviewed against the requirements by
working concrete cases through it: ordinary traffic, limits, errors and
mode changes, and the area, pin, timing and power budgets. Only faults that
could be shown with a failing case were kept. The table gives each finding,
the fix that the specification now carries, and the test or run that covers
it. Directed runs are in the testbench, and their counterexample inputs are
in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Store S0 has a late base or a late index vector. The younger load L1
       goes ahead by the load-wait table and gets its data. The core
       commits S0 and L1, L1 leaves the op queue, and S0's range then
       resolves over L1's bytes. Nothing is left to squash, and a younger
       store of L1's result may already have reached L1.
     - high
     - The safe boundary (``squash_safe_valid``, ``squash_safe_id``). The
       core commits a load only when it is older than the boundary, and a
       load stays in the squash compare until it is.
     - Directed run r1_late_index: the index vector arrives 40 cycles after
       the core would have committed. It checks that the load is squashed,
       that ``squash_id`` never names a committed op, and that no younger
       store reaches L1 first.
   * - R2
     - Entry 17 (committed store Sa to X) is a load's hit in E3. A credit
       arrives in E4, entry 17 is sent and freed, and younger store Sb to X
       takes it in E5. The read still returns X, so the load waits on a
       store younger than itself. The slice deadlocks or the load returns
       Sb's data.
     - high
     - A generation bit per entry. A hit is carried as entry and
       generation, and counts as cleared once the entry is sent or holds a
       later generation, in E3 to E6 and in the load tracker.
     - Directed runs r2_drain_e3, r2_drain_e4 and r2_drain_e5: a full
       buffer whose hit entry drains in each of those cycles of the load.
       An assertion that no tracker entry waits on a younger store.
   * - R3
     - Older load L1 has a late base. Younger store S2 (strided, vl 128,
       stride 4,096 or 0) issues at once and sends all 128 elements to one
       slice, which fills, so address generation stalls on S2 and L1 never
       proceeds. With an early commit, L1 later reads S2's bytes.
     - high
     - A store issues only after every older op has finished address
       generation. The core may commit a store before its addresses are
       generated, and its elements then leave as they come.
     - Directed runs r3_stride_4096 and r3_stride_0: a late-base load and
       then that store. Each must finish without a watchdog timeout and
       with the load's request first at L1.
   * - R4
     - An indexed store with SEW 32, vl 32 and 64-bit indices has 2,048
       index bits in four beats. Taking two beats leaves indices 16 to 31
       out of the range, so a younger load to one of those addresses
       passes the coarse check unsquashed.
     - high
     - Every op covers at most one vector register of data and one of
       indices. The sequencer splits larger groups, and an op that breaks
       the rule is a counted protocol error.
     - Directed run r4_largest_indexed: the largest legal indexed op, with
       its far index in the second beat overlapping a younger load.
       Directed run r4_protocol_error: an illegal op is counted in
       ``PROTOCOL_ERRORS`` and flagged.
   * - R5
     - With an L1 latency of 4 cycles and commit one cycle after the data,
       a unit-stride load holds its op queue entry about 18 cycles. Eight
       entries give 0.44 ops or 7.1 checks per cycle, under the target of
       8.
     - medium
     - A load leaves the op queue once its addresses are generated and it
       is older than the safe boundary, a store once its addresses are
       generated. Commit reaches the slices as an age boundary.
     - The workload run, with a core model that commits a load only after
       its data returns from an L1 model of realistic latency. It must
       report 8.0 checks per cycle.
   * - R6
     - S0 (late base), L1 (went ahead) and S2 (a unit-stride store already
       in all eight slices). The squash of L1 removes L1 and S2 from the
       queue only. S2's entries are never committed, and after 31 more
       stores every slice is full and the unit deadlocks. A flush
       registered twice on its way to the slices misses a chunk generated
       in the same cycle, and a commit mark misses later elements.
     - high
     - A squash kills as a flush does. Every dispatched op gets a new op
       id, and the slices keep the kill and commit boundaries as op ids,
       applied to resident entries and to every later element or verdict.
       The index buffer drops the vectors of killed ops, including those
       still to come.
     - Directed run r6_squash_drain, which checks that every store buffer
       drains to empty. Directed runs r6_flush_sweep and r6_commit_sweep:
       a flush and a commit in each cycle of a 16-cycle indexed store.
   * - R7
     - L0 waits on older store Sa. Younger store Sb to the same bytes is
       committed. When Sa is sent, Sb is next in age order and leaves
       before L0's released request, so L0 returns Sb's data.
     - high
     - The core commits a load only after all its data has returned, so a
       committed store never has an older load waiting in its slice. An
       assertion in the slice states it.
     - Directed run r7_store_passes_load, with the assertion enabled in
       every run.
   * - R8
     - Three older stores and a younger load, 256 KiB apart, all map to
       slice 3 with equal address bits [17:6]. Reading one full address
       per cycle gives the verdict at cycle 9, and at cycle 69 with 63
       aliases.
     - high
     - The partial tag folds address bits [47:18] into bits [17:6]. A load
       reads at most two full addresses and then waits on the youngest hit
       still unconfirmed, which is safe because stores leave in age order.
     - Directed runs r8_alias_256k and r8_stride_2_18. In every run the
       slice asserts that an element with no hold on arrival is taken at
       once and has its verdict 5 cycles after it reaches the slice, and
       the top asserts that such an element, sent the cycle after its
       generation, has its verdict at the top by E8.
   * - R9
     - R1, R3, R6 and R7 need three ops (a store, a load and a younger
       store) to appear. Models at two ops pass with every one of these
       faults present.
     - medium
     - Both ordering models run at three ops, two slices and two elements
       per op.
     - ``make model``. Each counterexample is kept as a directed case in
       ``tests/cases``.
   * - R10
     - At a 50% output delay and 35 ps of uncertainty, the path from slice
       0's L1 flop to the east end has about 553 ps for about 790 um of M6.
       A repeater in every channel takes 1,652 cells, far over the 3% that
       the ECO may add. With the top's tree balanced at the slice clock
       pins, the slice's insertion delay of 100 to 150 ps also lands on the
       path, and the clock trees are frozen in the ECO.
     - high
     - The top's tree balances the slices' flops. Every L1 pin is driven
       from a slice flop through a strong buffer at the slice's south edge.
       M6 over the south half of the slices and the south strip is kept
       free. The ECO routes every L1 wire at minimum width and adds 3, 3,
       2, 2, 1, 1, 0 and 0 repeaters per wire for slices 0 to 7 (708
       cells, 1.4% of the top's 50,547 instances). Wires of 0.16 um take
       four tracks beside each other, not three, and did not route.
     - The ECO trial on the first routed base
       (``runs/vlsq_eco_trial_1.rst``), timed at the slow corner with
       extracted parasitics. Slice 0 meets 50% by 29.7 ps, although its
       request leaves the slice 236 ps after the top's mean clock, not the
       140 ps planned. Wide wires left 5,286 router violations, and one
       repeater per wire left slice 0 at 8.7 ps with a 490 ps slew. The
       clock check (``runs/vlsq_clock_1.rst``) holds the flops of both
       levels within 58.8 ps of one mean.
   * - R11
     - M6 is horizontal and M7 vertical (both at a 0.064 um pitch), so an
       800 um bus on M7 runs against the layer's direction. About 670
       crossbar wires cross slice 0, against the M6 tracks over a slice
       before the power via stacks are taken off.
     - low
     - Long-leg buses run on M6 over the slices and on M2, M4 and M6 in
       the strips, and M7 carries jogs only. The track budget is derived
       net of the via stacks, with the ECO's 472 wires included.
     - The first routed top (``runs/vlsq_route_1.rst``) uses 3.9% and
       14.3% of M6 over the north halves of slices 0 and 1. The ECO trial
       leaves their south halves almost empty and uses 45% of M6 over the
       south half of slice 7, where the L1 wires of slices 0 to 6 pass.

The specification derives the figures that R10 and R11 rest on and
compares them with the first routed top and the ECO trial. The strips are
sized for 80% use with a copy of the kill, commit, reset and scan enable
nets for every slice, although each is built as one buffered net.
