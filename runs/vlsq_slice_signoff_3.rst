Third whole sign-off of the bank slice
======================================

``signoff run signoff/vlsq_slice.toml -D build=build/vlsq_slice2 --record``
was run at commit ``ab2596f`` (tag ``rtl-freeze``) on the slice rebuilt
from the frozen RTL and the constraints that hold ``scan_en`` at 0 in the
functional mode (``make gds-slice views-slice`` into a second build
folder, so that the top's runs could go on reading the first). It took
23 minutes and wrote the slice's row of ``runs/signoff.csv``.

::

   SIGNOFF PASS vlsq_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

A first start of this run was stopped after ten minutes, because two rows
of ``signoff/pending`` (gate-level simulation and the record) had nothing
left under them and would have failed the run. They were removed and the
run was started again.

===============================  ==================  ==================
Figure                           Second run          This run
===============================  ==================  ==================
Verdict                          FAIL                PASS
Setup slack (SS)                 +55.8 ps            +66.8 ps
Hold slack (FF)                  +10.3 ps            +9.6 ps
Clock skew                       21.8 ps             18.5 ps
Clock latency                                        168 ps
Worst clock slew (TT)            24.7 ps             30.4 ps
Power (workload)                                     13.54 mW
IR drop                          0.51%               0.51% (limit 0.8%)
DRC markers outside stock rules  0                   0
Router violations                0                   0
Placed cells                     13,894              13,551
Cell area                        2,551 um2           2,524 um2
Utilization                                          51.4%
Lines and branches covered                           100% and 100%
Mutants caught                                       29 of 30, 19 of 20
Gate-level runs                  24 of 24 failed     24 of 24 passed
===============================  ==================  ==================

The gate-level runs now pass because the RTL's assertions wait for three
cycles of reset before they check, and the bench's register host no longer
judges ``reg_ack`` before reset has acted. The slack and the IR drop rest
on SRAM views that have a typical corner only, so they are estimates.
