First placement of the top level
================================

This is the first run of the top's floorplan, power grid and placement
(``make place-top``) on the synthesized top netlist and the placed bank
slice. The slice's abstract and its timing views come from its placed
database, one corner a session, without a clock tree. Every slice-boundary
figure below therefore rests on an abstract view and on SRAMs that have a
typical view only, and is an estimate.

Floorplan
---------

The outline follows the slice's real size (76.032 x 77.76 um), not the
plan's 90 x 92 um, so the long leg is shorter than planned.

================================  ==========================================
Die                               786.672 x 190.080 um
Core                              (1.08, 1.08) to (785.592, 189.000) um
Notch (blocked, all layers)       x from 200.016 um, y from 105.840 um
Slices                            u_slice0 at x 90.720 um, pitch 87.696 um,
                                  y 15.120 um, all R0
Channels                          11.664 um
South strip                       15.12 um (56 rows)
North strip                       12.96 um (48 rows)
Long leg height                   105.84 um
================================  ==========================================

The strips are sized in ``flow/top/floorplan.tcl`` from their track counts.
M6 over a slice keeps 13.1 tracks per micron of height once the via stacks
under the M8 straps are taken out, so half of a 77.76 um slice gives 509
tracks. A strip gives 47.5 tracks per micron (M2 at half, M4 and M6), or
36.4 for wide routes on M4 and M6.

* North strip: 872 crossbar, kill, commit, verdict and scan wires enter the
  long leg at slice 0. At 80% use they need 1,090 tracks, of which 509 lie
  on M6 over the north half of the slices, so the strip carries 581 tracks:
  12.2 um, rounded up to 12.96 um.
* South strip: the ECO's 472 L1 wires run east, and 413 of them cross slice
  7's west edge. Routed wide, at 80% use, they need 1,033 tracks, of which
  509 lie on M6 over the south half of the slices, so the strip carries
  523 tracks: 14.4 um, rounded up to 15.12 um. M6 over the south strip and
  the south half of the slices carries a routing blockage that the ECO
  removes.

All 1,332 signal pins lie on their edges: 346 on the short leg's west
edge, 514 index pins on the notch's two inner edges from the corner out,
and 472 L1 pins on the south edge under their slices.

Results at the slow corner
--------------------------

The flow ran twice, on two netlists that synthesis made from successive
versions of the top RTL, with the same scripts, slice views and
constraints. Clocks are ideal and wires are estimated from the placement.

================================  ===============  ===============  ==========
Figure                            First netlist    Second netlist   Target
================================  ===============  ===============  ==========
Worst setup slack                 -0.474 ns        -0.361 ns        0
Total negative slack              -11.02 ns        -45.79 ns        0
Worst hold slack (before CTS)     -0.020 ns        -0.020 ns        0
Top cells after synthesis         34,957           34,076           20,000
Top cells after placement         45,997           45,103           20,000
Cells per slice                   12,518           12,518           24,000
Placed total                      146,141          145,247          212,000
Top cell area                     6,231 um2        6,163 um2
================================  ===============  ===============  ==========

======================  =============  =============  ===========================================
Path                    First          Second         Worst path on the second netlist
======================  =============  =============  ===========================================
Squash loop             -388 ps        -167 ps        ``u_range.resolve_high[0]`` to ``disp_ready``
Squash pick             -120 ps        -97 ps         ``u_range.resolve_high[0]`` to ``u_coarse.kill_seq[4]``
Kill fan-out            -174 ps        -287 ps        ``u_coarse.kill_seq[0]`` to ``u_agu.cur_group[2]``
E2 crossbar to slice    -151 ps        -3 ps          ``u_agu.lane_line[263]`` to ``u_slice7/elem_addr[11]``
Kill to slice           +19 ps         -52 ps         ``u_coarse.kill_seq[4]`` to ``u_slice7/kill_seq[4]``
E7 slice to top         +392 ps        +429 ps        ``u_slice7/elem_credit`` to ``u_xbar.credit_return_q[7]``
======================  =============  =============  ===========================================

The worst endpoints of the second run (348 endpoints fail)::

  disp_ready$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R) 1111.83 1473.10 -361.27 (VIOLATED)
  u_slice7/scan_en (vlsq_slice)                  776.54 1076.25 -299.72 (VIOLATED)
  u_agu.cur_group[2]$_DFFE_PP_/D                 1130.83 1417.78 -286.95 (VIOLATED)
  u_agu.cur_group_base[3]$_DFFE_PP_/D            1111.99 1387.28 -275.29 (VIOLATED)
  u_agu.cur_eew[0]$_DFFE_PP_/D                   1111.07 1369.81 -258.74 (VIOLATED)

Diagnosis
---------

On the first netlist the squash loop lost its time in the 48-bit range
compare, which synthesis built as a ripple of about twenty OA222 stages
(700 ps), and then reached ``disp_ready`` through the kill. The second RTL
shortened that path to -167 ps. Its worst path is now the dispatch ready
itself: ``u_opq.disp_seq`` feeds a chain of six full adders (the distance
to the oldest op) before ``disp_ready``, and the flop sits by its west-edge
pin, about 80 um from the op queue, which costs 300 ps of weak buffering.

The kill reaches the address generation at the foot of the short leg
(about 150 um from the coarse checker) through three slew buffers of 80 ps
each, and the same holds for the kill to slice 7. Placement only repairs
slew and load here; timing repair with stronger repeaters comes after the
clock tree.

The E2 path to slice 7 is close to met on the second netlist. The estimate
prices every net at the average of M2 to M7 (32 ohm/um) instead of M6
(12 ohm/um), so its long-leg wire delay is pessimistic, and global routing
will give the layer-true figure.

``scan_en`` reaches slices 3 to 7 up to 300 ps late because the functional
constraints give it the 40% core budget, although it is constant in that
mode.

Before this run, a trial on an earlier netlist of the same RTL fenced the
units' registers into three regions of the short leg (op queue, coarse
checker and load-wait table at the west, range unit and index buffer at
the notch corner, address generation and crossbar at the foot). The logic
between the registers was then pulled away from them, so the regions were
dropped, and the placer finds each unit's place from its pins.

============================  ==============  ===============
Trial netlist                 Unit regions    No regions
============================  ==============  ===============
Wire length (HPWL)            4.19 m um       0.53 m um
Buffers added by repair       35,030          659
Top cells after placement     129,882         48,023
============================  ==============  ===============

Without regions the units still land where the plan puts them
(``place_units.rpt`` of the second run, centre of each unit's cells): the
op queue, coarse checker, load-wait table and register port at x 8 to 81 um
by the west pins, the range unit and index buffer at x 101 to 154 um by the
notch corner, address generation at x 198 um at the foot of the short leg,
and the crossbar's registers at x 347 um towards the slices.

The early sign-off run on the first netlist's ``build/vlsq/placed.def`` passed lock, taps,
constrained endpoints, exceptions and constraints (``SIGNOFF PARTIAL``, the
best verdict of an early run). It read the slice views from
``build/vlsq_slice/views``, which the top's sign-off configuration does not
name yet.

Not run or not checked
----------------------

* Global routing, so neither the congestion over slices 0 and 1 nor the
  overflow is known, and the M6 track budget is unproven.
* The clock tree. The top's tree will balance the slices' flops, not their
  clock pins, against its own registers, and the slice views must then be
  written from the slice after its own tree.
* Scan insertion at the top, and hold repair.
* DRC of the M5 to M8 via stacks, whose cut pitch of 0.078 um follows the
  known V6 spacing rule but has not been checked by the deck.
* The index pins stand on the notch's inner edges, inside the rectangular
  die. Whether the routing checks accept pins there is unchecked.
* The top's cell count is 2.3 times the plan's 20,000 (1.7 times after
  synthesis), and the slice's is about half the plan's 24,000.
