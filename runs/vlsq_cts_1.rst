Top clock trees and repair at both corners
==========================================

``make cts-top`` builds the ``clk`` and ``reg_clk`` trees on the placed top,
reads the functional constraints again with the tree built, and repairs
setup and hold with the slow (SS) and fast (FF) libraries and slice views
loaded together. Each slice view gives the slice's own tree as a clock
tree path on its ``clk`` pin, so the tree builder balances the slices'
registers against the top's, not the slices' clock pins.

Balance of the slices
---------------------

The slice's routed view gives a mean register latency of 175.8 ps at SS
and 105.6 ps at FF (``vlsq_slice_<corner>.latency``, written with the
views). A slice's offset is the arrival at its ``clk`` pin plus that
latency, less the mean arrival at the top's registers. The builder
balances each slice by the view's clock tree path (193 to 239 ps at SS),
which lies above the mean, so its slices came out early:

==========  =============  =============  ==============
Run         Offset at SS   Offset at FF   Top latency SS
==========  =============  =============  ==============
First       -35.6 to -19.7 -23.5 to -9.1  667.3 ps
Pin cells   -12.2 to +13.7 -8.7 to +13.6  690.4 ps
Short tree  -12.7 to +12.4 -10.3 to +1.2  557.7 ps
Final       +1.2 to +7.3   -10.4 to +4.3  549.5 ps
==========  =============  =============  ==============

The stage now adds ``BUFx12`` cells at a slice's clock pin, one at a time,
while each brings that slice's registers closer to the top's. Slices 2 to
7 took one each in the second run. After extraction the final database
keeps the slices within 13.2 ps of the top's mean at both corners
(``reports/final_slices.rpt``). The last row is the routed database, on
the netlist of the corrected RTL.

Latency
-------

Slice 7's pin lies 750 um from the ``clk`` port, and the top's registers
must wait for it plus the slice's own 176 ps. The first tree, all
``BUFx12`` routed on M2 to M7, reached the top's registers at 667 ps, and
global routing raised that to about 940 ps. Trunk segments on M2 and M3
took 60 to 80 ps each::

   64.8  116.5 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
   80.6  197.1 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
   76.8  274.0 ^ clkbuf_3_0_0_clk/Y (BUFx12_ASAP7_75t_L)

The tree now has a ``BUFx24`` root, ``BUFx12``, ``BUFx16f`` and ``BUFx24``
to choose from, and clock routing on M4 to M7. The top's mean latency fell
to 550 ps at SS, and to 506 ps on extracted wires.

Repair
------

The first run missed by 203 ps, all on ``scan_en`` (see ``vlsq_place_3``),
and that path kept the repair from the others. With ``scan_en`` timed over
two cycles in repair, the second run met setup on every other path by
81 ps and missed by 137 ps on ``scan_en`` into the ``reg_clk`` flops. The
constraints bound that crossing with a 1,176 ps ``set_max_delay`` that
ignores clock latency, but the port's input delay still counts from the
reference pin's latency, so the bound shrinks by the tree's latency::

   470.4 1209.7 v input external delay
           1279.3   data arrival time
  1176.0 1176.0     max_delay
           -136.6   slack (VIOLATED)

With the shorter tree the same paths passed at this stage and after
extraction, and missed by 44 ps on global-route estimates. The functional
constraints now hold ``scan_en`` at 0, and this bound is gone with it.

Hold at FF needs about 4,500 buffers at this stage and 3,700 more at
global routing. Most end at ``D`` pins behind the input ports, whose
minimum delay of 0 counts from the mean arrival while 5% derates on
506 ps of latency open about 50 ps between the early reference and a late
capture register.

==========================  ==========  ==========  ==========  ==========
Figure                      First       Pin cells   Short tree  Final
==========================  ==========  ==========  ==========  ==========
Worst setup, SS             -202.7 ps   -136.6 ps   -1.2 ps     +33.1 ps
Total negative slack, SS    -8.78 ns    -6.19 ns    -0.017 ns   0
Worst hold, FF              +9.8 ps     +10.0 ps    +10.0 ps    +10.0 ps
Hold buffers                4,385       4,614       3,930       4,472
==========================  ==========  ==========  ==========  ==========

Not checked
-----------

* Clock slew at TT, which sign-off limits to 60 ps on ASAP7, is only
  seen at SS here (45.0 ps at a register).
* Whether the slices' early or late offset of up to 22 ps takes slack
  from paths inside a slice is not seen, because the top times each slice
  by its view alone.
