Second whole sign-off of the bank slice
=======================================

``signoff run signoff/vlsq_slice.toml`` was run again at commit
``6b97e46`` (the flow as committed there), on the slice rebuilt with each SRAM clocked by a buffer of
its own on the ungated register tree (see the first sign-off run). It took
13 minutes.

Verdict
-------

::

    SIGNOFF FAIL vlsq_slice (not signed off): 14 passed; failed: bench, coverage, mutants, gatesim, routing, antenna, power, ir, drc, lvs, parasitics, slack, clocks, electrical; open: record; not applicable: frozen, rebuilt, levels, goals, faults

``equiv`` and ``rtl`` pass now. Every layout check (``routing``,
``antenna``, ``drc``, ``lvs``, ``parasitics``, ``slack``, ``clocks``,
``electrical``, ``power``, ``ir``) passes all of its own items and fails
only on its stale row of ``signoff/pending``.

==========================  ===========  ===========
Figure                      Run 1        Run 2
==========================  ===========  ===========
Setup slack                 +53.8 ps     +55.8 ps
Hold slack                  +6.8 ps      +10.3 ps
Clock skew                  36.6 ps      21.8 ps
Port skew                   24.2 ps      12.5 ps
Worst clock slew (TT)       65.3 ps      24.7 ps
Power                       no figure    13.6 mW
Static IR drop              no figure    0.51% (limit 0.8%)
Router violations           0            0
DRC violations              0            0
Placed cells                             13,894
Cell area                   2,566 um2    2,551 um2
Utilization                              51.9%
Wire length                 83,058 um    83,539 um
==========================  ===========  ===========

Still failing
-------------

None of these is in the layout:

- ``bench``, ``coverage`` and ``mutants``: ``test=random,seed=2`` fails
  ``a_verdict_latency`` (``vlsq.sv`` line 1024, verdicts later than 8
  cycles after generation, from slice 1).
- ``gatesim``: all 24 runs of the synthesized netlist fail at time 0 with
  ``BENCH FAIL reg: reg_ack rose without reg_req``.
- ``record``: ``runs/signoff.csv`` has no row for the slice.
