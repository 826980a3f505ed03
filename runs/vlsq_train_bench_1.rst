Release 1.1 bench: the freeze bit
=================================

Release 1.1 adds ``CTRL.freeze`` (bit 1, reset 0), which stops the
training of the load-wait table. The bench gets a new run,
``+test=freeze +seed=8``, which runs the directed cases of groups 6 and 7.
The reference model now models freeze (a frozen table keeps every counter
through squashes and retirements and still predicts from them), and
``model/make_cases.py`` writes the two groups with each load's expected
squashes, waits and go-aheads. Groups 1 to 5 are unchanged, record for
record. The runs below were made in a work tree based on commit
``4c3c271`` with these changes, while the release 1.1 patch, design
description and sign-off configuration were not yet committed. The patched
RTL that they used is identical to what the patch of commit ``b21d00a``
gives.

Cases
-----

The run reads ``CTRL`` after the power-on reset (0x1), writes 0x0 and then
0x1 as a release 1.0 host does (design review finding T1), and runs group
6. It then writes 0x3, resets the core domain, checks that ``CTRL`` reads
0x1, and runs group 7. It ends by writing 0xfffffffe (reads 0x2) and
0xfffffffd (reads 0x1). Every ``CTRL`` write is read back with both bits.

Each case is a late store (range known 40 cycles after dispatch) and one
load behind it, either to the store's bytes (a squash case) or 0x200 bytes
away (a retirement case). A counter at 2 or more makes the load wait, and
the bench fails a load that goes ahead while an older store's range is
unknown. A counter below 2 lets it go ahead, and the bench fails a load
that sends nothing until the store resolves. Every squash is compared with
the reference model's count. The counters are seen only through these
port-visible effects, and the bench reads no RTL signal.

=====  ====  ======  ======================================================  ==============
Step   Case  CTRL    Load and what it shows                                  Release 1.0
=====  ====  ======  ======================================================  ==============
(a)    880   0x1     A goes ahead and is squashed (counter 1 to 2)           passes
(a)    881   0x1     A waits: training is on after 0x0 then 0x1              passes
(b)    882   0x3     A waits, retires without overlap (would go 2 to 1)      CTRL reads 0x1
(b)    883   0x3     A still waits                                           fails
(b)    884   0x3     B goes ahead and is squashed (would go 1 to 2)          passes
(b)    885   0x3     B goes ahead and is squashed again                      fails
(b)    886   0x3     C goes ahead and retires (would go 1 to 0)              passes
(c)    887   0x1     A waits and retires without overlap (2 to 1)            fails
(c)    888   0x1     A goes ahead (1 to 0)                                   passes
(c)    889   0x1     B is squashed (1 to 2)                                  fails
(c)    890   0x1     B waits                                                 passes
(c)    891   0x1     C goes ahead and is squashed (1 to 2)                   passes
(c)    892   0x1     C waits                                                 fails
(d)    893   0x1     after ``rst_n`` with 0x3: D is squashed (1 to 2)        passes
(d)    894   0x1     D waits: ``freeze`` is 0 after the core reset           passes
(d)    895   0x3     after ``reg_rst_n`` alone, ``CTRL`` still reads 0x3,    CTRL reads 0x1
                     E is squashed (held at 1)
(d)    896   0x3     E goes ahead and is squashed again                      fails
=====  ====  ======  ======================================================  ==============

Case 891 is where case 886's retirement shows. Had it moved C's counter to
0, the squash would bring it back only to 1, and C would go ahead again in
case 892.

``freeze`` is reset by ``rst_n`` alone. The patch adds it to the
``if (!rst_n)`` branch of the ``clk`` block of ``vlsq_regs``, beside
``predict_enable``, and the top connects that ``rst_n`` to the synchronized
core reset ``core_rst_n``. ``command_freeze`` is a ``reg_clk`` flop without
reset, loaded like ``command_enable`` while the request level is low. A
register-port reset therefore leaves ``freeze`` as it is, as the interface
document's rule that a register domain reset leaves the registers
unaffected requires, and case 895 shows it.

Release 1.0
-----------

The freeze run, built by ``signoff run signoff/vlsq.toml --only
design,bench --out build/ci/freeze_bench_10`` and started by hand with that
build's ``+verilator+seed+1 +test=freeze +seed=8 +period_ns=1.176``, fails
with 15 errors::

   BENCH FAIL cycle 417: register 0x00 (CTRL) reads 1, expected 3
   BENCH FAIL cycle 502: op 8 (program op 7, case 883) went ahead of op 7 (program op 6, case 883), whose operands are missing, although its load-wait counter predicts a wait
   BENCH FAIL cycle 686: op 13 (program op 11, case 885) waited for an older store's range although its load-wait counter lets it go ahead
   BENCH FAIL cycle 853: op 17 (program op 15, case 887) went ahead of op 16 (program op 14, case 887), whose operands are missing, although its load-wait counter predicts a wait
   BENCH FAIL cycle 1032: op 21 (program op 19, case 889) waited for an older store's range although its load-wait counter lets it go ahead
   BENCH FAIL cycle 1206: op 28 (program op 25, case 892) went ahead of op 27 (program op 24, case 892), whose operands are missing, although its load-wait counter predicts a wait
   BENCH FAIL cycle 1335: register 0x00 (CTRL) reads 1, expected 3
   BENCH FAIL cycle 1343: program op 11 (case 885) squashed 0 times, the reference model expects 1
   BENCH FAIL cycle 1343: program op 19 (case 889) squashed 0 times, the reference model expects 1
   BENCH FAIL cycle 1343: program op 25 (case 892) squashed 1 times, the reference model expects 0
   BENCH FAIL cycle 1684: register 0x00 (CTRL) reads 1, expected 3
   BENCH FAIL cycle 1756: register 0x00 (CTRL after a register-port reset) reads 1, expected 3
   BENCH FAIL cycle 1890: op 9 (program op 7, case 896) waited for an older store's range although its load-wait counter lets it go ahead
   BENCH FAIL cycle 1982: register 0x00 (CTRL) reads 0, expected 2
   BENCH FAIL cycle 2089: program op 7 (case 896) squashed 0 times, the reference model expects 1

The simulator (``make sim SIM_PLUSARGS="+test=freeze +seed=8"``) gives the
same 15 failures a few cycles later. Steps (a) and the core-reset half of
(d) pass on release 1.0, as they should, because release 1.0 always trains.
Every failure in (c) follows from counters that moved in (b).

The twelve runs of release 1.0 still pass with the changed bench, in the
simulator (``make sim``, 12 passed) and in sign-off's Verilator build
(``bench`` 16 of 16 items passed in the run above). Only ``reg_reset``
changed for them: its test of the ignored bits writes 0xfffffffc and
0xfffffffd instead of 0xfffffffe and 0xffffffff, so that bit 1 stays 0 and
the run means the same on both releases. ``signoff run signoff/vlsq.toml
--only coverage,mutants --out build/ci/freeze_checks_10`` passes both
checks with the changed bench, with the same survivor as before.

Release 1.1
-----------

``make sim-train`` builds the patched RTL (``make rtl-train``) and runs the
thirteen runs of ``designs/vlsq_train.json``: 13 passed. The freeze run
ends with::

   cases: 4 cases of group 7 dispatched
   totals: 42 ops dispatched, 34 committed, 161 L1 requests (25 loads, 136 stores), 3 squashes, 0 flushes, 2232 cycles
   BENCH PASS

``signoff run signoff/vlsq_train.toml --only design,bench,coverage,mutants
--out build/ci/train_checks`` took 8 min 31 s::

   FAIL  design       13 of 14 items passed, 86 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        17 of 17 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 507 s

The bench, coverage and mutant checks pass. The design check fails because
sign-off allows at most twelve bench runs and the 1.1 design description
lists thirteen. ``+test=cases +group=1,2`` in place of the two runs of
groups 1 and 2 would bring it to twelve. That run passes on release 1.1 in
the simulator in 12.6 s.

The freeze run takes 0.98 s of wall time in sign-off's Verilator build
(3 us simulated) and 1.1 s in the simulator. Sign-off's
``rtl_simulation_s`` for all thirteen runs is 32.9 s, against its 40 s
budget, and 28.0 s for the twelve runs of release 1.0 in
``build/ci/freeze_bench_10``.

Lines and branches are covered at 99.727% and 99.545%, and the new lines
are all covered. The mutant draw is the one of release 1.0: 29 of 30 caught
overall and 20 of 20 in control logic, with the same survivor (the
generation bit's reset value in ``u_slice2``, entry 16). No mutant falls on
a line that the patch adds or changes. The nearest is mutant 109, the
``CTRL`` write condition ``perform && command_write && command_addr ==
REG_CTRL`` stuck at 1, which loads both ``predict_enable`` and ``freeze``.
The ``reg_reset`` run catches it through ``predict``.

Hand mutants
------------

Because the draw misses the new logic, five mutants were made by hand in
copies of the two patched files under ``/tmp`` and run with the freeze run
in the simulator. Each fails it.

====================================  ======  ==============================================
Mutant                                Errors  First failures
====================================  ======  ==============================================
``freeze`` resets to 1                4       ``CTRL`` reads 3 after the power-on reset and
                                              after the core reset, case 894 goes ahead
Gate on ``up_valid`` dropped          6       cases 885, 889 and 896 wait instead of going
                                              ahead, and are not squashed
Gate on ``down_valid`` dropped        4       cases 883, 887 and 892 go ahead instead of
                                              waiting
Read of bit 1 returns 0               5       every read of 0x3 returns 0x1, 0x2 reads 0x0
``command_freeze`` from bit 0         13      ``CTRL`` reads 3 after the write of 0x1 (T1),
                                              case 881 goes ahead, so training is off
====================================  ======  ==============================================

Not checked
-----------

Every ``CTRL`` write in the freeze run comes with the unit drained, so
the rule for a training request already in the table's input stage when
``freeze`` changes is not exercised. Neither is a register-port reset in
the middle of a ``CTRL`` write, after which either value of ``freeze`` is
allowed. The gate-level runs of release 1.1 were not part of these checks.
