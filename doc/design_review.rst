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
     - ``+test=cases +group=1``, case group 1: 'R1 late index vector',
       'R1 late base, negative stride', 'R1 late base without overlap' and
       'R1 late index, load on the far index'. ``+test=cases +group=3,4``,
       case group 3: 'counterexample R1: S0 resolves after the load has its
       data' and 'counterexample R1-messages: S0 late after a flush'.
       Assertion ``a_squash_not_committed``, and the bench checks in
       ``squash``, ``boundary_check``, ``commit_step`` and
       ``check_program`` (squash count against the reference model).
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
     - ``+test=cases +group=2``, the bench's full-buffer sweep
       (``full_buffer_sweep_all``, 15 credit-hold times in bank 3).
       ``+test=cases +group=3,4``, case group 3, the six cases
       'counterexample R2: S0 commit delay N' (N = 71 to 76). Assertions
       ``tracker_waits_on_older`` and ``tracker_target_live``.
   * - R3
     - Older load L1 has a late base. Younger store S2 (strided, vl 128,
       stride 4,096 or 0) issues at once and sends all 128 elements to one
       slice, which fills, so address generation stalls on S2 and L1 never
       proceeds. With an early commit, L1 later reads S2's bytes.
     - high
     - A store issues only after every older op has finished address
       generation. The core may commit a store before its addresses are
       generated, and its elements then leave as they come.
     - ``+test=cases +group=1``, case group 1: 'R3 stride 4096' and
       'R3 stride 0'. ``+test=cases +group=3,4``, case group 3:
       'counterexample R3: S2 ranged before the load'. Assertion
       ``a_store_after_older_agen``, the bench watchdog, and the check in
       ``store_request`` that no store passes an unsent element of an
       older load to its bytes.
   * - R4
     - An indexed store with SEW 32, vl 32 and 64-bit indices has 2,048
       index bits in four beats. Taking two beats leaves indices 16 to 31
       out of the range, so a younger load to one of those addresses
       passes the coarse check unsquashed.
     - high
     - Every op covers at most one vector register of data and one of
       indices. The sequencer splits larger groups, and an op that breaks
       the rule is a counted protocol error.
     - ``+test=cases +group=1``, case group 1: 'R4 64-bit indices, far
       index in beat 1', 'R4 8-bit indices, far index in beat 1', 'R4 8-bit
       indices, load just past the far index', 'R4 64-bit indices after the
       killed vectors' and 'R4 protocol errors'. Every run ends with
       ``finish_run`` comparing ``PROTOCOL_ERRORS`` with the illegal ops
       dispatched.
   * - R5
     - With an L1 latency of 4 cycles and commit one cycle after the data,
       a unit-stride load holds its op queue entry about 18 cycles. Eight
       entries give 0.44 ops or 7.1 checks per cycle, under the target of
       8.
     - medium
     - A load leaves the op queue once its addresses are generated and it
       is older than the safe boundary, a store once its addresses are
       generated. Commit reaches the slices as an age boundary.
     - ``+test=workload``: a unit-stride stream at an L1 latency of 4
       cycles, in which the core model commits a load only after all its
       data has returned. The run fails below 8,000 L1 requests in a
       1,000-cycle window and prints ``FIGURE checks_per_cycle``.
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
     - ``+test=cases +group=2``, case group 2: 'R6 squash leaves no store
       entries', the 21 cases 'R6 flush N cycles after an indexed store'
       and the 12 cases 'R6 commit N cycles after an indexed store' (N
       even), the two cases 'R6 flush N cycles after a store reached every
       slice' and the 64 cases 'R6 flush of a resident store, buffer step
       N'. Case group 3: the eight cases 'counterexample R6: S0 commit
       delay N' and 'counterexample R6-messages: flush of resident S0,
       replay committed early'. Group 1's 28 cases 'kill as the first of N
       index beats arrives, index delay D' kill index vectors. The bench
       watchdog, ``store_request`` and ``check_program``.
   * - R7
     - L0 waits on older store Sa. Younger store Sb to the same bytes is
       committed. When Sa is sent, Sb is next in age order and leaves
       before L0's released request, so L0 returns Sb's data.
     - high
     - The core commits a load only after all its data has returned, so a
       committed store never has an older load waiting in its slice. An
       assertion in the slice states it.
     - ``+test=cases +group=2``, case group 2: 'R7 younger committed store
       behind a waiting load' and 'R7 whole registers'. Case group 3: the
       eight cases 'counterexample R7: S0 commit delay N' (N = 10 to 17)
       and the three cases 'counterexample R7-messages: S0 commit delay N'
       (N = 1 to 3). Slice assertions ``store_passes_older_load`` and
       ``store_passes_pipeline_load``, on in every run.
   * - R8
     - Three older stores and a younger load, 256 KiB apart, all map to
       slice 3 with equal address bits [17:6]. Reading one full address
       per cycle gives the verdict at cycle 9, and at cycle 69 with 63
       aliases.
     - high
     - The partial tag folds address bits [47:18] into bits [17:6]. A load
       reads at most two full addresses and then waits on the youngest hit
       still unconfirmed, which is safe because stores leave in age order.
     - ``+test=cases +group=2``, case group 2: 'R8 three stores 256 KiB
       apart', 'R8 stride of 2^18', 'R8 two partial-tag aliases' and 'R8
       three partial-tag aliases'. Case group 3: the 192 cases 'true hit
       behind N aliases, buffer step S'. The bench's ``third_hit_case`` and
       ``single_hit_case`` (group 1) and ``second_hit_case`` (group 3), 64
       steps each. In every run, slice assertions
       ``element_taken_on_arrival`` and ``element_verdict_in_five`` and the
       top's ``a_verdict_latency``.
   * - R9
     - R1, R3, R6 and R7 need three ops (a store, a load and a younger
       store) to appear. Models at two ops pass with every one of these
       faults present.
     - medium
     - Both ordering models run at three ops, two slices and two elements
       per op.
     - ``make model`` (variants messages, pipeline and pipeline-flush).
       ``+test=cases +group=3,4``, case group 3: the 35 cases
       'counterexample T: ...' from nine of the ten traces in
       ``model/counterexamples``, and the 16 cases 'three ops: store late
       L, load offsets F/S, younger store Y'.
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


Second review
=============

The plan was reviewed a second time after the RTL freeze, on the frozen
RTL, again by working concrete cases through it. This time the cases came from the core's side
of the ports: writebacks and dispatch around squashes and flushes, the
data of L1 requests, kills that meet held elements, and element addresses
and ranges at their limits. R14, R16 and R17 changed the design. Under the
freeze rule, each of these changes needs a directed test that shows the
fault on the frozen RTL. R12, R13 and R15 held, and the table names what
in the design handles them. The directed cases of this review form case
group 5 of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A load is squashed and dispatched again under a new id. Its base
       tag was written back long before the squash, so the new op waits
       for a writeback that a core would not think to repeat, and the load
       never completes. An op held at the port by ``disp_ready`` at 0,
       whose writeback comes before it is accepted, waits the same way.
     - medium
     - None needed. The op queue takes only writebacks in or after the
       acceptance cycle, because it cannot tell an old value from a new
       one. The interface document now states the core's rule: every base
       and stride tag is sent once for every acceptance, in its cycle or
       later, also after a squash or a flush and when the value was sent
       before.
     - ``+test=cases +group=5``, case group 5: the three cases 'squashed K
       load replayed under its old tags, writeback at acceptance' (K =
       unit-stride, strided, indexed), 'flushed load replayed under its old
       tag, writeback at acceptance', and three cases each of 'op held by a
       full queue, writeback in the acceptance cycle' and 'op held by a
       full queue, writeback later'. The bench holds the core model to the
       rule in ``writeback_rule_step``, ``commit_step`` and
       ``check_program``.
   * - R13
     - The core keeps ``disp_valid`` at 1 through a squash and a flush. An
       op accepted in the cycle of ``squash_valid`` or ``commit_flush``
       could escape the kill although it is younger than the boundary, and
       a store of it would then reach L1 after the core has thrown it
       away.
     - high
     - None needed. ``disp_ready`` is 0 in the cycle of every
       ``squash_valid`` and in the two cycles after a flush, and a flush
       kills every op accepted up to its own cycle. The interface document
       now says so, with the earliest redispatch in the cycle after
       ``squash_valid`` or 3 cycles after the flush.
     - ``+test=cases +group=5``, case group 5: the five cases 'offer kept
       up through a squash and a flush N cycles after dispatch' (N = 1, 2,
       3, 4, 6). ``+test=squash +seed=5`` and both random runs also keep
       the offer up. The bench fails a run if ``disp_ready`` is 1 in a
       cycle of ``squash_valid`` or in the two cycles after a flush
       (``core_cycle``), or if a killed op makes a store request
       (``store_request``). Assertion ``a_no_dispatch_at_kill``.
   * - R14
     - An indexed load whose elements all fall in slice 2 sends its
       requests there with one tag, the low 6 bits of its op id, so the
       core cannot tell which element each data beat belongs to. Ops 5
       and 69 share that tag and can both have loads in flight, so data of
       a killed load can also be taken for a live one. A store's data
       cannot be found by op and element at all.
     - high
     - New outputs ``l1_req<i>_id`` (slice ``l1_req_id``), 15 bits of op
       id and element index, valid with the request and driven from slice
       flops. Stores take them from the 64x64 word, loads from the tracker,
       which now keeps the element index, or from E6. They add 120 pins to
       the top and 15 to each slice on the south edges, which move east in
       the ECO revision. An op id returns to a new op at the earliest 128
       cycles after the last request of a killed load.
     - Every run: ``load_request`` and ``store_request`` match each L1
       request by ``l1_req<i>_id`` to an unsent element of its op, and
       ``accept_op`` fails an op id given out within 128 cycles of the
       last request of the killed load that held it.
       ``+test=cases +group=5``: the bench's ten ``id_reuse_case`` runs
       (bank 0's credits back 8 cycles before to 1 cycle after the flush).
   * - R15
     - Slice 0's store buffer is full of committed stores, held by
       withheld L1 credits. Store A issues and its slice-0 element waits in
       the lanes of address generation for an element credit. A flush kills
       A, store B and op C are dispatched, B commits and a second flush
       kills C. If A's element were marked at one kill only, it would reach
       slice 0 as a live store once the credits return, and go to L1.
     - high
     - None needed. A kill applies at once to everything held. Address
       generation clears its lanes of killed ops, the slice marks its input
       queue slots dead and its store entries killed, so no element of a
       killed op waits unmarked for a later kill.
     - ``+test=cases +group=5``, case group 5: the ten cases 'kill of a
       store held N elements past a full bank 0, then a flush' or '... then
       a squash' (N = 0 to 4), and the eight cases 'bank B: kill of one of
       two loads that fill the tracker'. ``store_request`` fails a store
       request of a killed op, and ``check_program`` fails if an op does
       not commit or a live op does not send all its elements. Assertion
       ``a_lanes_not_killed``.
   * - R16
     - A strided store of 4-byte elements with a stride of 6 puts element
       1 at bytes 6 to 9 of its line. Its mask was cut at the chunk of its
       first byte, so bytes 8 and 9 were never checked or written, and a
       younger load of byte 8 in slice 1 read the old value.
     - high
     - A strided or indexed element that crosses an 8-byte boundary is
       checked as two chunks, the second at the next chunk in the next
       slice, each with its own verdict and L1 request and both with the
       element's index. ``CHECKS`` counts both. Address generation loads
       the second chunks in one more pass after each group that holds a
       crossing element.
     - ``+test=cases +group=5``, case group 5: 'strided 64-bit store
       across chunks, load of the second half', 'indexed 64-bit store
       across chunks and lines, loads of the second chunks' (slice 7 into
       slice 0), 'strided 32-bit and indexed 16-bit stores across chunks',
       'misaligned strided load behind a store to its second chunk' and
       'two groups of misaligned elements, stride 12'. ``+test=strided``,
       ``+test=indexed`` and the random runs draw misaligned elements.
       ``check_case_elements`` compares the chunks with the reference
       model, every request must match one, and ``finish_run`` reads
       ``CHECKS``.
   * - R17
     - An indexed load of 8-byte elements with 64-bit indices 0 and
       2^64 - 8 reads the base and 8 bytes below it. Taken as unsigned,
       the largest index puts the high end at the base minus 1 modulo
       2^48, below the low end, so the range overlaps no store and a late
       store at the base cannot squash the load. A unit-stride op whose
       bytes wrap past 2^48 - 1 to 0 fails the same way.
     - high
     - Offsets are signed (indices zero-extended to 64 bits and then taken
       as signed, the stride as its low 49 bits), both ends are computed
       without wrapping, and a range with its low end below 0 or its high
       end above 2^48 - 1 is the whole address space.
     - ``+test=cases +group=5``, case group 5: the nine cases 'T, late
       range, load at A went ahead' for T = '64-bit indices 8 and -8',
       'negative stride below 0', 'unit-stride past 2^48 - 1', 'stride of
       2^48' and '32-bit index near 2^32', and 'load whose range passes
       2^48 - 1 behind a late store'. ``check_case_elements`` compares each
       range with the reference model, and ``check_program`` each load's
       squash count.
   * - R18
     - Both levels held ``scan_en`` by case analysis in both modes, so its
       transition and its buffer tree were timed in no mode. Stuck-at
       patterns that shift and capture at 10 ns need the enable to settle
       at every scan flop within a shift period, through about 500 buffers
       to slice 7, and the tree to meet slew and capacitance.
     - medium
     - The shift constraints leave ``scan_en`` free, so it is timed as an
       input with its budget and the scan and functional D paths at 10 ns.
       The functional mode keeps it at 0. Layout times it at eight ``clk``
       cycles, and the slice's timing views keep it free.
     - Sign-off's shift mode at both levels (``vlsq_slice_signoff_5``
       and the top's whole run), and flat timing's ``scan_en`` paths in
       ``runs/vlsq_route_3.rst``: setup +3,771 ps at SS to the farthest
       flop in slice 7, hold +24.7 ps at FF.
   * - R19
     - The base put four hold buffers (about 140 ps at SS) between
       ``u_slice2/l1_req_data[38]`` and its port buffer, although the
       request outputs leave slice flops and meet hold at FF by the
       clock-to-output alone. Once the ECO moved the pins east, slice 2
       missed setup by 5.2 ps through them.
     - high
     - Hold repair pads only the ends that miss its margin. Its default
       also padded ends that met it wherever setup slack allowed, which
       put 102 hold cells on the request outputs.
     - ``runs/vlsq_route_3.rst``: no hold cell on any request port path,
       whose hold at FF is +27.4 to +33.5 ps; 3,766 hold cells at the top
       against 5,418.
   * - R20
     - The top's VSS drop was 1.61% against its 1.7% share, and the ECO
       adds about 900 repeaters and 400 driver buffers in the south strip
       and along the long leg.
     - medium
     - The ECO's drop was measured on its own routed database with the
       sign-off workload before the grid was frozen: VSS stays at 1.614%
       at slice 5, VDD rises from 0.80% to 0.93% at a repeater near slice
       5, so the grid is kept.
     - ``runs/vlsq_eco_1.rst``, and the ``ir`` check of both ECO
       configurations.
   * - E1
     - With the planned repeaters (3, 3, 2, 2, 1, 1, 0, 0) slice 2's
       requests missed by 5.2 ps through the base's hold buffers, slice 3
       met by 8.5 ps, and sizing or bypassing those chains would have
       removed or moved cells.
     - high
     - The chains are gone at their cause in the base (R19). The ECO
       sizes request drivers of slices 0 to 3, 6 and 7 in place where the
       row has room and otherwise adds a strong buffer beside them, and the
       slice's ECO swaps its request path to SLVT in place.
     - ``make eco-timing`` (``runs/vlsq_eco_1.rst``): every request path
       at 50% at SS on extracted wires, by slice, worst and spread. Worst
       +56.8 ps (slice 0), slice 2 +96.8 ps, slice 3 +113.2 ps.
   * - E2
     - The trial counted 888 added cells against 1,574 but left 584
       resized drivers free to move, some by more than 12 rows; added
       plus moved came to about 1,472.
     - high
     - Every added, moved, resized and removed cell counts once for each
       kind of change, against 3% of the base's instances. Drivers are
       sized only in place, and one that legalization moves gets its size
       and place back.
     - The goal ``eco_changed_share`` in both ECO configurations, from
       sign-off's ``cells_added``, ``cells_moved``, ``cells_resized`` and
       ``cells_removed``. It failed on a copy of the ECO's DEF with 600
       more cells moved by one site (0.036 against 0.03,
       ``runs/vlsq_eco_1.rst``).
   * - E3
     - The ECO's detailed route can move clock wiring beside the rerouted
       nets, and sign-off's frozen ``clock_tree`` compares only the tree's
       cells, places and sinks, so each slice's clock arrival could shift.
     - high
     - The clock nets are special while the router runs, so it takes them
       as fixed shapes.
     - ``make check-clock-frozen``: every clock net's wires and vias and
       each slice pin's clock arrival at SS and FF, base against ECO. Its
       fault target moves one clock wire by a track at each level and
       weakens a tree buffer above ``u_slice3/clk``, and each fails the
       check. The cross-level clock check and flat timing run on the ECO
       revision in ``make own-checks-eco``.


Release 1.1 review
==================

The plan for release 1.1 (``CTRL.freeze``, carried into both revisions'
released tops by a functional ECO) was reviewed against the released RTL,
constraints, sign-off configurations and ECO records, looking for what
fails at limits, on errors and at mode changes. T1 changed the register
bit itself, T2 to T5 the way the ECO is made and judged.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With bit 1 as ``train``, reset 1 and loaded by every ``CTRL``
       write, a host that writes 0x0 and then 0x1 (the only 1.0 way to
       turn prediction off and on) leaves training off until a core reset:
       the counters never move again and a load at counter 01 is squashed
       on every later instance.
     - high
     - Bit 1 is ``freeze``, reset 0, and 1 stops training. ``CTRL`` still
       resets to 0x1, and a 1.0 write leaves training on.
     - ``+test=freeze``, cases 880 to 896 (``runs/vlsq_train_bench_1.rst``):
       the 1.0 sequence 0x0, 0x1 followed by a load still trained by a
       squash; ``freeze`` at 1 holding every counter through squashes and
       retirements; ``freeze`` back to 0; ``freeze`` across a core reset
       and a register-port reset. The run fails on the 1.0 RTL where it
       should (15 errors) and passes on 1.1. Groups 8 and 9 of the same run
       (``runs/vlsq_train_bench_2.rst``) cut a write of 0x3 with a
       register-port reset and make it across squashes and retirements.
   * - T2
     - The L1 ECO makes all 400 clock nets special while the router runs,
       so the branch to a new clock pin is never routed; releasing the
       leaf nets instead fails the clock-frozen check and frozen
       ``clock_tree``. A leaf behind a clock gate would clock the new flop
       only when that gate opens.
     - high
     - The ``clk`` flop hangs on the ungated leaf net of
       ``predict_enable``, the ``reg_clk`` flop on that of
       ``command_enable``. Only those two nets are released to the router;
       every other clock net stays special.
     - ``make check-clock-frozen-train``: both nets keep every base shape
       and gain one sink, every other clock net is equal, slice clock
       arrivals within 0.014 ps; its fault target (a third net's segment
       moved, one base shape of a branch net moved) fails it twice.
       Sign-off's frozen ``clock_tree`` with the two sinks excepted, and
       routing, LVS and equivalence in the whole runs.
   * - T3
     - The new ``reg_clk`` command bit feeds the ``clk`` flop, but the
       command bound and the qualified crossing name only the three 1.0
       command registers: crossings fails, and the path is timed
       synchronously between edges 8 ps apart.
     - high
     - ``u_regs.command_freeze`` joins the command bound in the 1.1
       constraints of both modes and both revisions
       (``eco/train_constraints.patch``) and the qualified crossing of
       both 1.1 configurations.
     - The crossings and slack checks of both 1.1 whole runs, and the
       fault ``tests/faults/train_crossing.patch`` in ``vlsq_train``: the
       configuration without the entry must fail crossings.
   * - T4
     - Frozen ``logic`` rejects the new registers, ``equiv`` would read a
       ``synth.v`` copied from 1.0, the scan flush would expect 1.0's chain
       lengths, and taking ``reg_wdata[1]`` off the 1.0 allow list fails
       the 1.0 configurations.
     - high
     - Each 1.1 top has its own configuration (``vlsq_train``,
       ``vlsq_eco_train``) with the level's locked limits, a frozen table
       from that revision's 1.0 final DEF without ``logic``, a netlist of
       record synthesized from the 1.1 RTL, its own allow list and
       crossings, and the chain record that the ECO writes. The 1.0
       configurations are unchanged.
     - ``equiv`` and ``rtl`` of each 1.1 netlist against the 1.1 RTL;
       faults in both configurations that judge the netlist against the
       1.0 RTL and the 1.0 netlist of record, which must fail ``rtl`` and
       ``equiv``; the scan flush of 1.1 on all nine chains of each
       revision.
   * - T5
     - ``reg_wdata[1]`` reaches the new ``reg_clk`` flop through one
       multiplexer with a minimum input delay of 0, and each new scan link
       joins flops a few microns apart; the L1 ECO's form has no timing
       repair.
     - medium
     - After placing the new cells the ECO times every new or changed
       endpoint at SS and FF in both modes and adds delay cells where
       hold misses the top's 15 ps margin.
     - ``make train-timing-base`` and ``train-timing-eco``: setup at SS
       and hold at FF of the nine endpoints in both modes on the extracted
       result, where a negative slack fails; hold at FF in the whole runs
       and flat timing; the repair branch in ``vlsq_train_hold_trial_1``.


Gaps
====

The table names only checks that exist in the testbench or the RTL. The
following parts of the findings have no check, or a weaker one than the
finding suggests:

* Nothing records in which stage of the load a drain falls (R2). The six
  counterexample cases were chosen in simulation to put the load in E4 to E6
  as S0 drains, and the full-buffer sweep moves the drain by the
  credit-hold time, but a drain in E3, E4 or E5 is not shown case by case.
* An op with a protocol error (R4) is only counted in ``PROTOCOL_ERRORS``,
  and nothing else flags it.
* No check reads the store buffers at the end of a run (R6). A killed entry
  left behind blocks its buffer's drain, so it shows only as a watchdog stop
  once the buffer fills. The flush and commit sweeps run every second cycle
  of the indexed store, not every cycle.
* The trace ``R3-messages.txt`` has no directed case of its own (R9).
* The freeze run sweeps writes of ``CTRL`` across a register-port reset,
  across squashes and retirements that set or clear ``freeze``, and across
  a core reset, and the ``reg_core`` run sweeps writes, reads and clears
  across core resets of 4 to 30 cycles in five host behaviours
  (``runs/vlsq_mend_1.rst``). ``freeze`` takes effect some core cycles
  before ``reg_ack`` rises, so a gate that acts that much late still passes
  at the ports; the margin was measured (8.5 to 12.8 cycles) only before
  the handshake was mended, which made ``reg_ack`` later. The ``reg_core``
  run also reads ``CTRL`` across 6-cycle core resets whose ``rst_n`` falls
  14 to 30 ns after ``reg_req``, and the design's assertion
  ``a_read_data_stable`` fails when the read data changes while the
  register side counts the acknowledge that qualifies its load; a torn
  capture itself cannot be shown in simulation, which takes one clean
  value. A host that starts a second and
  a third access at once after a core reset (case c of ``reg_core``) lost
  no access on the RTL before the mend either, so a loss of the third
  access in that case is not reproduced by a run here. The host's check
  for an acknowledge without a
  request rests while ``reg_rst_n`` is 0.
* Sign-off's mutant draw has no mutant on a line of 1.1's change (T1). Five
  hand mutants of the new logic each fail the freeze run, outside the
  draw.
* No delay cell of the ECO's hold repair has been placed and routed in a
  run of record (T5), since no new endpoint came near the margin. A trial
  with the margin raised to 40 ps (``vlsq_train_hold_trial_1``, base
  revision only) placed and routed 7 delay cells with no violation, kept
  every base cell in place, and passed sign-off's ``frozen``, ``lvs``,
  ``electrical`` and ``slack`` and the scan flush; each cell gave twice the
  hold that the repair counts, so a real repair over-provisions. No whole
  run was made on the trial.
* The bench compares ``CHECKS`` exactly only in a run with no squash and no
  flush (R16). The group 5 run has both, so there ``CHECKS`` is held only
  to at most the elements dispatched, and the second chunks are not
  counted exactly.
