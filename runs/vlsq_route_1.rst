Top routing, final timing and GDS
=================================

The top is routed globally on M2 to M7 with M1 for pin access only
(``groute-top``), repaired on the global routes at SS and FF, routed in
detail (``route-top``), and timed on extracted wires at both corners
(``final-top``). ``gds-top`` streams the top's cells from the final DEF and
merges the slices' own GDS into the eight slice instances, and
``views-top`` writes the netlist, the constraints, the GDS and a SPEF of
each corner under ``build/vlsq/views``.

Congestion at the long leg's entrance
-------------------------------------

The first global route left 269 tracks of overflow. Repair on the global
routes then buffered 9,021 nets into and over the slices against
crosstalk, which no limit asks for, and the overflow rose to 1,674 tracks
on 1,435 gcell edges. With those cures turned off for the top (see
tools/), and the clock routed on M4 to M7, the first route still left
1,530 tracks, 84% of it between x 175 and 225 um and y 40 and 120 um: the
corner where the long-leg buses leave the short leg. The report named the
index wires in most of those gcells::

   srcs: ... net:idx_data[101] net:idx_data[10] net:idx_data[143] ...
   comment: capacity:25 usage:31 congestion:6
   bbox = (199.5000, 105.4500) - (200.0700, 106.0200)

Half of the 514 index pins stood on the notch's south edge, from the
corner east. Their wires came down into the north strip and turned west
through the corner, across the buses that turn east there. All index
pins now stand on the notch's west edge, alternating between M4 and M6
from the corner up to y 156 um, and reach the index buffer straight
through the short leg. The overflow fell to 93 tracks, all in the north
strip east of the corner and all within the tracks that the 20% layer
adjustment holds back.

M6 over slices 0 and 1
----------------------

The wires that cross each slice's centre line on M6 are counted over the
slice's north half, against the tracks that remain there once the via
stacks under the M8 straps are taken out (the south half is kept for the
ECO): 509 with 1.6 um straps every 21.6 um, 534 with the 0.6 um straps
every 10.8 um of the last run.

================  ==================  ============  ============
Run               Overflow (tracks)   M6 slice 0    M6 slice 1
================  ==================  ============  ============
First             269, 1,674 after    30 (5.9%)     370 (72.7%)
Cures off         1,530, 1,157 after  33 (6.5%)     399 (78.4%)
Index pins moved  94, 85 after        24 (4.7%)     87 (17.1%)
L1 pins on M5     93, 84 after        20 (3.9%)     73 (14.3%)
Last (new grid)   100, 90 after       20 (3.7%)     61 (11.4%)
================  ==================  ============  ============

Detailed routing
----------------

The first detailed route ended with 176 shorts on M6 along the south
edge::

   12 at ( 241.91 0.06 ) - ( 243.37 0.48 ): an obstruction takes the tracks
   12 at ( 766.07 0.06 ) - ( 767.53 0.42 ): an obstruction takes the tracks

Pin placement had put some L1 pins on M7, and the via from M5 to such a
pin crosses the M6 kept for the ECO over the south strip. The L1 pins now
stay on M5. The second route closed with no violation and no antenna
violation, in about two minutes, with 524 mm of signal wire.

Final timing
------------

The last run was made on the netlist of the corrected top RTL, with the
functional constraints holding ``scan_en`` at 0 and the power grid of
``vlsq_signoff_1``. It routed with no violation and 533 mm of signal wire.

=================================  ==========  ==========
Figure (extracted)                 SS          FF
=================================  ==========  ==========
Worst setup                        +89.1 ps    +307.9 ps
Total negative slack               0           0
Worst hold                         +29.9 ps    +10.0 ps
Slice register offset, worst       +13.2 ps    -8.0 ps
=================================  ==========  ==========

The run before it, on the first netlist and with ``scan_en`` still timed
in the functional mode, missed by 334.7 ps at SS. Every failing endpoint
started at ``scan_en``: the eight slices' ``scan_en`` pins and 337 top
flops' ``SE`` pins.

==========================  ==========
Top cells (no taps, fill)   51,730
Top cell area               7,552 um2
Hold buffers                8,205
Placed total                162,882
==========================  ==========

The GDS holds the eight slices from ``build/vlsq_slice/final.gds``; the
SRAM cells inside them stay empty, as in the slice's own GDS. A picture of
the routed top is in ``doc/images/vlsq_routed.png``.

Not checked
-----------

* Flat timing through the slices' netlists and SPEF on the last database.
* The ECO trial of the L1 path, which R11's congestion count also asks
  for.
* The slice views come from the slice's routed database of the earlier
  slice RTL. The top must be timed again once the slice is routed on its
  corrected RTL.
