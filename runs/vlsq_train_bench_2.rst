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

Clearing freeze and core resets
-------------------------------

Two more groups follow group 9 in the freeze run, again for release 1.1
only. Group 10 is group 9 with the write turned round. ``CTRL`` is set to
0x3 before each step and written to 0x1 while the step's squash or
retirement would train a fresh counter, so an event registered before
``reg_req`` must leave the counter held and one from ``reg_ack`` on must
train it. Its probes are those of group 9 with the expectations of the two
branches swapped, and they run with training on. Group 11 resets the core
domain (``rst_n``, with the register domain running) at a swept offset from
the ``reg_req`` of a write of 0x3 over 0x1. It reads ``CTRL`` back after
the handshake and the reset, and then runs the probe of group 8 in the
branch that the read-back picks. ``model/make_cases.py`` appends both
groups. The ops file grows from 3,743 to 4,109 records and the elements
file from 25,799 to 27,446, and ``git diff`` shows lines added at the end
of each file and none changed. That is more than the 4,096 records that the
bench held, so the bench and the generator now allow 8,192. The runs in
this section were made in a work tree based on commit ``759d06f`` with
these changes.

Group 10 is shorter than group 9, to keep the freeze run's share of the
simulation time small. Its squash steps start the write 24 to 60 cycles
into the case in steps of 3, and its retirement steps 27 to 72 cycles in
steps of 4. This leaves out the starts that put the event long after
``reg_ack``, where group 9 spends most of its steps.

Each step of group 11 drives ``rst_n`` low 0.13 ns after the first falling
edge of ``clk`` at or after the step's offset, as the system asserts it, and
holds it for 10 cycles. The offsets step by 1.1 ns up to 18.67 ns after
``reg_req``, where the reset meets the write's perform and its
acknowledge, and by 3.3 ns after that. The unit is drained before each
step, so the reset loses no op. The core reset clears the bench's core
model as it does between groups (op ids, the squash count and the bench's
copy of ``CTRL``), and the bench then takes ``CTRL`` from the read-back.
The reference model does not see these resets, which does not matter
because every step has a fresh pc and each probe branch sets the counter
that it assumes.

=====  ===============================================  ==================================================
Group  Step                                             Check
=====  ===============================================  ==================================================
10     13 squashes, the write of 0x1 started 24 to 60   Must stay held if the squash is in cycle ``q`` - 2
       cycles into the case in steps of 3               or earlier, must train if in cycle ``a`` or later.
10     12 retirements of a load that waited (counter    Must stay held if ``r`` is ``q`` - 1 or earlier,
       set to 2 by a squash first), the write of 0x1    must train if ``w`` + 5 is ``a`` or later.
       started 27 to 72 cycles into the case in steps
       of 4
11     32 writes of 0x3 over 0x1, with ``rst_n``        ``CTRL`` reads 0x1 or 0x3. It reads 0x3 when the
       falling from 6.63 ns before ``reg_req`` to       core domain was in reset before ``reg_ack`` rose,
       45.07 ns after it, then a squash of a fresh      that is when ``rst_n`` fell more than 3 cycles
       load                                             before it, and 0x1 when the handshake had ended
                                                        before ``rst_n`` fell. A second squash case waits
                                                        after 0x1 and goes ahead and is squashed again
                                                        after 0x3.
=====  ===============================================  ==================================================

Each sweep must reach both of its ends, or the run fails. In group 11 the
ends are a request made with the core domain in reset and a handshake that
ended before the reset.

The resets table says of a core reset during a handshake that the access
is performed after the reset. The bench holds that only where the core
domain was in reset before ``reg_ack`` rose, using the 2 to 3 cycles that
the table of reset latencies gives for entering reset. From ``reg_ack`` on
the host has its acknowledge and drops the request, so no request is left
to perform after the reset. The bench therefore accepts 0x1 or 0x3 from
then until the handshake has ended, and requires 0x1 after it. If the row
means the whole four-phase handshake, it requires 0x3 up to the fall of
``reg_ack``, and this RTL then fails in 11 more steps. The interface did
not say which reading it means. After these runs its resets table was
given a row of its own for a core reset entered after ``reg_ack`` rises
and before the handshake ends, which leaves either the written value or
the reset value, as the bench accepts.

The host's check that no ``reg_ack`` is seen while the core domain is in
reset applied to every request. In group 11 the RTL acknowledges a request
made before the reset while ``rst_n`` is 0, because the acknowledge of a
write performed just before the core domain entered reset is already in
``u_ack_sync``. The resets table keeps the acknowledge back until the end
of the reset only for a request made while the core domain is in reset, so
the check now applies only to such a request. In a first version of group
11 it failed 6 times. In four of them ``reg_ack`` rose with the core domain
in reset, and in two it rose before the core domain could have entered
reset (once before ``rst_n`` fell) and was seen at the next falling edge of
``reg_clk``.

Group 10 gave what the RTL's timing predicts. ``freeze`` falls at the edge
that ends the perform cycle, as it rises, 8.5 to 12.8 cycles before
``reg_ack``. Of the squashes, 3 had to train, 4 had to stay held and 6
could go either way (those 2, 3 and 7 cycles before ``reg_ack`` trained,
those 11, 12 and 15 cycles before it stayed held). Of the retirements, 2
had to train, 4 had to stay held and 6 could go either way (four trained).

A core reset that loses a write
-------------------------------

Group 11 gave the following read-backs. ``reg_ack`` rose 17.0 ns after
``reg_req`` except in the ten steps from -5.81 to 4.00 ns, where the reset
delayed it to 22 to 32 ns. The 15 read-backs of 0x3 ran the frozen branch
of the probe and the 17 of 0x1 the training branch, and every probe passed.

=====================  ==========================================  =================
Offset (ns)            Handshake                                   ``CTRL``
=====================  ==========================================  =================
-5.81 to -4.05         request made in core reset                  0x3
-2.44 to 9.75          core reset before ``reg_ack``               0x3
10.78 to 13.40         core reset before ``reg_ack``               0x1, fails
15.05 to 38.92         core reset at or after ``reg_ack``          0x1
42.63 to 45.45         handshake ended before the reset            0x1
=====================  ==========================================  =================

The four steps from 10.78 to 13.40 ns fail, and they stay in as a finding,
because the RTL leaves ``CTRL`` at 0x1 where the resets table gives 0x3::

   reset write 15: rst_n falls 10.78 ns from reg_req, reg_ack rises 17.00 ns from it, core reset before reg_ack, CTRL reads 0x1
   BENCH FAIL cycle 41824: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose
   reset write 16: rst_n falls 11.26 ns from reg_req, reg_ack rises 17.00 ns from it, core reset before reg_ack, CTRL reads 0x1
   BENCH FAIL cycle 42054: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose
   reset write 17: rst_n falls 12.92 ns from reg_req, reg_ack rises 17.00 ns from it, core reset before reg_ack, CTRL reads 0x1
   BENCH FAIL cycle 42283: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose
   reset write 18: rst_n falls 13.40 ns from reg_req, reg_ack rises 17.00 ns from it, core reset before reg_ack, CTRL reads 0x1
   BENCH FAIL cycle 42513: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose

The write is performed 4 to 6 ns after ``reg_req`` (line 103 of the
patched ``vlsq_regs.sv``), which sets ``core_ack`` and ``freeze`` (lines
109 and 152). The core domain enters reset before ``reg_ack`` rises and
clears both (lines 107 and 143). The acknowledge is already in
``u_ack_sync``, so ``reg_ack`` rises during the reset and the host drops
``reg_req``. ``request_seen`` falls before the core domain leaves reset, so
the write is not performed again. The probe then finds training on, as 0x1
says. From 5.03 to 9.75 ns the same early acknowledge comes, but the core
domain leaves reset while ``request_seen`` is still 1 and performs the
write again. Neither the RTL nor the interface was changed.

A sweep in steps of 0.5 and 0.75 ns, run outside the bench with other
reset lengths, placed the window. With ``rst_n`` held for 10 cycles
``CTRL`` read 0x1 where ``rst_n`` fell 10.1 to 13.4 ns after ``reg_req``,
with 16 and 24 cycles from 4.6 to 12.2 ns and from 4.8 to 13.0 ns, and with
4 or 6 cycles nowhere. The first version of group 11 stepped by 2.2 ns
throughout. Rounding each offset to a falling edge of ``clk`` adds up to
1.18 ns, so two of its falls could lie 3.4 ns apart and miss the window.
With steps of 1.1 ns across it, successive falls lie at most 2.3 ns apart,
and at least one of them lands in the window whatever the phase of the two
clocks.

Commands for groups 10 and 11
-----------------------------

``python3 model/make_cases.py`` wrote the cases::

   wrote 4109 ops and 27446 elements to /work/main/model/../tests/cases

``make sim`` ran the twelve runs of release 1.0 in 27.0 s::

   12 passed, 0 failed

Their logs are the same, line for line, as those of the bench at
``759d06f``, except for the count of case elements in the four case runs.
``make sim-train`` ran the twelve runs of release 1.1 in 32.3 s::

   sim: test=freeze,seed=8 took 6.0 s
   sim: test=freeze,seed=8 failed (exit 1), see build/sim/train/test=freeze,seed=8.log
   BENCH FAIL cycle 41824: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose
   BENCH FAIL cycle 42054: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose
   BENCH FAIL cycle 42283: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose
   BENCH FAIL cycle 42513: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose
   BENCH FAIL: 4 errors
   11 passed, 1 failed

The eleven other logs are again the same as before but for the count of
case elements, and the freeze run's log is the same up to group 10. Its new
steps end with::

   cases: 13 squashes around the CTRL write, 3 must train, 4 must not, 6 either way
   cases: 12 retirements around the CTRL write, 2 must train, 4 must not, 6 either way
   cases: 7 of the events that could go either way trained the table
   cases: 32 writes met by a core reset, 3 requested in reset, 2 ended before it
   totals: 926 ops dispatched, 688 committed, 3334 L1 requests (582 loads, 2752 stores), 1 squashes, 0 flushes, 45965 cycles

The freeze run on release 1.0 now fails with 191 errors, 59 more than
before. Group 10 gives 25 read-backs of 0x1 after writes of 0x3 and 8
probes (4 after squashes, 4 after retirements) that find trained a counter
that had to stay held, each failing twice. Group 11 gives 18 read-backs of
0x1 where 0x3 is required.

``nice signoff run signoff/vlsq_train.toml -j 4 --only design,bench``, with
``--out`` in a scratch folder, took 1 min 45 s::

   PASS  design       14 of 14 items passed, 7 s
   FAIL  bench        15 of 16 items passed, 98 s
           fail run/test=freeze,seed=8: BENCH FAIL cycle 41824: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose, after: reset write 15: ...
   figures: bench_checks_per_cycle=8 bench_id_reuse_cycles=2735

The freeze run failed there in the same four steps. ``rtl_simulation_s``
reads 22.0 s, but it leaves out the freeze run, which stops on its failure
without the simulator's wall-time line, and it equals the sum of the other
eleven runs. Run three times more from sign-off's command file, with its
build, the freeze run took 7.0 to 7.9 s, against 4.4 to 5.4 s with the case
files of ``759d06f``. The two groups therefore add about 2.5 s, and the
twelve runs come to about 29 s against the 40 s budget. An earlier
sign-off run, with the first version of group 11, was slower throughout
(25.3 s for the other eleven and 8.6 s for the freeze run, against 5.2 to
5.5 s before), which would put the twelve at about 34 s.

The failing run stays in the freeze run, and ``signoff/pending`` lists it
for both 1.1 configurations. Sign-off's coverage and mutant checks need
every run to pass, with no mutant on, so with the freeze run failing they
measure nothing for release 1.1, and the pending list holds them open too.
With those rows, ``signoff run signoff/vlsq_train.toml -j 4 --only
lock,design,bench,coverage,mutants`` (the checks that CI runs) ends::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
           error run: run test=freeze,seed=8 of vlsq_tb does not pass: BENCH FAIL cycle 41824: ...
   OPEN  mutants      0 of 1 items passed
           error run: with no mutant on, run test=freeze,seed=8 of vlsq_tb does not pass on the RTL as Yosys reads it: ...
   SIGNOFF PARTIAL vlsq_train (not signed off): 2 passed; open: bench, coverage, mutants; not run: ...

The same checks of ``signoff/vlsq_eco_train.toml`` end alike, with bench,
coverage and mutants open (``SIGNOFF PARTIAL vlsq_eco_train``), and both
runs exit 0.

Sign-off's gate-level simulation repeats every run on the netlist of
record and on the final netlist. With both 1.1 tops built by ``make
train`` in the working build at ``ec8776d``, ``--only gatesim`` of each
configuration passed 22 of 24 items and failed the freeze run on both
netlists, from all four starts, in the same step as the RTL::

   fail synth/test=freeze,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 41824: CTRL reads 0x1 although the core domain was in reset before reg_ack of its write of 0x3 rose, ...
   fail final/test=freeze,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 41824: ...

So the gates lose the write as the RTL does. The pending list holds these
two items open for both configurations too, and ``--only gatesim`` of
``vlsq_train`` then ends ``SIGNOFF PARTIAL vlsq_train (not signed off): 0
passed; open: gatesim``. No whole run of either 1.1 configuration was made
at this commit, so no other check was seen to be affected.
The 1.1 lines were last held to coverage and the mutant draw in release
1.1's run (``vlsq_release_2``), with the bench of ``250996b``.

Mutants of groups 10 and 11
---------------------------

The mutants were made and run as before. In the copy of the bench that
prints every failure the unchanged RTL gives 4 errors, those of the
finding, and every count below includes the finding's failures where they
remain.

===================================  ======  ====================================================
Mutant                               Errors  New checks that fail
===================================  ======  ====================================================
The core reset leaves ``freeze``     8       Group 11: the 2 read-backs after an ended handshake
as it was                                    read 0x3, and the finding passes because ``CTRL``
                                             keeps 0x3 (the earlier steps fail too, at the
                                             power-on read, in groups 7 and 8 and in the
                                             read-backs between groups)
The core reset takes a pending       18      Group 11: all 18 steps with the core domain in reset
request as performed                         before ``reg_ack`` read 0x1
(``core_ack <= request_seen``)
``core_ack`` not reset               18      Group 11: the same 18 read-backs of 0x1
The core reset sets ``predict`` to   59      Group 11: 17 read-backs of 0x0, and their probes
0                                            (the earlier steps fail too)
Gate on ``up_valid`` inverted        281     Group 10: 7 squash cases, 24 cases of the retirement
(``squash_valid & freeze``)                  steps and the end check of the retirement sweep.
                                             Group 11: 32 of its cases (earlier groups fail too)
Gate on ``down_valid`` inverted      53      Group 10: the probes after the 2 retirements that
                                             must train and the 4 that must stay held
``freeze`` cleared 8 cycles late     3       None (only the finding fails, in three steps)
at both gates
``freeze`` cleared 16 cycles late    5       Group 10: the probe after the squash 1 cycle after
                                             ``reg_ack``
``freeze`` cleared 24 cycles late    13      Group 10: the probes after 3 squashes (1 and 6
                                             cycles after ``reg_ack``) and 2 retirements that
                                             must train
===================================  ======  ====================================================

A ``freeze`` that clears 8 cycles late still clears before ``reg_ack``,
which follows the perform edge by 8.5 to 12.8 cycles. Timing shifts move
the steps of group 11 slightly from mutant to mutant, so the finding fails
in three or four steps.

The narrowed host check still fails in the core reset run
(``+test=core_reset +seed=6``) on a mutant that raises ``reg_ack`` from the
request, ``BENCH FAIL reg: reg_ack for register 0x00 while the core domain
is in reset``, twice. With ``+reg_period_ns=16`` the end checks of groups
10 and 11 fail, because no retirement or squash comes after ``reg_ack`` and
no handshake ends before its reset. That run needs about 95,000 cycles, so
it was made in the copy of the bench with the freeze run's limit of 80,000
cycles raised.

Not checked
-----------

A core reset is swept only across a write of 0x3 over 0x1 and with one
reset length (10 cycles), and the window of the finding depends on the
length. A core reset and a register-port reset together are
not exercised. Group 10 steps more coarsely than group 9. A retirement is
placed only within the ten cycles that the ports bound, so its checks are
looser than those of a squash. All four sweeps are timed for a 5 ns
``reg_clk``, and their end checks fail when it is much slower (12 ns and
16 ns were tried for groups 8 and 9, 16 ns for groups 10 and 11). The
check of 0x3 in group 11 rests on the 3 cycles that the interface allows
the core domain for entering reset. The gate-level runs of release 1.1
were not part of these checks, and neither were the coverage and mutant
checks of sign-off.
