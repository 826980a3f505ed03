Bank slice placement with stitched scan chains and L1 pin buffers
=================================================================

The placement of the slice was split into three stages, each restarting
from the saved database of the one before: global placement
(``make global-slice``), scan stitching by location (``make stitch-slice``)
and placement repair (``make place-slice``). Timing is at the slow corner
with ideal clocks and wires estimated from the placement.

Scan chains
-----------

The 3,807 scan flops are cut into four bands of equal count, bottom to top,
and each chain runs east and back west in stripes of 2.16 um, so that both
of its ends lie by its ports on the west edge. Each flop's ``SI`` is taken
from the previous flop's ``QN``, because ``SDFH`` has no ``Q``, so every
link inverts the shifted bit and a chain of odd length returns its input
inverted. ``scan_out`` is driven from the last flop through the port
buffer that the constant used to drive.

=====  =====  ==============================
Chain  Flops  Wire by Manhattan distance
=====  =====  ==============================
0      951    1,172 um
1      952    1,279 um
2      952    1,315 um
3      952    1,252 um
=====  =====  ==============================

``scan_en`` reaches its 3,907 pins (3,807 flops and 100 clock gates)
through 248 buffers, with a widest fanout of 48.

First try: a fanout cap
-----------------------

To give ``scan_en`` a buffer tree, the first run set a fanout cap of 32 on
the whole design. Repair then built ``BUFx2`` fanout trees on every wide
data net as well, and setup fell from +79 ps to -26 ps::

    26   21.3  137.1   77.2  180.1 ^ rebuffer149/Y (BUFx2_ASAP7_75t_L)
    25   19.7  125.9   94.4  274.5 ^ rebuffer150/Y (BUFx2_ASAP7_75t_L)
    21   14.8  117.8  104.5  379.0 ^ fanout1182/Y (BUFx2_ASAP7_75t_R)
    ...
                             -26.0   slack (VIOLATED)

The cap was removed. Once every port is buffered, the enable's port
buffer breaks its capacitance limit, and repair builds the tree from that
alone.

L1 outputs
----------

Every port now has a buffer (``buffer_ports``), and the buffer of each of
the 58 ``l1_req_*`` pins is made a ``BUFx16f``, placed at its pin on the
south edge and kept out of later repair with ``set_dont_touch``. The
farthest is 4.9 um from its pin. Outputs get a slew limit of 80 ps in the
flow, since the constraints set none. The L1 path is now flop, ``INVx1``,
``BUFx16f`` and pin::

    61.2   61.2 v l1_req_data[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    26.7   87.9 ^ _11954_/Y (INVx1_ASAP7_75t_SL)
    31.5  119.5 ^ output952/Y (BUFx16f_ASAP7_75t_L)
                 79.0   slack (MET)

Results
-------

==========================  =============  ==============
Item                        First run      This run
==========================  =============  ==============
Worst setup slack           +77.6 ps       +79.0 ps
Worst hold slack (SS)       -6.6 ps        +6.1 ps
Cell area                   2,711 um2      2,744 um2
Utilization                 48.3%          48.9%
Scan chains                 none           4, stitched
Ports with a buffer         none           every one
==========================  =============  ==============

The chains were flushed on the final netlist (``make scan-flush-slice``),
and a chain broken on purpose fails that flush (``make check-scan-faults``).
