First routed bank slice
=======================

The slice was taken from the clock tree through global routing
(``make groute-slice``), detailed routing with antenna check and fill
(``make route-slice``) and the final stage (``make final-slice``), which
writes ``final.odb``, ``final.def`` and ``final.v`` and times both corners
on extracted parasitics. Signals and clocks route on M2 to M5, with every
layer's capacity reduced by 25% for global routing. ``make gds-slice``
merges the GDS, and ``make views-slice`` writes the hand-off views.

Global routing
--------------

The first routes overflowed 456 tracks on 306 gcell edges, and the router
cleared them in five extra rounds, so the final overflow is 0. The
congestion report gives the use of each layer:

=====  =========  ======
Layer  Demand     Usage
=====  =========  ======
M2     20,479     17.0%
M3     52,115     27.9%
M4     45,245     32.6%
M5     25,838     19.2%
=====  =========  ======

The tightest spot, (28.5, 47.9) to (30.8, 50.2) um in the compare logic,
is filled to 89% of what detailed routing can take, and no gcell is over
100%. Repair on the global routes added 256 hold buffers, and setup fell
from +54.0 ps (estimated from the placement) to +30.7 ps.

Detailed routing
----------------

The router's violations fell from 1,146 to none in six iterations, and
the check after fill finds none. The kit has no antenna rules, and
``check_antennas`` finds nothing. The first try of the fill stopped
because it found no filler for the LVT implant, since only RVT fillers were
named. Fillers of all three flavours are now given.

Results
-------

==========================  ==========  ==========  ==========
Item                        Clock tree  Global      Final,
                                        route       extracted
==========================  ==========  ==========  ==========
Worst setup slack, SS       +54.0 ps    +30.7 ps    +31.5 ps
Worst setup slack, FF                               +114.3 ps
Worst hold slack, FF        +10.0 ps    +11.0 ps    +10.7 ps
Worst hold slack, SS                                +30.7 ps
Total negative slack        0           0           0
Overflow                                0
Router violations                                   0
Cell area                   2,897 um2   2,916 um2   2,916 um2
==========================  ==========  ==========  ==========

The picture of the routed slice is ``doc/images/vlsq_slice_routed.png``.
No ECO stage was needed on this layout, since the final timing met at both
corners.

What was not checked here
-------------------------

Crosstalk is not in the flow's timing. The typical corner is timed only in
the view stage and by sign-off. The SRAMs' views are typical, derated by
10% in the constraints.
