Top sign-off on the rebuilt top
===============================

Whole runs of ``signoff run signoff/vlsq.toml --record`` on the top built in
``vlsq_route_2``, beside the slice's passing run ``vlsq_slice_signoff_4``
in ``build/signoff/vlsq_slice``.

First run, at dacaa82
---------------------

The run took 87 minutes. DRC ran on 320 of the die's 1,600 windows, as
the command chooses. Every check of the design passed. The two that
failed did so only because their pending rows had nothing left to cover::

   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row vlsq:levels: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row vlsq:record: remove the row
   SIGNOFF FAIL vlsq (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The ``levels`` item for the slice read ``build/signoff/vlsq_slice/report.json
says PASS``. Both rows were removed (``899f92f``) and the run was made
again.

An earlier start of this run was stopped after one minute: a partial run
had shown the structure check failing on the list of unread writeback bits
(the stride now reads bit 48 and no longer bit 63), which ``dacaa82``
corrected.

==========================  ==============================  ==============================
Check                       ``vlsq_signoff_1`` (first top)  This run (dacaa82)
==========================  ==============================  ==============================
Setup, func SS              +105.5 ps                       +90.3 ps, ``disp_valid`` to ``u_opq.count[3]``
Hold, func FF               +9.5 ps                         +10.8 ps
Static IR drop, VDD         2.13%                           0.80% (limit 1.7%)
Static IR drop, VSS         2.74%                           1.61% at ``u_slice5``
DRC outside stock rules     517                             0
Electrical                  190 ports without a buffer        0 pins over
Bench, coverage             pass                            16 of 16, 99.7% lines, 99.5% branches
Mutants                     pass                            29 of 30, 20 of 20
Gate-level simulation       pass                            24 of 24
Power, workload             n/a                             121.3 mW at TT, each slice at 13.65 mW
==========================  ==============================  ==============================

The VSS drop leaves 0.09 points of margin at slice 5. Denser M9 straps
over the slices are the next step if the workload's power grows. The SRAM
views have a typical corner only, so timing, power and IR are estimates.
The surviving mutant is the reset value of one store entry's generation
bit, which is only ever compared with itself (see ``db34227``).

Second run, at 899f92f
----------------------

The same layout and the same slice run, with the two rows gone from
``signoff/pending`` (the file is removed, as nothing is pending) and the
bench's new case for the slice's mutant 91 (``db34227``). It took 81
minutes and passed::

   PASS  levels       2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 4162 s
   SIGNOFF PASS vlsq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's, above, and stand in
``runs/signoff.csv``. Both levels of the base revision are now signed off
beside each other, on the same slice GDS and RTL. The ECO revision has no
sign-off configuration yet.
