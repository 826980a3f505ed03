Release 1.0 signed off again with the load-wait index cases
===========================================================

What changed
------------

Commit ``5857864`` adds the bench's case group 12 and nothing else that a
build reads: the RTL, the constraints and the layout scripts are those of
``1b658e4``. Group 12 takes each bit b of ``pc[31:8]``, squashes a load at
``pc`` 1 << b, which trains the load-wait counter at index 1 << (b mod 8),
and then requires a load at ``pc`` 1 << (b mod 8) to wait behind a late
store that it does not overlap. The cases run of both top designs now
takes groups 1, 2, 3, 4, 5 and 12. The top's sign-off configuration plants
``tests/faults/lwt_index_pc_bits.patch`` (the index taken from
``pc[22:15]`` in place of ``pc[23:16]``) and requires the bench to fail on
it.

Before the whole run, in the working checkout:

* ``make sim SIM_RUN=cases``: passes on the RTL (9.4 s); with the fault
  applied by hand it fails at cases 1464, 1466, 1480 and 1482 (the
  reading loads of ``pc`` bits 15, 16, 23 and 24), each "went ahead ...
  although its load-wait counter predicts a wait".
* Four more hand variants of the same line, each taking one term a bit
  higher (``pc[30:23]``, ``pc[16:9]``, ``pc[8:1]``, ``pc[24:17]``), each
  fail the cases run. The variant with ``pc[8:1]`` fails in group 1
  already; the other three fail only in group 12.
* ``signoff run signoff/vlsq.toml --only design,bench,faults``: 3 passed;
  the fault is caught by ``bench:run/test=cases,group=1,2,3,4,5,12``; RTL
  simulation 26.5 s over all runs.
* CI (``.ci/run`` on a fresh clone of ``5857864`` with an empty HOME):
  exit 0 in 10 min 10 s.

The clean-checkout sign-off
---------------------------

A fresh clone of commit ``5857864``, with ``build/`` linked to an empty
folder, an empty HOME and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` from 04:17 to 06:06 (1 h 49 min)::

   SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vlsq: 31 passed; not applicable: frozen, antenna, rebuilt
   own-checks: PASS
   SIGNOFF PASS vlsq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vlsq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-clock-frozen: PASS
   own-checks: PASS
   signoff: PASS

Every ``report.json`` says ``"release": true`` and lists nothing as not
run. ``vlsq`` now has 31 checks: its ``faults`` check, not applicable
before, passed with its one fault (``lwt_index_pc_bits``, caught by the
cases run). On every configuration ``gatesim`` passed 24 of 24, so the
cases run with group 12 passed on the synthesized and the final netlists,
and ``mutants`` caught 29 of 30 and 20 of 20.

The layout came out as before: the final DEFs' SHA-256 begin ``6f8142``
(slice), ``94298a`` (base top) and ``f967c5`` (ECO top), as in
``vlsq_release_5``, and every figure below equals that run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlsq_slice``
     - ``vlsq``
     - ``vlsq_slice_eco``
     - ``vlsq_eco``
   * - Setup, worst
     - +62.3 ps
     - +77.8 ps
     - +62.3 ps
     - +37.0 ps
   * - Hold, worst
     - +8.2 ps
     - +8.4 ps
     - +7.6 ps
     - +8.4 ps
   * - Static IR drop, worst rail
     - 0.640%
     - 1.610%
     - 0.640%
     - 1.611%
   * - Power, sign-off workload
     - 13.63 mW
     - 120.91 mW
     - 13.65 mW
     - 122.39 mW
   * - Placed cells
     - 14,403
     - 51,046
     - 14,403
     - 52,296

The own checks' flat timing: base setup +50.6 ps at SS, hold +8.3 ps at
FF; ECO +37.3 ps and +7.7 ps. Clock insertion at SS: 39,815 ``clk`` flops
within 38.5 ps (window 58.8 ps).

Not run
-------

Release 1.1 (``make signoff-1.1``) was not run on this commit; its state
is that of ``vlsq_release_5``. ``make coupling-bounds`` was not run again;
the layout is unchanged, so its figures are those of ``vlsq_release_5``.
