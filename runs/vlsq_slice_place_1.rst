First placement of the bank slice
=================================

The slice was taken from its RTL through synthesis, floorplan, scan flop
swap and placement with ``make place-slice``, and timed at the slow corner
with ``make timing-slice``. ``STORE_ENTRIES`` was 64. Timing uses the
functional constraints as written: ideal clocks, 35 ps of setup
uncertainty, 5% derates on cells and nets, 10% on the SRAMs, and the scan
flops and clock gates of the netlist. Wires are estimated from the
placement.

Size
----

The first synthesis of the slice RTL gave 11,895 cells, 3,742 of them
flops. After later RTL edits the run below had 11,811 cells and 3,807 flops,
about half of the 24,000 cells that the plan expects. Synthesis at other entry
counts, with the package changed in a scratch copy, shows about 110 cells
per store-element entry:

==============  =======  =====
STORE_ENTRIES   Cells    Flops
==============  =======  =====
40              9,192    2,966
52              10,296   3,386
64              11,811   3,807
==============  =======  =====

So 64, the top of the accepted range, is the value nearest 24,000 cells.

Figures
-------

==================================  ==================
Item                                Value
==================================  ==================
Die                                 76.03 x 77.76 um
Core                                74.30 x 75.60 um
Utilization (cells, taps, SRAMs)    48.3%
Placed cells (no taps)              12,518
Flops swapped to ``SDFH``           3,807
Clock gates                         100
SLVT share                          2.8%
Worst setup slack                   +77.6 ps
Total negative slack                0
Worst hold slack (slow corner)      -6.6 ps, not repaired yet
==================================  ==================

Worst path of each pipeline stage, from ``reports/stage_paths.txt``::

    stage                        slack_ps
    all paths                        77.6
    E3 compare                      166.3
    E4 pick to SRAM address         313.2
    E5 SRAM read to compare         173.2
    L1 output                        77.6

The L1 output binds. Each ``l1_req_data`` bit leaves its flop through
``QN`` and an ``INVx1`` that drives the 10 fF port load in 61 ps, against
200 ps left after the 80% output delay. Placement did not size that
inverter up, because the constraints set no transition limit on outputs
(repair reported 79 output ports with neither a buffer nor a limit). The plan asks for a strong driver
at the south edge, so the output inverters should be sized up, either by a
``set_max_transition`` on the outputs or in the flow.

The E5 path runs from ``rdata_out`` of the store SRAM (240 ps with its
derate) through the 42-bit compare into ``e6_target_live``, 15 cells deep.
The E3 path runs from the drain entry register through the entry decode to
``e4_hits``.

What was not checked
--------------------

There is no clock tree yet, so skew, the insertion delay at the ports and
hold at the fast corner are not judged. Hold was read at the slow corner
only. The scan chains are not stitched: each scan flop takes its own output
on ``SI``. Routing, congestion and IR drop were not run. The SRAMs have a
typical view only, so the E4 and E5 figures are estimates.
