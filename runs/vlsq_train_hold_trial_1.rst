Functional ECO of 1.1: a trial of the hold repair
=================================================

Release 1.1's functional ECO (``vlsq_train_1``) times every new endpoint
at FF on the placed ECO and puts delay cells in front of each whose hold
misses the top's 10 ps margin. None did, so the repair branch had placed
and routed no cell in a real run. This trial raises the margin to 40 ps,
so that the repair adds cells, and carries them through the route, the
final stage and the checks that read them. It changes no configuration of
record: the margin comes from make's command line and the trial's builds
lie in folders of their own.

What was run
------------

At commit ``802e8f0``, whose ``flow/train/train.mk`` makes the hold margin a
variable of its own (``TRAIN_HOLD_MARGIN``, by default the top's), in the
working build, on release 1.0's routed base top (its final DEF and netlist
byte-equal to the release's), layout with four threads::

   make train-timing-base train-gds-base TRAIN_DIR=build/train_hold_trial \
     ECO_TRAIN_DIR=build/train_hold_trial_eco TRAIN_HOLD_MARGIN=40 PNR_THREADS=4

then ``signoff run signoff/vlsq_train.toml -D build=build/train_hold_trial
--only frozen,placement,slack,electrical,goals,lvs``, and the scan flush
and flat timing of the own checks on the trial's netlist, SPEF and chain
record (``make own-checks OWN_CHECKS="scan-flush-top flat-timing"`` with
the ``CHECK_*`` paths pointed at the trial, as ``own-checks-train`` does).
The trial's stages, synthesis of the 1.1 RTL to the GDS, took about 11
minutes.

The repair
----------

``train_hold.py`` read the placed ECO's endpoint reports of both modes and
counted 6 ps a cell at FF and 30 ps at SS (``TRAIN_HOLD_CELL_FF_PS``,
``TRAIN_HOLD_CELL_SS_PS``). Two of the nine endpoints lay below 40 ps:

=======================================  ==========  =====  =================  =================
Endpoint                                 Hold, FF,   Cells  Hold, FF, final    Setup, SS, func,
                                         placed                                final
=======================================  ==========  =====  =================  =================
``u_regs.command_freeze$_DFFE_PP_/SI``   +21.7 ps    4      +21.6 -> +69.6 ps  4845.6 -> 4733.1
``u_regs.freeze$_SDFFE_PP0P_/SI``        +27.5 ps    3      +27.3 -> +64.2 ps  1005.3 -> 923.0
=======================================  ==========  =====  =================  =================

"Final" compares ``vlsq_train``'s extracted endpoint report with the
trial's, both from ``train-timing-base``. Each ``BUFx2`` added 12.0 and
12.3 ps of hold at FF, twice what the repair counts, and cost 28.1 and
27.4 ps of setup at SS, within the 30 ps counted. The other seven
endpoints moved by at most 0.4 ps in either mode. The cells,
``eco_train_hold_0`` to ``_6``, stand in two chains beside the flops
whose scan input they drive, on sites that the ECO's own cells left free.

Route and checks
----------------

* Route: 19 cells added (12 of the ECO, 7 delay cells), none moved,
  resized or removed (``train_cells.rpt``); the detailed route and the
  check after it report 0 violations, and the antenna check 0 nets.
* Sign-off, partial: ``frozen`` (10 of 10, ``release_cells_changed`` 0,
  the two excepted clock sinks), ``placement``, ``lvs`` (7 of 7),
  ``electrical`` (13 of 13) and ``slack`` (36 of 36; setup +74.3 ps,
  hold +6.2 ps, the worst paths being those of ``vlsq_train_signoff_1``)
  passed. ``goals`` failed: ``cells_added`` 19 against the 1.1 goal of at
  most 16, as it should for an ECO that adds more cells than planned; its
  ``bench_checks_per_cycle`` item errs in a partial run, which runs no
  bench.
* Scan flush: all nine chains pass, 256 bits each through 4,977 flops
  (chain 0) and 50 (chain 8); the delay cells do not invert.
* Flat timing: func setup +50.6 ps at SS, hold +4.1 ps at FF; shift setup
  +474.3 ps at SS, hold +4.1 ps at FF, as on ``vlsq_train`` (the worst
  hold is the 1.0 path ``l1_credit1`` to slice 1's ``credit_back``).

What this shows and what it doesn't
-----------------------------------

The repair branch writes, places and routes delay cells on a released
database without moving a base cell, and the checks of record pass with
them but for the cell-count goal. The count per cell is conservative at
FF by a factor of two, so a real repair would add about twice the cells
needed; the 16-cell goal leaves room for four. Only the base revision was
tried, only scan-input endpoints needed cells, and the ECO revision's
trial folder holds constraints alone. No whole sign-off run was made on
the trial, and its database is not kept as a result of record.
