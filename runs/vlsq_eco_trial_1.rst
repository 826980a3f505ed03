ECO trial on the first routed top
=================================

This run tries the ECO revision's L1 change on a copy of the first routed
top (``make eco-trial``), as findings R10 and R11 of the design review ask.
The script moves the 472 L1 pins (``l1_req<i>_valid``,
``l1_req<i>_data[56:0]`` and ``l1_credit<i>``) to the east edge of the long
leg, slice 0 lowest, and removes the M6 blockage kept for them over the
south strip and the south half of the slices. It then sizes up the request
drivers, inserts repeaters in the channels and reroutes only the touched
nets, by an incremental global route and a detailed route. The base and the
trial are each timed in a session of their own at the slow and fast
corners on extracted parasitics, with the L1 output delay and the
writeback input delay at 50% and the frozen clock trees. The slice is not
changed.

The base is the database of the top's final stage and its SPEF, with the
slice views and the functional constraints of the commit below (``scan_en``
held at 0). Every figure here comes from the same copy of that base.

Result
------

The L1 path closes at 50% with minimum-width wires, not with the wide
wires that the specification plans. Every slice meets, and the top adds
708 cells against a limit of 1,516.

==========================  ===============  ===============
Item                        Base, pins       Trial, pins
                            south, 50%       east, 50%
==========================  ===============  ===============
Worst setup slack, SS       +99.6 ps         +29.7 ps
Total negative slack, SS    0                0
Worst hold slack, FF        +10.3 ps         +10.3 ps
Writeback ports at 50%, SS  +194.9 ps        +194.9 ps
Cells added (top)                            708 (limit 1,516)
Cells resized (top)                          336
Cells added (slice)                          0 (limit 416)
Router violations           0                0
Cell area                   54,893 um2       55,143 um2
==========================  ===============  ===============

The limits are 3% of the instances that hold logic, slices included and
fill and taps left out: 50,547 at the top and 13,896 in the slice. The
top is 2.5 times the 20,000 cells that R10 counted with, so its limit is
far above the 600 cells of the specification.

Slack of each slice's L1 ports in the trial (requests at 50%, credits at
their 40% input budget):

=======  ============  ===========  ============  ============  ============
Slice    Repeaters     Request      Request       Credit        Request
         per wire      setup, SS    hold, FF      setup, SS     setup, base
=======  ============  ===========  ============  ============  ============
0        3             +29.7 ps     +178.9 ps     +114.6 ps     +307.3 ps
1        3             +71.6 ps     +169.7 ps     +140.7 ps     +323.8 ps
2        2             +55.2 ps     +171.0 ps     +118.4 ps     +252.1 ps
3        2             +119.2 ps    +125.2 ps     +177.3 ps     +267.8 ps
4        1             +91.7 ps     +133.8 ps     +185.6 ps     +205.0 ps
5        1             +138.5 ps    +103.1 ps     +248.7 ps     +206.7 ps
6        0             +209.5 ps    +48.0 ps      +238.9 ps     +236.5 ps
7        0             +250.6 ps    +23.2 ps      +312.0 ps     +241.6 ps
=======  ============  ===========  ============  ============  ============

The worst path of slice 0 in the trial::

   389.0  389.0   clock network delay (propagated)
   333.3  722.3 v u_slice0/l1_req_data[25] (vlsq_slice)
    99.6  821.9 v eco_l1_rep1_l1_req0_data_25_18070/Y (BUFx12f_ASAP7_75t_L)
    47.1  868.9 v eco_l1_rep2_l1_req0_data_25_18071/Y (BUFx12f_ASAP7_75t_L)
   112.3  981.2 v eco_l1_rep3_l1_req0_data_25_18072/Y (BUFx12f_ASAP7_75t_L)
    68.1 1049.3 v l1_req0_data[25] (out)
  -588.0 1079.0   output external delay
            29.7   slack (MET)

The slice's own arc from its clock pin to the L1 pin takes 333 ps, of
which 176 ps is the slice's mean clock latency. The top delivers ``clk``
to the slice pin 97 ps before its own mean arrival, so the path leaves the
slice about 236 ps after the top's mean, against the 140 ps that the
specification allows for a flop and a strong buffer. The 647 um from slice
0's L1 pins to the east edge then take 327 ps in three repeaters and four
stretches of wire.

M6 use over the slices
----------------------

Use is counted from the global-route guides in each gcell over a slice,
against the M6 tracks of that half less those under the M8 straps. In the
base the south halves are blocked.

=========  =====  ======  ==============  ==============
Slice      Half   Tracks  Base, mean and  Trial, mean and
                          busiest column  busiest column
=========  =====  ======  ==============  ==============
0          north  491     4.5%, 9.0%      4.5%, 9.0%
0          south  488     blocked         0.0%, 0.0%
1          north  491     18.6%, 35.8%    18.6%, 35.8%
1          south  488     blocked         0.1%, 1.0%
7          north  491     0.0%, 0.6%      0.0%, 0.6%
7          south  488     blocked         45.1%, 59.2%
=========  =====  ======  ==============  ==============

Over slices 0 and 1 the long-leg buses use little M6, because most of them
run in the north strip, and the trial leaves the north half as it was.
The L1 wires of slices 0 and 1 run in the south strip, on M4 and M6, so
the south half over those slices stays almost empty. The L1 wires are
densest over slice 7, where those of slices 0 to 6 pass, and use 59% of
the open tracks in the busiest column. The incremental global route ends
with 5 gcell edges over their reduced capacity by one track each (83 in
the base's own global route), and the detailed route is clean.

Tries that failed
-----------------

The first try routed slices 0 and 1 on 0.16 um M6 wires by a non-default
rule, as the specification plans. M6's spacing table asks 0.072 um beside
any wire wider than 0.033 um, and M6 wires must be centred on tracks, so a
wide wire takes four tracks beside another wide wire, not three, and the
118 wide wires need 472 tracks. The router did not converge: after 25
minutes it left 5,286 violations (3,009 spacing, 779 rect-only, 620 shorts,
436 on-grid), 98% of them on the 236 wide nets. The wide rule was dropped
(``ECO_WIDE_SLICES`` is empty).

At minimum width with one repeater for slices 0 to 4 (295 cells, the
specification's count), the design routed clean but slice 0 met by only
8.7 ps and slice 2 by 10.3 ps. The router ran the last 275 um of
``l1_req0_data[16]`` on M4 and M2, and the port saw a 490 ps slew.
Holding the L1 nets to M5 to M7 made it worse (slice 0 at -78.5 ps), since
the router then took long detours. Three, three, two, two, one and one
repeaters for slices 0 to 5, with the nets kept on M4 to M7, gave slice 0
+18.9 ps and +40.0 ps with RVT cells in two routes that differed only in
the timing that the router saw, and +29.7 ps with LVT cells, which the
script now uses. Slice 0's margin is therefore about 20 to 40 ps, and no
more than that should be counted on.

Changes to the base
-------------------

The base need not change for the ECO to close. The specification's ECO L1
path section should be revised to this trial: minimum-width wires, the
repeater counts above (708 cells, 1.4% of the top) and the measured 647 um
from slice 0. The reservation over the south half of slices 0 and 1 is not
used by the trial, but taking it back would give the north buses nothing
they need, since they use at most 36% of M6 there.

The base drives 336 of the 464 request ports through chains of two to
four ``BUFx2`` hold buffers. The ECO may not remove cells, so it sizes the
last of each chain up to ``BUFx12f_ASAP7_75t_L``. Detailed placement moved
some of them to fit, 13 by more than 12 rows and at most 5.5 um. The ECO's
sign-off configuration must list these resized and moved cells as
exceptions in its frozen table.

What was not checked
--------------------

Equivalence was not run on the trial. The ECO only sizes buffers and adds
them, which the frozen logic check allows. Sign-off was not run, so its
own extraction, the typical corner and crosstalk are not in these figures.
The slice is timed through its Liberty view. The trial does not write the
revised constraints, a DEF or a GDS, since these belong to the ECO itself.
