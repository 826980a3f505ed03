Second placement of the top level
=================================

This run places the top again after changes to the top RTL for timing. The
floorplan, power grid and placement scripts, the slice views and the
constraints are those of the first placement, so the figures compare
directly with the second netlist of that run. Clocks are ideal and wires
are estimated from the placement, as before.

Results at the slow corner
--------------------------

================================  ===============  ===============  ==========
Figure                            First run        This run         Target
================================  ===============  ===============  ==========
Worst setup slack                 -0.361 ns        -0.449 ns        0
Worst setup slack without scan    -0.361 ns        -0.144 ns        0
Total negative slack              -45.79 ns        -3.72 ns         0
Failing endpoints                 348              37 (15 scan)     0
Worst hold slack (before CTS)     -0.020 ns        -0.019 ns        0
Top cells after synthesis         34,076           36,669           20,000
Registers after synthesis         8,048            8,121
Top cells after placement         45,103           47,889           20,000
Top cell area                     6,163 um2        6,436 um2
Placed total                      145,247          148,033          212,000
================================  ===============  ===============  ==========

The worst setup slack of this run is on the scan ports, which the
functional constraints time as core signals (see below). Without them
the worst path is -144 ps.

======================  =============  =============  ===========================================
Path                    First run      This run       Worst path of this run
======================  =============  =============  ===========================================
Dispatch ready          -361 ps        +330 ps        ``commit_flush`` to ``disp_ready``
Squash loop             -167 ps        +13 ps         ``u_range.resolve_high[1]`` to ``slice_kill_seq[7]``
Squash pick             -97 ps         +47 ps         ``u_opq.entry_range_valid[6]`` to ``u_coarse.squash_lwt_index[7]``
Kill fan-out            -287 ps        +273 ps        ``u_coarse.kill_mask[0]`` to ``slice_kill_seq[7]``
E2 crossbar to slice    -3 ps          -144 ps        ``u_agu.lane_seq[2]`` to ``u_slice7/elem_seq[2]``
Kill to slice           -52 ps         -88 ps         ``slice_commit_seq[0]`` to ``u_slice7/commit_seq[0]``
E7 slice to top         +429 ps        +386 ps        ``u_slice7/elem_credit`` to ``u_xbar.credit_return_q[7]``
======================  =============  =============  ===========================================

Endpoints that still fail, by group, worst first::

  -448.8  u_slice6/scan_out[3] -> scan_out[6]        (and 14 more scan endpoints)
  -144.0  u_agu.lane_seq[2] -> u_slice7/elem_seq[2]
  -138.1  u_agu.lane_line[164] -> u_slice7/elem_addr[38]
   -88.3  slice_commit_seq[0] -> u_slice7/commit_seq[0]
   -66.5  u_agu.lane_line[231] -> u_slice6/elem_addr[21]
   -32.2  flight_seq -> lane_far
   -26.8  u_xbar.select[58] -> u_slice7/elem_addr[27]
   -17.9  u_agu.byte_start -> u_agu.lane_line          (6 endpoints)
   -14.5  u_idxbuf.expect_head[3] -> u_idxbuf.idx_ready

Diagnosis and changes
---------------------

``disp_ready`` took the id-window arithmetic of the whole unit (22
subtractions against the dispatch count) and the squash pick in the cycle
before it. The window and commit checks are now registered flags, and the
flop's input is an AND of flags, ``commit_flush`` and the op queue's room,
which a dispatch selects at the end. The op queue is checked at its head
only, since its entries are in age order. The ops in flight (lanes, recent
sends, the slices' oldest store) are checked against a copy of the dispatch
count that the crossbar keeps from a registered accept, each by a flag next
to its source, and the flags are ORed a cycle later. The slices' oldest ids
are relayed once on the way, because their capture registers lie along the
whole long leg. The squash term is replaced by a registered-flag test that a
store resolves with an issued or ready load behind it.

The squash loop spent about 700 ps in the two 48-bit range compares, built
as ripples. They are now written as six-level trees. The kill is taken by
op queue entry: any candidate at or older than an entry kills it, which
needs no pick, and the flush decision compares candidates, not the pick,
so both run beside the pick. The op queue, the range unit and the address
generation's held ops use that mask instead of an 8-bit compare, and
nothing is loaded or generated in a kill cycle, which keeps the kill off
the enables of the address generation's registers. Each unit has its own
copy of the kill, and the slices one register per signal.

The kill fan-out itself then met by a wide margin, and the address
generation became the worst internal path: the index word select, a
carry-save step and a 48-bit sum that synthesis built as a 25-stage ripple
because its own estimate showed slack. The sum is now a written-out
prefix network, the index skips the carry-save step, the word select uses
a copy of its select registers per byte with the slot chosen last, and the
held op keeps only its op queue entry number and reads its fields from the
queue, which removes about 150 registers. The other internal changes are
a registered ``idx_ready``, a reducer start that does not wait for the kill
compare, a 32-bit index compare split into halves, the protocol-error event
registered before its counter, the verdict counts registered twice and a
commit boundary register of the slices' own.

Eight netlists were placed in turn. Each removed the worst internal path of
the one before, while the placement of the long-leg paths moved by up to
150 ps between them.

==========  ==============================================  ============  ==========
Netlist     Change                                          Worst         TNS
                                                            without scan
==========  ==============================================  ============  ==========
a           flags, kill mask and copies, trees, idx_ready   -287 ps       -4.62 ns
b           window split, register counts, select copies    -317 ps       -5.68 ns
c           held op read from the queue, count copy         -546 ps       -4.54 ns
d           snapshot of the ops in flight, carry select     -126 ps       -5.27 ns
e           prefix adder                                    -124 ps       -3.20 ns
f           count from a registered accept, no kill enable  -195 ps       -3.58 ns
g           per-source flags, cheaper ``cur_end``           -334 ps       -3.90 ns
h (final)   relay of the slices' oldest ids, split compare  -144 ps       -3.72 ns
==========  ==============================================  ============  ==========

What remains
------------

The remaining paths all run the long leg to slices 6 and 7: E2 from the
lane registers and the one-hot select, and the slices' commit boundary.
The registers sit at the foot of the short leg or west of it (the commit
register at x 42 to 115 um), so slice 7 is about 600 um away, and placement
repairs these nets with chains of small buffers at 50 to 90 ps each. E2
cannot take a register of its own without a ninth cycle in the element
check. The flow can place the slices' registers at the middle of the long
leg, and timing repair after the clock tree, with the estimate on the
layers that the long leg really uses, will show how much of this remains.

The scan paths (``scan_en`` and chains 3 to 7 through the slices) miss by
up to 449 ps because the functional constraints give them the 40% core
budget, although they are constant in that mode.

Cells grew by 2,600 after synthesis. The trees in the squash loop account
for about 700, and the squash loop has 13 ps left, so they stay. The other
growth is in the kill copies, flags and relays (about 200 registers) and
the registered index-ready logic.

Checks and what failed
----------------------

Lint of the top with the slice and the kit's cell model is clean. All 12
runs of the testbench pass in the simulator (``checks_per_cycle`` 8.000).
In the sign-off bench, which runs the testbench in Verilator, the run
``random seed=2`` fails the assertion ``a_verdict_latency`` on slice 1 at
cycle 1558. The same run fails with the first run's RTL too, on slice 6 at
cycle 4550. With this RTL the element was sent to an idle slice and got its
verdict 42 cycles after generation, while the slice returned no element
credit for about 40 cycles, which points to the slice holding its input
while its store buffer or tracker is full. The assertion's idle test cannot
see that, and the failure stays listed.

The idle test of ``a_verdict_latency`` now also requires that no live
element of that slice still awaits its verdict, because a slice returns its
credits as elements leave its input queue, while earlier elements can
still be stalled in its pipeline. With the changed dispatch timing, a run
in the simulator sent an element to a slice that was still draining such a
backlog, and its verdict came 9 cycles after generation.

Equivalence checking, the early sign-off run and any routing were not run
on this netlist. The placement picture in ``doc/images/vlsq_placed.png`` was
redrawn by the placement step.
