ECO L1 paths: flow against sign-off
===================================

Release 1.0's sign-off of the ECO revision (``vlsq_eco_signoff_1``, and
the release run ``vlsq_release_1``) times slice 0's credit path at +19.2 ps
and its worst request, ``l1_req0_data[53]``, at +38.6 ps at SS. ``make
eco-timing`` (``vlsq_eco_1``, run 6) gave +66.4 ps and +56.8 ps, and every
ECO decision was taken on those. This record times both paths in both
setups, stage by stage, on release 1.0's layout: ``build/vlsq_eco/final.odb``,
``final.def`` and ``final.spef`` have the same checksums as the release
clone's, and sign-off exported its database from that DEF.

What was run
------------

All sessions ran with four threads in a study folder outside the checkout,
and no layout stage was run.

1. The eco-timing session as the stage gives it to the router
   (``flow/eco/timing.tcl``'s reading of the ECO database, SPEF, slice
   views and constraints), with clock-expanded reports of both paths.
2. Sign-off's timing session repeated in OpenROAD on the release run's
   exported database, its SS SPEF and Liberty list and the same
   constraints, as its ``timing/func/SS/sta.tcl`` reads them. It gives
   +19.16 ps and +38.56 ps, sign-off's figures.
3. Swaps of parasitics and timer. Sign-off's timer on the flow's SPEF, the
   router's timer on sign-off's SPEF (the whole eco-timing script), and
   sign-off's timer on a copy of sign-off's SPEF in which each coupling
   capacitance is grounded and split evenly over the two nodes of the
   resistor that ends on it.
4. The corrected ``flow/eco/timing.tcl`` for both labels, base and ECO, as
   the eco-timing stage runs it.

Both paths, stage by stage
--------------------------

Slow corner, ps. The flow is the released eco-timing session (item 1),
sign-off the release run's ``setup.rpt`` with the wire stages split out
(item 2). Slew is at the stage's end. Both apply the SDC's 5% derates to
cells and nets, drive the port from ``BUFx4_ASAP7_75t_R``, load the
output with 10 fF and time the slice by ``vlsq_slice_slow.lib`` of
``build/vlsq_slice_eco``.

Credit, ``l1_credit0`` to ``u_slice0/l1_credit``:

=====================================  ==============  ==============
Stage                                  Flow            Sign-off
                                       delay (slew)    delay (slew)
=====================================  ==============  ==============
Budget register, late clock arrival    584.0           596.1
Input delay, 40%                       470.4           470.4
Port driver and wire to rep3           88.9 (204.7)    104.2 (284.5)
rep3 ``BUFx12f``                       56.4 (45.8)     61.4 (46.3)
Wire to rep2                           44.7 (138.8)    57.4 (176.5)
rep2                                   46.7 (25.7)     49.6 (21.6)
Wire to rep1                           36.4 (112.2)    46.8 (143.5)
rep1                                   41.4 (21.8)     45.2 (21.0)
Wire to ``input6083``                  14.6 (48.9)     14.4 (48.6)
``input6083`` ``BUFx2`` and wire       45.9 (17.4)     45.7 (17.2)
Data arrival                           1429.2          1491.2
``u_slice0/clk``, early                333.0           347.7
Uncertainty, CRPR, slice setup         -35, 0, +21.6   -35, 0, +21.7
Slack                                  +66.4           +19.2
=====================================  ==============  ==============

The budget's register is ``commit_far$_SDFF_PP0_/CLK`` in the flow and
``u_idxbuf.g_slot[0].g_half[0].beat_q[323]$_DFF_P_/CLK`` in sign-off.
Sign-off's timer folds the port's wire into the driving cell's delay, so
only the sum of the two compares.

Request, ``u_slice0`` to ``l1_req0_data[53]``:

=====================================  ==============  ==============
Stage                                  Flow            Sign-off
                                       delay (slew)    delay (slew)
=====================================  ==============  ==============
``u_slice0/clk``, late                 379.1           395.2
Slice, clock to ``l1_req_data[53]``    316.2 (10.4)    316.1 (10.3)
``output6279`` ``BUFx2`` and wires     35.4 (20.7)     35.3 (20.4)
``eco_l1_drive`` ``BUFx12f``           25.5 (25.7)     24.2 (12.5)
Wire to rep1                           34.0 (103.8)    48.1 (146.7)
rep1                                   42.0 (28.9)     47.0 (31.1)
Wire to rep2                           12.8 (47.2)     16.2 (57.3)
rep2                                   32.9 (39.9)     32.5 (15.1)
Wire to rep3                           49.7 (151.2)    75.4 (229.7)
rep3                                   47.6 (22.9)     53.3 (22.1)
Wire to the port                       56.0 (170.4)    67.3 (205.5)
Data arrival                           1031.3          1110.5
Budget register, capture clock         505.0 early     596.1 late
CRPR                                   +31.1           0
Uncertainty, output delay (50%)        -35, -588       -35, -588
Slack                                  +57.8           +38.6
=====================================  ==============  ==============

The flow's +56.8 ps in ``slices_eco.rpt`` is ``l1_req0_data[36]``, the
worst request in its own session. The clock tree to ``u_slice0/clk`` is
16 ps slower in sign-off, mostly on the wires between its eight buffers.

The nets of both paths have the same resistance and capacitance in both
SPEFs, within 10%. They differ in how the wire is cut into resistors:

==================================  =================  =================  ==============
Net                                 Flow R, C,         Sign-off R, C,     Sign-off
                                    resistors          resistors          largest
==================================  =================  =================  ==============
``l1_credit0``                      3292, 34.8, 68     3295, 32.3, 7      3116
``eco_l1_3_l1_credit013699``        2939, 38.9, 66     2950, 39.7, 16     1153
``eco_l1_2_l1_credit013698``        3341, 25.0, 70     3345, 22.8, 7      2675
``eco_l1_1_l1_credit013697``        2459, 13.4, 55     2470, 12.2, 15     1427
``eco_l1_1_l1_req0_data_53_13640``  2561, 27.1, 55     2567, 26.4, 10     2269
``eco_l1_2_l1_req0_data_53_13641``  1275, 16.8, 29     1281, 17.5, 9      650
``eco_l1_3_l1_req0_data_53_13642``  2386, 41.9, 52     2391, 43.4, 9      1825
``l1_req0_data[53]``                3227, 23.3, 66     3228, 20.0, 4      3136
==================================  =================  =================  ==============

R in ohms, C in fF including coupling.

Cause
-----

The gap has two parts of opposite sign, both on sign-off's side, and a
small third on the flow's.

Parasitics take 47 ps from the credit and 65 ps from the request. The
router's extraction cuts every wire into resistors of at most 50 ohms.
Sign-off's extraction keeps each straight wire as one resistor and puts
the whole wire's coupling capacitance on the resistor's far node, while it
splits the ground capacitance between both nodes. On rep3's input net of
``l1_req0_data[53]`` this is one 1,825 ohm resistor, the net's 153.6 um of M6,
with 2.4 fF of ground capacitance at each end and 36 fF of coupling at the
far end alone::

   5 eco_l1_3_l1_req0_data_53_13642:18 eco_l1_3_l1_req0_data_53_13642:20 1825.07
   21 eco_l1_3_l1_req0_data_53_13642:20 eco_l1_3_l1_req0_id_4_13666:20 0.0185033

The coupling then counts fully behind the resistor instead of half, which
nearly doubles the wire's own delay. The Elmore delay of that net is
88.7 ps as sign-off's SPEF stands and 55.5 ps with each coupling split
over its resistor's two nodes, and 53.8 ps in the flow's SPEF. Over the
whole design the split lowers the Elmore delay of 2,986 nets by more than
1 ps and of 1,099 by more than 5 ps, up to 54 ps on ``l1_req1_data[2]``.
It raises none, so sign-off's figure is always the later one. Sign-off's
timer on the split copy gives +74.0 ps and +103.4 ps, and on the flow's
SPEF +68.7 ps and +103.7 ps. The same placement slows sign-off's clock
nets, which is the 16 ps on the way to ``u_slice0/clk``.

The output budget's reference register gives the request 46 ps back. The
specification (Sizes and margins, Port budgets) counts budgets from the
mean clock arrival at the registers, midway between early and late. At SS
the register that sign-off picks is reached at 517.8 ps early and 596.1 ps
late, mean 556.9 ps. Sign-off's timer times the output budget from the
late arrival, 39 ps after the mean, with no CRPR. The router's timer, on
sign-off's SPEF, takes the early arrival of its own pick and credits the
common part of the tree, 549.9 ps, 7 ps before the mean. Input budgets
start from the late arrival in both.

With the parasitics swapped, the two timers agree to 0.2 ps on every
credit path and on the request's data arrival, so derates, drivers, loads,
via resistance, slice views and corners all correlate:

==============================================  ===========  ==============
Session                                         Credit 0     Request [53]
==============================================  ===========  ==============
Flow, released                                  +66.4        +57.8
Flow, corrected                                 +69.5        +56.8
Flow's timer on sign-off's SPEF                 +19.2        -7.8
Sign-off's timer on the flow's SPEF             +68.7        +103.7
Sign-off's timer on its SPEF, coupling split    +74.0        +103.4
Sign-off, release run                           +19.2        +38.6
==============================================  ===========  ==============

The flow's own fault was small. ``timing.tcl`` read the constraints
before the SPEF, so the budgets' reference register was picked as the one
nearest the mean arrival on unextracted wires (``commit_far``). On the
extracted wires its mid arrival lies 2 ps from the mean, so the figures
moved by about 3 ps.

Fix
---

``flow/eco/timing.tcl`` now reads the SPEF at both corners before the
constraints, so that the reference register is picked on the extracted
wires, as sign-off does. The constraints' drivers and loads, read after
the SPEF, time as before (a second read of the SPEF after the constraints
changes no figure). The eco-timing stage needs no change in ``eco.mk``,
and the script writes reports only, so no database, DEF, netlist or SPEF
changes.

``flow/top/final.tcl`` reads the constraints before its extraction in the
same way, so ``final_setup.rpt`` and ``final_slices.rpt`` rest on a
register picked without wires. Its ``extract_parasitics``, ``write_spef``
and ``read_spef`` now come ahead of ``read_flow_sdc`` as well. Rerun on
all four tops (``vlsq``, ``vlsq_eco``, ``vlsq_train``,
``vlsq_eco_train``), the final DEF, netlist and SPEF of each stayed
byte-equal, and the ECO top's final report moved from +56.8 ps to
+55.8 ps at SS (FF +206.0 to +204.4 ps); the base top's stayed at
+64.9 ps.

The flow can't be brought within 10 ps of sign-off on both paths without
copying the two behaviours above. The router's own extraction with a
100,000 ohm resistor limit (one resistor per net, capacitance at both
ends) gives +58.5 ps and +50.6 ps, not sign-off's figures. Both
behaviours are sign-off's and stay as they are.

Before and after, slow corner, ps, with sign-off's figures from the
release run's ``sta.tsv``. Requests are each slice's worst, credits its
``l1_credit<i>``:

=====  =========  =========  ==========  ========  =========  =========  ==========  ========
Slice  Request    Request    Request,    Request   Credit     Credit     Credit,     Credit
       before     after      SPEF swap   sign-off  before     after      SPEF swap   sign-off
=====  =========  =========  ==========  ========  =========  =========  ==========  ========
0      56.8       55.8       -7.8        38.6      66.4       69.5       19.2        19.2
1      79.6       78.6       31.3        77.6      79.2       82.4       42.2        42.2
2      96.8       95.8       55.2        101.5     108.1      111.3      78.1        78.3
3      113.2      112.3      84.9        131.3     181.9      185.1      170.7       170.7
4      122.6      121.6      109.6       161.5     219.3      222.5      213.9       214.1
5      157.9      156.9      148.9       201.1     227.6      230.8      231.8       231.8
6      277.4      276.5      268.7       320.3     243.8      247.0      248.4       248.4
7      311.7      310.8      308.1       359.8     287.2      290.4      293.8       293.8
=====  =========  =========  ==========  ========  =========  =========  ==========  ========

"SPEF swap" is the corrected eco-timing script on sign-off's SPEF. The
corrected run's other figures: worst setup +55.8 ps at SS and +204.4 ps at
FF, hold +4.7 ps at FF, writeback +219.6 ps, no pin over an electrical
limit. The base label moved by 1 to 3 ps in the same way.

ECO margins
-----------

The repeater counts and the driver sizes of slices 0 to 3 were chosen on
+56.8 ps for the requests and +66.4 ps for slice 0's credit. Sign-off
leaves +19.2 ps on slice 0's credit, the design's worst setup path, and
+42.2 ps on slice 1's, where the flow showed +79.2 ps. Slice 0's requests
keep +38.6 ps, slice 1's about what the flow showed, and those of slices 2
to 7 more. A change that adds wire or delay to the L1 credits
of slices 0 to 2 can lose up to 47 ps more at sign-off than the flow
shows, so those must be judged by sign-off's slack.

The two behaviours offset each other on the requests. With sign-off's
parasitics and an output budget timed from the early arrival with CRPR,
slice 0's requests would miss by 7.8 ps (TNS -10.6 ps). With its
parasitics split as the flow extracts them, its credit would meet by about
74 ps. Changing either alone in sign-off moves the release verdict of
slice 0 in opposite directions.

Not checked
-----------

Hold and the fast corner were not compared, although the coupling's
placement makes sign-off's data and launch-clock delays longer there too.
Only slice 0's two paths were compared stage by stage. The other slices
were compared by their totals. Neither extraction was checked against a
field solver. The case that the flow's is the closer one rests on the
uniform wire, whose Elmore delay counts half of its capacitance behind its
resistance. ``signoff run --only slack`` was not run, because the working
build equals the release run's layout.
