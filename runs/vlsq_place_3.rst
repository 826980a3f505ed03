Top placement with scan and timing repair
=========================================

This run takes the top from the power grid to a legal placement in four
stages, each restarting from the database of the one before: the scan
flop swap (``scan-top``), global placement (``global-top``), scan
stitching by location (``stitch-top``), and port buffers, repair and
legalization (``place-top``). The first runs used the netlist and
floorplan of the second placement. The last one, which was routed, uses
the netlist synthesized from the corrected top RTL (37,640 cells, 8,252
registers). The slice views now come from the routed slice
(``build/vlsq_slice/final.odb``), one corner a session, with extracted
wires and the slice's own tree, and without ``set_driving_cell``. Clocks
are ideal at this stage and figures are at the slow corner.

Wire values
-----------

The estimate used to price every wire at the average of M2 to M7. The top
now prices horizontal wires by the share of tracks that the long-leg
buses use (65% M6, 23% M4, 12% M2, 17.9 ohm/mm) and vertical wires as M5
(``flow/top/wires.tcl``). Placement repair is followed by setup repair,
which builds the long-leg nets with ``BUFx12f`` and ``BUFx6f`` repeaters
at about 30 ps a stage.

Scan
----

All flops are swapped for ``SDFH`` flops of the same drive and Vt. After
global placement, the ``clk`` flops (8,203 in the last run) are cut into
eight bands
by height, each beside its chain's ports, and each band is ordered in
stripes that run east and back west. A chain leaves its band for its slice
after the east-going stripe nearest the middle, so the flops at both ends
of the slice's segment are the band's easternmost. Chain 8 holds the 49
``reg_clk`` flops alone.

=======  ============================  ===========================
Chain    Content                       Top flops
=======  ============================  ===========================
0 to 7   top flops, slice i's chains   1,025 or 1,026 each (271 to
         0 to 3 in series, top flops   814 before the slice)
8        ``reg_clk`` flops             49
=======  ============================  ===========================

The stitch checks that every slice's ``scan_in[0]`` and ``scan_out[3]``
meet exactly one top flop and that no chain ends on a synchronizer's first
stage. The first stitch moved the wrong flop and ended chain 8 on
``u_reg_reset_sync.meta``. The end check was added then and failed on that
database (``chain 8 ends on u_reg_reset_sync.meta$_DFF_P_``), and the
ordering was corrected. Timing-driven global placement had also put
repeaters on the nets from the ``scan_in`` ports to the slices and from
the slices to the ``scan_out`` ports. Once the chains ran through the top's
flops those repeaters hung from the ports with undriven inputs, and the
sign-off structure check found seven of them. The stitch now takes them
out (2 to 10 per chain end) and checks that every net with a load has a
driver. The chains hold 18.0 mm of wire by Manhattan distance.

``scan_en`` reaches 8,313 pins through a tree of 437 buffers, with a
widest fanout of 55.

The scan enable budget
----------------------

The first run missed by 99 ps, all of it on ``scan_en``::

   470.40  470.40 v input external delay
    ...    (12 repeaters, 700 um along the long leg)
   861.11          u_slice7/scan_en (vlsq_slice)
   761.63          data required time
   -99.47          slack (VIOLATED)

The functional constraints give ``scan_en`` the 40% port budget, and the
slice's constraints give its ``scan_en`` pin a 50% input budget. That
leaves 10% of the period (118 ps) for the 700 um from the west edge to
slice 7, which no repeater chain reaches. Without ``scan_en`` the worst
path was -5 ps. Because this one path also stopped the repair of all the
others once the clocks were propagated, repair now times ``scan_en`` over
two cycles. The functional constraints now hold ``scan_en`` at 0 by case
analysis, and the shift mode times the enable and its tree, so that
setting was taken out again. Hold repair in the functional mode still
covers the scan links, because the scan flops' ``SI`` checks do not depend
on the enable: on the routed top, shift-mode hold at FF is +9.1 ps.

Results
-------

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 Place 2     First       scan_en     No xtalk    Final
                                               2 cycles    buffers
=====================  ==========  ==========  ==========  ==========  ==========
Worst setup slack      -449 ps     -99.5 ps    +20.1 ps    +90.6 ps    +53.6 ps
Without ``scan_en``    -144 ps     -5.2 ps     +20.1 ps    +90.6 ps    +53.6 ps
Total negative slack   -3.72 ns    -0.227 ns   0           0           0
E2 to slices 6 and 7   -144 ps     +54.6 ps                +181.0 ps   +143.3 ps
Top cells              47,889      50,251      50,804      41,602      42,978
Top cell area          6,436 um2   7,348 um2   7,633 um2   6,550 um2   6,634 um2
Placed total           148,033     161,403     161,956     152,754     154,130
=====================  ==========  ==========  ==========  ==========  ==========

The last two columns come from changes made at later stages, and the
last, on the new netlist, is the placement that was routed. Its ports have
buffers of their own, because sign-off found 190 ports that met logic
directly. The layout tool's repair also buffers the nets into and over the
slices against crosstalk, which no limit asks for. A tool setting turns
that off for the top (see tools/), which took 9,200 cells out of the
placement. The index pins moved to the notch's west edge after global
routing (``vlsq_route_1``), and the L1 pins to M5 after detailed routing.
The placement changed with them, and E2 lost 38 ps.

The slices' cell count is 13,894 in the routed view, against 12,518 in
the placed view of the earlier runs.

Not checked here
----------------

* Equivalence of the scan netlist with the RTL, which sign-off runs
  (``vlsq_signoff_1``).
* A shift simulation through the chains of the last database. The top's
  own flush check passed on an earlier routed database.
