First whole sign-off of the bank slice
======================================

``signoff run signoff/vlsq_slice.toml`` was run on the first routed slice
(``final.def``, ``final.gds``, ``synth.v``), at commit ``6b97e46`` (the flow as committed there) with
the flow changes of the first routed run on top. It took 14 minutes.

Verdict
-------

::

    SIGNOFF FAIL vlsq_slice (not signed off): 12 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, routing, antenna, drc, lvs, parasitics, slack, electrical; open: power, ir, clocks, record; not applicable: frozen, rebuilt, levels, goals, faults

Layout checks
-------------

``placement``, ``grid``, ``macros``, ``structure``, ``corners``, ``sdc``,
``constrained`` and ``exceptions`` passed. ``routing``, ``antenna``,
``drc``, ``lvs``, ``parasitics``, ``slack`` and ``electrical`` passed every
item of their own and failed only on rows of ``signoff/pending`` that no
longer cover a failure::

    FAIL  slack        36 of 37 items passed, 190 s
            fail pending/*: nothing fails under the pending row vlsq_slice:slack: remove the row

==========================  ===========
Figure                      Value
==========================  ===========
Setup slack                 +53.8 ps
Hold slack                  +6.8 ps
Clock latency (SS)          181 ps
Clock skew                  36.6 ps
Port skew                   24.2 ps
Worst clock slew (TT)       65.3 ps
Wire length                 83,058 um
Cell area                   2,566 um2
==========================  ===========

Failures of the layout
----------------------

``equiv`` and ``rtl`` found the store SRAM's clocks different from the
synthesized netlist and the RTL::

    fail macros: 2 of 250 macro inputs differ from the synthesised netlist: u_ram.u_ram/rclk, u_ram.u_ram/wclk
    error registers: 88 of 3808 registers' next states are undecided, with differences elsewhere: e4_valid, ...

The clock tree stage had hung the SRAM's clock pins on the nearest leaf
net, which lay behind a clock gate, so the SRAM was clocked only when that
gate was open. The same fault made the workload fail on the final netlist,
which left ``power`` and ``ir`` without a run::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 39: bank 0: store request ... is not the oldest pending store element

``clocks`` failed on the clock slew at TT::

    fail slew/func/TT: 65.25 ps (at most 60), e6_line[36]$_DFF_P_/CLK; 34 of 3807 pins over

The 34 pins are the flops of the leaf on which the tracker SRAM's two
clock pins had been hung, 10 um from the leaf buffer.

Fix
---

Each SRAM now gets a ``BUFx12`` of its own beside its clock pins, driven
from the net that feeds the nearest leaf buffer that reaches the clock port
through buffers alone. A partial run of the rebuilt layout
(``--only clocks,equiv,rtl,power,slack,electrical``) then passed every item
but the stale pending rows:

===========================  =============  ==========
Item                         Run 1          Rebuilt
===========================  =============  ==========
equiv, SRAM clock inputs     2 differ       pass
rtl, registers               88 undecided   pass
Worst clock slew (TT)        65.3 ps        24.7 ps
Clock skew                   36.6 ps        21.8 ps
Port skew                    24.2 ps        12.5 ps
Workload on final netlist    fails          passes
Power                        no figure      13.6 mW
Setup slack                  +53.8 ps       +55.8 ps
Hold slack                   +6.8 ps        +10.3 ps
===========================  =============  ==========

Failures outside the layout
---------------------------

These come from the testbench and the RTL, and are left to their owners:

- ``bench``, ``coverage`` and ``mutants``: ``test=random,seed=2`` fails the
  assertion ``a_verdict_latency`` in ``vlsq.sv`` line 961 (verdicts later
  than 8 cycles after generation, from slice 6).
- ``gatesim``: all 22 runs of the synthesized netlist fail at time 0 with
  ``BENCH FAIL reg: reg_ack rose without reg_req``, from every start state.
- ``record``: ``runs/signoff.csv`` has no row for the slice yet.

The pending rows ``routing``, ``antenna``, ``drc``, ``lvs``,
``parasitics``, ``slack``, ``electrical``, ``clocks`` and ``power`` no
longer cover a failure of the slice and must be removed.
