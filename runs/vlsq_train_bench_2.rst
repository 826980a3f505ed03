Release 1.1 bench: CTRL writes in flight
========================================

The freeze run (``+test=freeze +seed=8``) changed ``CTRL`` only with the
unit drained. It now goes on, after its earlier steps, with two sweeps
that write ``CTRL`` from 0x1 to 0x3 while something else is in flight.
Group 8 cuts the write with a register-port reset, and group 9 makes it
while a squash or a retirement trains a counter. Both groups belong to
release 1.1 only. They stay in the freeze run rather than in a run of
their own, so that ``designs/vlsq_train.json`` keeps the twelve runs that
sign-off allows. ``model/make_cases.py`` appends the two groups. Groups 1
to 7 are unchanged record for record. The ops file grows from 3,165 to
3,743 records and the elements file from 23,198 to 25,799, and
``git diff`` shows lines added at the end of each file and none changed.
The runs below were made in a work tree based on commit ``397dd87`` with
these changes, and after release 1.1 (``250996b``), so no whole sign-off
run of record includes them yet.

Every step uses a load with a fresh load-wait counter (01), and its probe
case comes in two branches that the generator writes with the counter that
each branch assumes, trained or held. The bench runs the branch that
matches what it found at run time and skips the other. When the interface
allows either outcome, it runs the training branch's ops without
expectations and takes the branch whose squash count they give. A count
that matches neither fails. The counters are still seen only through
loads that wait or go ahead and through squash counts, and the bench reads
no RTL signal.

Latency of a training request
-----------------------------

The patch gates the table's two training valids in front of its input
registers, ``.up_valid(squash_valid & ~freeze)`` and
``.down_valid(train_down_valid & ~freeze)`` (lines 605 and 607 of the
patched ``vlsq.sv``), and ``vlsq_lwt`` registers them with ``up_q <=
up_valid`` and ``down_q <= down_valid`` (lines 38 and 39). ``squash_valid``
is the port itself, a flop of ``vlsq_coarse`` (line 271), and
``train_down_valid`` is decoded from the op queue's head in the cycle in
which the load leaves it (``vlsq_opq.sv`` lines 292 and 293). A squash or
a retirement is therefore registered in the input stage at the edge that
ends its own cycle, with no cycle in between. Section Register port of
the vlsq interface now says so in its paragraph on ``CTRL.freeze``,
together with the bounds of
a retirement that the ports give (after the store's range resolves, which
is at the earliest 5 cycles after its base writeback, and before the
load's first L1 request).

``freeze`` itself changes at the edge that ends the perform cycle
(``vlsq_regs.sv`` lines 103 and 152). ``core_ack`` is set at the same edge
(line 109) and reaches ``reg_ack`` through ``u_ack_sync`` and the
``reg_ack`` flop (line 85) at the third ``reg_clk`` edge, 2 to 3
``reg_clk`` cycles (8.5 to 12.8 core cycles) later. In the sweep a squash
8 core cycles before the bench saw ``reg_ack`` was held, and one 11 cycles
before trained. That lead is margin of this RTL, and the interface does
not promise it.

Cases
-----

``q`` and ``a`` are the first core cycles in which the bench sees
``reg_req`` and ``reg_ack`` at 1, ``w`` is the store's base writeback and
``r`` the load's first L1 request.

=====  ===============================================  ==================================================
Group  Step                                             Check
=====  ===============================================  ==================================================
8      32 writes of 0x3 over 0x1, with ``reg_rst_n``    ``CTRL`` reads 0x1 or 0x3, never 0x0 or 0x2. It
       falling from 19.83 ns before ``reg_req`` to      reads 0x1 when the request was made and dropped
       48.37 ns after it in steps of 2.2 ns, then a     with the register port in reset, and 0x3 when the
       squash of a fresh load                           handshake had ended before the reset. A second
                                                        squash case waits after 0x1 and goes ahead and is
                                                        squashed again after 0x3.
9      31 squashes, the write started 0 to 60 cycles    Must train if the squash is in cycle ``q`` - 2 or
       into the case in steps of 2                      earlier, must not if in cycle ``a`` or later.
9      25 retirements of a load that waited (counter    Must train if ``r`` is ``q`` - 1 or earlier, must
       set to 2 by a squash first), the write started   not if ``w`` + 5 is ``a`` or later.
       0 to 72 cycles into the case in steps of 3
=====  ===============================================  ==================================================

Each sweep must reach both of its ends, or the run fails. The register-port
reset sweep gave the following read-backs. In the first two steps the
request rises just before ``reg_rst_n`` does and stays up, and the write is
then performed once, as the resets table gives for a request that is high
when the register domain leaves reset.

=====================  ==========================================  ========
Offset (ns)            Handshake                                   ``CTRL``
=====================  ==========================================  ========
-19.83 to -17.63       request made in reset and held past it      0x3
-15.43 to -13.23       request made and dropped in reset           0x1
-11.03 to -8.83        cut before ``reg_ack``                      0x1
-6.63 to 17.57         cut before ``reg_ack``                      0x3
19.77 to 37.37         cut after ``reg_ack``                       0x3
39.57 to 48.37         ended before the reset                      0x3
=====================  ==========================================  ========

Of the training events, 6 squashes had to train, 16 had to stay held and 9
could go either way (the four with the squash 11 or 16 cycles before
``reg_ack`` trained). Of the retirements, 6 had to train, 10 had to stay
held and 9 could go either way (two trained).

The host of the bench drops ``reg_req`` as soon as it sees ``reg_rst_n``
at 0, and the unit can still acknowledge the cut request while the reset
passes its synchronizer. The host's check for an acknowledge without a
request therefore rests while ``reg_rst_n`` is 0. Before that change it
failed three times in group 8, in the steps whose reset fell about 9 and
11 ns after ``reg_req``.

Commands
--------

``python3 model/make_cases.py`` wrote the cases::

   wrote 3743 ops and 25799 elements to /work/main/model/../tests/cases

``make sim`` ran the twelve runs of release 1.0 in 28.3 s::

   12 passed, 0 failed

The logs of all twelve are the same, line for line, as those of the bench
before this change, except for the count of case elements. ``make
sim-train`` ran the twelve runs of release 1.1 in 31.3 s::

   sim: test=freeze,seed=8 took 4.5 s
   12 passed, 0 failed

The eleven other logs are again the same as before, and the freeze run's
log is the same up to its new steps, which end with::

   cases: 32 writes cut by a register-port reset, 2 dropped in reset, 5 ended before it
   cases: 31 squashes around the CTRL write, 6 must train, 16 must not, 9 either way
   cases: 25 retirements around the CTRL write, 6 must train, 10 must not, 9 either way
   totals: 584 ops dispatched, 436 committed, 2110 L1 requests (366 loads, 1744 stores), 86 squashes, 0 flushes, 28644 cycles
   BENCH PASS

The freeze run on release 1.0 (``make sim SIM_PLUSARGS="+test=freeze
+seed=8"``) now fails with 132 errors. The first 15 are the 15 listed in
"Release 1.1 bench: the freeze bit", and the other 117 come from the new
steps, as they should on an RTL without ``freeze``: 5 read-backs of 0x1
after a handshake that ended before the reset, 56 read-backs of 0x1 in
group 9, and the probes of group 9 that find every event trained.

``signoff run signoff/vlsq_train.toml -j 4 --only design,bench``, with
``--out`` in a scratch folder, took 1 min 56 s::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 114 s
   figures: bench_checks_per_cycle=8 bench_id_reuse_cycles=2735

The freeze run took 5.6 s of wall time there (34 us simulated), and
``rtl_simulation_s`` for the twelve runs is 30.9 s against its 40 s
budget. The freeze run now also prints ``FIGURE id_reuse_cycles`` (11,938
there), because it dispatches more than 256 ops. The recorded
``bench_id_reuse_cycles`` stays 2735.

Mutants
-------

Each mutant was made by hand in a scratch copy of the two patched files
and run with the freeze run, in a copy of the bench that prints every
failure rather than the first 30.

==================================  ======  ====================================================
Mutant                              Errors  New checks that fail
==================================  ======  ====================================================
The register-port reset clears      144     Group 8: every read-back is 0x0 or 0x2 (the earlier
``predict``                                 steps fail too, at the power-on read and in case
                                            895)
Bit 1 read back from                130     Group 8: 5 read-backs of 0x1 after an ended
``command_freeze``                          handshake, and 32 probes of the training branch go
                                            ahead although the table is frozen
Requests taken while the register   2       Group 8: the two requests dropped in reset read 0x3
port is in reset                            (the earlier steps pass)
Gate on ``up_valid`` dropped        94      Group 8: the probes of the frozen branch wait. Group
                                            9: 16 probes after squashes that must not train
Gate on ``down_valid`` dropped      26      Group 9: 11 probes after retirements that must not
                                            train
``freeze`` reaches both gates 16    4       Group 9: 2 probes after squashes that must not
cycles late                                 train, both 1 cycle after ``reg_ack`` (the earlier
                                            steps pass)
Training requests reach the gates   25      Group 9: 6 probes after squashes and 5 after
24 cycles late                              retirements that must train (the earlier steps fail
                                            3 times)
==================================  ======  ====================================================

The host's check for an acknowledge without a request, which now rests
while ``reg_rst_n`` is 0, still fails 10 times on a mutant that pulses
``reg_ack`` every 256 ``reg_clk`` cycles while ``reg_req`` is 0
(``BENCH FAIL reg: reg_ack rose without reg_req``).

Two checks are hard to reach with a mutant of the RTL, so they were shown
on bad case files in a scratch copy of the tree. A
store base delay of 0 in case 993 gave ``case 993: no squash to place
against the CTRL write``, and an expected squash count of 5 in case 1049
gave ``case 1048: 1 squashes, neither the 0 of a trained counter nor the 5
of a held one``. The end-of-sweep checks fail with ``+reg_period_ns=16``,
where no write ends before its reset and no training event comes after
``reg_ack`` (the host also reports an unknown ``reg_ack`` after the
power-on reset at that period).

With ``freeze`` 1 or 10 cycles late at the gates the freeze run passes.
``freeze`` changes 8.5 to 12.8 core cycles before ``reg_ack`` rises, so a
gate that is late by less than that still meets the rule, and in this
sweep a delay of 10 cycles stayed within it as well.

Not checked
-----------

Only writes from 0x1 to 0x3 are swept, and neither a write that clears
``freeze`` while the table trains nor a core reset in the middle of a
``CTRL`` write is exercised. A retirement is placed only within the ten
cycles that the ports bound, so its checks are looser than those of a
squash. Both sweeps are timed for a 5 ns ``reg_clk``, and their end checks
fail when it is much slower (12 ns and 16 ns were tried). The gate-level runs of release
1.1 were not part of these checks, and neither were the coverage and
mutant checks of sign-off.
