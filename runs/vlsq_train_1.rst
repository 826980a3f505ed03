Functional ECO of release 1.1 on both released tops
===================================================

Release 1.1 adds ``CTRL.freeze`` (bit 1). Its RTL is release 1.0's with
``eco/train.patch`` applied, and ``make train`` carries it into the routed
tops of both revisions as a functional ECO: ``vlsq`` becomes ``vlsq_train``
and ``vlsq_eco`` becomes ``vlsq_eco_train``. The slices do not change. This
record covers the ECO runs, their own timing, the clock wiring against
release 1.0 and the partial sign-off runs made on them in the working build.
The whole sign-off runs are in the release record.

What the ECO does
-----------------

A plain stage (``flow/train/dump.tcl``) writes the released database's
rows, instances, blockages, ports, masters and net types.
``flow/train/train_eco.py`` reads that dump, the routed netlist and the 1.1
netlist of record, and decides:

* the names of the two new registers, taken from the 1.1 netlist of record
  (``u_regs.command_freeze$_DFFE_PP_``, ``u_regs.freeze$_SDFFE_PP0P_``), so
  that sign-off pairs them with the RTL;
* the existing nets that the new logic reads, found by their Boolean
  function over the registers in the fan-in of ``command_enable``,
  ``predict_enable``, ``read_data[0]``, ``read_data[1]`` and ``up_q``, each
  checked over every value of its own register outputs (up to 2,048);
* ten gates, each on the free site nearest its anchor (fillers count as
  free), and the two flops beside ``command_enable`` and ``predict_enable``;
* the clocks: the ungated leaf nets of those two neighbours;
* the scan links: each new flop joins its domain's chain after the chain
  flop nearest to it, and the chain record is written again.

The router then places the cells, times the nine new or changed endpoints on
the placement in both modes, and ``flow/train/train_hold.py`` adds delay
cells in front of any whose hold at FF misses the top's 10 ps margin. The
route stage applies both command files to the released database, rips the
wires of every signal net whose pins changed, holds the other 398 clock nets
special, routes incrementally and fills. ``make train-timing-*`` times the
endpoints again on the extracted result and fails on a negative slack.

The decisions are the same for both revisions (the L1 ECO changed nothing
in the short leg):

===================================  ===============  ======================================================================
Cell                                 Master           Purpose
===================================  ===============  ======================================================================
``u_regs.command_freeze$_DFFE_PP_``  ``SDFHx1``, RVT  freeze bit of the ``reg_clk`` command register, at (4.212, 113.670) um
``u_regs.freeze$_SDFFE_PP0P_``       ``SDFHx1``, RVT  ``freeze`` in ``clk``, at (9.990, 83.160) um
``eco_train_wdata1_input``           ``BUFx2``        input buffer of ``reg_wdata[1]``
``eco_train_command_freeze_state``   ``INVx1``        command bit's state for its hold term
``eco_train_command_freeze_next``    ``AO22x1``       held while ``request_level`` is 1
``eco_train_freeze_hold_n``          ``AO22x1``       a ``CTRL`` write takes the command bit
``eco_train_freeze_next``            ``NOR2x1``       0 in reset
``eco_train_freeze_state``           ``INVx1``        ``freeze`` for the read term
``eco_train_read_freeze``            ``AND4x1``       ``CTRL`` read of ``freeze``
``eco_train_read_data1_next``        ``OR2x2``        ``read_data[1]``: the 1.0 value or ``freeze``
``eco_train_up_gate``                ``AND2x2``       squash training valid gated by ``!freeze``
``eco_train_down_gate``              ``AND2x2``       retirement training valid gated by ``!freeze``
===================================  ===============  ======================================================================

Reused nets: ``request_level`` and its complement, the ``CTRL`` write
strobe and its complement, the core reset (active), the read strobe
``perform`` and the ``CTRL`` address decode. ``command_freeze`` joins
chain 8 after ``command_enable`` (1.1 um away), ``freeze`` joins chain 0
after ``checks[1]`` (0.7 um). No delay cell was needed.

Results
-------

``make train`` in the working build, at ``b21d00a`` to ``cd38973``'s
scripts (the instance names changed once, to keep cell and net names
apart, which the netlist reader of sign-off requires):

======================================  ===============  ===============
Figure                                  ``vlsq_train``   ``vlsq_eco_train``
======================================  ===============  ===============
Cells added, moved, resized, removed    12, 0, 0, 0      12, 0, 0, 0
Moved by legalization                   0                0
Signal nets rerouted                    28               28
Clock nets held special                 398              398
Route violations, antenna violations    0, 0             0, 0
Flow final setup at SS (1.0: same)      +64.9 ps         +56.8 ps
Flow final hold at FF (1.0: same)       +4.7 ps          +4.7 ps
New endpoints, worst setup at SS        +197.9 ps        +197.9 ps
New endpoints, worst hold at FF         +21.6 ps         +21.7 ps
======================================  ===============  ===============

The worst new endpoint for setup is ``u_lwt.down_q/D`` (the retirement
training valid through the new AND2), for hold the new flops' ``SI``
(``command_freeze`` +21.6 ps, ``freeze`` +27.3 ps), both in the functional
mode on the extracted wires. The reports are
``build/<top>/reports/endpoints_final_{func,shift}.tsv``.

Clock wiring (``make check-clock-frozen-train``), both revisions::

  PASS clock wiring: 400 nets as in the base, but for 2 nets that keep every
  base shape (1 split in line where a branch joins) and gain 16 shapes to one
  new sink each: clknet_leaf_19_clk clknet_leaf_1_reg_clk
  PASS clock arrival: every slice pin within 5.0 ps (slow) and 2.5 ps (fast)
  of the base, worst 0.014 ps

The first run of the check failed on ``clknet_leaf_1_reg_clk``: the router
split one M3 segment (3.420 um, y 113.436 to 114.534) in two where the
branch joins it, with the same metal. The check now counts a base segment
as kept when pieces on its layer, as wide as it and in line with it, cover
it exactly. ``make check-clock-frozen-train-faults`` moves a 124.6 um M6
segment of ``clknet_2_0_0_clk`` (a third net) and an 11.5 um M6 segment of
``clknet_leaf_19_clk`` (a base shape of a branch net); each fails the
wiring comparison.

Own checks of 1.1 (``make own-checks-train``, ``own-checks-eco-train``):
the reset check of the 1.1 RTL and of both netlists passes; the scan flush
passes on all nine chains (chain 0 now 4,977 flops through slice 0, chain 8
50 flops); clock insertion across both levels is within 58.8 ps of the mean
at every corner; flat timing gives setup +50.6 ps at SS and hold +4.1 ps
at FF on the base revision's 1.1 top (1.0: +50.6 ps, +4.2 ps) and +50.6 ps,
+4.7 ps on the ECO revision's (1.0: +50.6 ps, +4.7 ps).

Partial sign-off runs in the working build (``--only``, both 1.1
configurations): ``structure``, ``equiv``, ``crossings``, ``rtl`` and
``frozen`` pass. ``frozen`` notes that ``clock_tree`` allows the two
excepted sinks, and gives ``release_cells_changed`` 0.

What failed or went unchecked
-----------------------------

* The first partial run failed ``structure``, ``crossings`` and ``frozen``
  with a reader error: a new cell and a new net had the same name
  (``train_command_freeze_state``), which Verilog does not allow. The
  cells are now named ``eco_train_*``.
* Passing the 1.1 RTL to the own checks as ``TOP_RTL`` rebuilt the base
  top from the 1.1 RTL in the working build. The run was stopped, the own
  checks read ``CHECK_TOP_RTL`` now, and the base was rebuilt from the 1.0
  RTL: its final DEF and netlist are byte-equal to release 1.0's again.
* No endpoint came near the hold margin, so no delay cell was placed and
  routed in a real run. The endpoint timing script was run once on
  ``vlsq_train``'s final database with 60 ps more hold uncertainty in a
  copy of the functional constraints: it reported six negative hold
  slacks (the worst ``command_freeze/SI`` at -30.4 ps) and failed
  (``Error: 6 negative slacks``). ``train_hold.py`` on that report wrote
  32 delay cells in front of the eight endpoints below the margin; they
  were not applied.
