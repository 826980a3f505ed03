Both levels rebuilt for the second review's RTL
===============================================

The second review of the plan changed the RTL at both levels: every slice
drives ``l1_req_id`` (op id and element index of each L1 request), address
generation splits strided and indexed elements that cross an 8-byte
boundary into two chunks, and the range unit works with signed offsets and
gives the whole space to a range that leaves it. Both levels were built
again from synthesis with the scripts and settings unchanged (commits
``62d6b6c`` and ``52c5158``, flow run at ``52c5158``).

Slice
-----

The identity adds 15 output flops, the index through E5 and E6 and 99
tracker flops (the upper four index bits use the four spare bits of the
32x46 word). Synthesis gave 12,344 cells against 11,650 for the same script
on the RTL before, so the floorplan script, which sizes the core for 48%
utilization, made the die 0.864 um wider::

   Floorplan: cells 2368.0 um2, macros 336.2 um2, core 75.168 x 75.600 um, die 76.896 x 77.760 um

=====================  ==================  ==================
Figure                 Before (ab2596f)     This run
=====================  ==================  ==================
Cells after synthesis  11,648              12,344
Die                    76.032 x 77.76 um   76.896 x 77.76 um
Utilization, placed    49%                 50%
Utilization, final     51%                 52%
Setup at SS, final     +55.2 ps            +52.4 ps
Hold at FF, final      +9.7 ps             +9.9 ps
Route violations       0                   0
=====================  ==================  ==================

A partial sign-off run (``--only`` size, equivalence, structure, layout,
DRC, LVS and timing checks) passed all 17 checks with setup +74.0 ps and
hold +9.2 ps.

Top
---

The wider slice moves the pitch to 88.56 um and keeps the channels at
11.664 um. The die grows to 793.584 x 190.080 um with the notch from
(200.016, 105.84)::

   Floorplan: slice pitch 88.560 um, channel 11.664 um, long leg 105.84 um tall
   Floorplan: die 793.584 x 190.080 um, notch from (200.016, 105.840)

Synthesis gave 39,116 cells of the top's own (37,531 before). Placement
reported the squash loop at +84.3 ps and the crossbar's long leg to slice 7
at +133.2 ps::

   Place: path squash_loop      slack     84.3 ps from u_range.resolve_high[1]$_DFF_P_/QN to settle_kill_seq[0]$_DFF_P_/D
   Place: path e2_to_slice      slack    133.2 ps from u_agu.lane_line[31]$_DFF_P_/QN to u_slice7/elem_addr[31]
   Place: top 45209 cells (6848.5 um2), slice 14416, placed total 160537

Global routing left 111 gcell edges over the adjusted capacity by 115
tracks before repair and 87 by 87 after, all within the tracks that the
layer adjustment holds back, as in ``vlsq_route_1``. Detailed routing
ended with no violation.

=====================  ==================  ==================
Figure                 vlsq_route_1        This run
=====================  ==================  ==================
Setup at SS, placed    +36.0 ps            +48.3 ps
Setup at SS, groute    +48.8 ps            +69.1 ps
Setup at SS, final     +89.1 ps            +87.0 ps
Hold at FF, final      +10.0 ps            +10.6 ps
Route violations       0                   0
Placed cells in all    about 162,900       160,537
=====================  ==================  ==================

The project's own checks passed on this build (``make own-checks``): the
four-state reset check at both levels, the scan flush of the slice's 4
chains and the top's 9, the clock check (every ``clk`` flop of both levels
within 29.1 ps of skew at SS, window 58.8 ps) and flat timing (func setup
+70.7 ps at SS, hold +9.9 ps at FF).

Not judged here: the whole sign-off runs of both levels, which are recorded
on their own.
