Sign-off of the release 1.1 tops
================================

Whole sign-off runs of ``vlsq_train`` and ``vlsq_eco_train``, one at a
time, in the working build at commit ``3d99488``, each with
``--record`` (``make signoff-top-train SIGNOFF_FLAGS=--record``, then
``make signoff-eco-train SIGNOFF_FLAGS=--record``). The locked limits were
beside the checkout, so ``lock`` was judged. The layouts are those of
``vlsq_train_1``; the slices' views and their whole runs are release 1.0's
(``vlsq_slice`` and ``vlsq_slice_eco``, whose final DEF, netlist and GDS
are the same files that those runs read, by checksum).

These are not release runs. A first ``make signoff-1.1
SIGNOFF_FLAGS="--release --record"`` from a fresh clone stopped at its
first step: sign-off refuses ``--record`` with ``--release`` ("CI and
releases compare figures with the record; write it in a run of your
own"), and the two new configurations had no rows in ``runs/signoff.csv``,
so their ``record`` check could not pass at the release bars either. These
runs wrote the rows. The release run of 1.1 from a fresh clone is still to
be made.

vlsq_train
----------

::

   SIGNOFF PASS vlsq_train: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen       10 of 10 items passed, 742 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  faults       3 of 3 items passed, 621 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Wall time 102 min 19 s. The three faults (the crossing without the freeze
bit, the netlist against the 1.0 RTL and against the 1.0 netlist of
record) each failed their check. The mutant draw has the same survivor as
release 1.0 (the top's generation-bit reset value) and no mutant on a new
line.

Against release 1.0's base top (``vlsq_release_1``):

================================================  =============  ==============
Figure                                            ``vlsq``, 1.0  ``vlsq_train``
================================================  =============  ==============
Setup, func, SS                                   +74.6 ps       +74.3 ps
Hold, func, FF                                    +6.2 ps        +6.2 ps
Setup, shift, SS                                  +486.3 ps      +484.9 ps
Static drop (worst rail)                          1.614%         1.614%
Power                                             121.14 mW      121.14 mW
Placed cells (top)                                49,522         49,534
Registers after synthesis                         8,381          8,383
Cells after synthesis                             39,108         39,546
Crossings                                         1,774          1,784
Timed endpoints                                   44,723         44,733
Wire length                                       570,709 um     570,923 um
Clock skew, clk                                   27.7 ps        27.7 ps
Cells added, moved, resized, removed against 1.0  (none)         12, 0, 0, 0
================================================  =============  ==============

The netlist of record grows by 438 cells because it is synthesized anew
from the 1.1 RTL; the ECO itself adds 12. The worst setup path is the
same kind as 1.0's, 0.4 ps thinner, and hold is unchanged.

vlsq_eco_train
--------------

::

   SIGNOFF PASS vlsq_eco_train: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen       10 of 10 items passed, 1170 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 565 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Wall time 106 min 51 s, at ``300034d``. The two faults (the netlist
against the 1.0 RTL and against the 1.0 netlist of record) each failed
their check. The goals include the ECO revision's ``eco_changed_share``,
here counted against release 1.0's ECO top: 12 of 50,777 cells, 0.0002.

Against release 1.0's ECO top (``vlsq_release_1``):

====================================  ==================================  ===================================
Figure                                ``vlsq_eco``, 1.0                   ``vlsq_eco_train``
====================================  ==================================  ===================================
Setup, func, SS                       +19.2 ps                            +19.2 ps
Hold, func, FF                        +6.2 ps                             +6.2 ps
Setup, shift, SS                      +486.3 ps                           +484.9 ps
Static drop (worst rail)              1.616%                              1.616%
Power                                 122.69 mW                           122.69 mW
Placed cells (top)                    50,777                              50,789
Registers after synthesis             8,381                               8,383
Crossings                             1,774                               1,784
Timed endpoints                       44,723                              44,733
Wire length                           785,236 um                          785,447 um
Clock skew, clk                       27.7 ps                             27.7 ps
Cells added, moved, resized, removed  1,255, 0, 71, 0 (against the base)  12, 0, 0, 0 (against 1.0's ECO top)
====================================  ==================================  ===================================

The worst setup path is still slice 0's L1 credit (+19.2 ps), which the
functional ECO does not touch.

What went unchecked
-------------------

* Neither run was held to the release bars, and neither started from a
  clean checkout: the build was the working one, where the 1.0 levels are
  byte-equal to release 1.0's.
* The slices were not run whole again; ``levels`` took their release 1.0
  runs in this build, whose GDS and DEF are the files these runs read.
