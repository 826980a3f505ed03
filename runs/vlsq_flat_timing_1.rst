Flat timing across the slice boundary
=====================================

Sign-off times the top against the slice's Liberty views, so it leaves
out the paths inside the slices and reads the slice's ports as the views
model them. ``make flat-timing`` times the whole design instead. It links
the routed top (``vlsq_route_1``) over the routed slice's netlist, reads
the top's SPEF and the slice's SPEF under each of ``u_slice0`` to
``u_slice7``, and reads the top's constraints of each mode with their
derates and the tree propagated. Each mode is timed at SS and FF, one
corner a session, in about 20 s a session for 38,528 flops.

Result
------

Hold is met everywhere. Setup is met in the shift mode and fails at SS in
the functional mode, on ``scan_en`` alone::

    TIMING func SS setup worst -343.6 tns -6098157.8 failing endpoints 31656
    PATH func SS setup from_registers slack 70.2 from u_slice6/e5_hits[62]$_DFF_P_/QN to u_slice6/e6_target_live$_SDFF_PP0_/D
    PATH func SS setup port_to_slice slack -343.6 from scan_en to u_slice7/u_store_buffer.below_tail[63]$_SDFFE_PP0P_/SE
    FAIL func SS setup worst slack -343.6 ps

Every path that starts at a register meets setup with 70.2 ps to spare,
and so does every input port other than ``scan_en`` (``disp_valid`` is
the next worst at +98.3 ps). The functional constraints give ``scan_en``
40% of the period, as for any input, and the enable then crosses the
long leg through about twenty repeaters into every ``SE`` pin of all
eight slices::

       470.4 1039.9 v input external delay
       11.3 1051.3 v scan_en (in)
       ...
       40.1 1560.1 v rebuffer3740/Y (INVx4_ASAP7_75t_SL)
       41.8 1601.9 v u_slice7/input941/Y (BUFx3_ASAP7_75t_SL)
       ...
       83.3 1863.5 v u_slice7/rebuffer798/Y (BUFx2_ASAP7_75t_L)
                1866.7   data arrival time
                1523.1   data required time
                -343.6   slack (VIOLATED)

The top's own final timing against the slice views read -334.7 ps on
``scan_en`` into the slices, so flat timing is 8.9 ps worse here. The repair in the flow
already times ``scan_en`` over two cycles, and at that budget the top
meets setup (``vlsq_route_1``). The fix is a decision in the constraints
on the budget of ``scan_en``, which changes only between shift and
capture. Until it is made, this run stands as failing.

Worst paths by kind
-------------------

Slack in ps. A port path runs between a top port and a slice register.
The shift mode's setup figures are all over 500 ps at its 10 ns period,
and its hold figures equal the functional ones.

=======================  ==============  ==============  ==============  ==============
Kind                     Setup SS        Setup FF        Hold SS         Hold FF
=======================  ==============  ==============  ==============  ==============
Overall                  -343.6          +83.3           +27.9           +10.4
From registers           +70.2           +434.7          +27.9           +10.4
Inside the slices        +70.2           +527.5          +30.7           +10.9
Top to slice             +168.1          +588.5          +105.8          +52.1
Input port to slice      -343.6          +83.3           +84.3           +18.9
Slice to top             +337.6          +746.5          +71.4           +32.0
Slice to output port     +350.5          +500.3          +52.7           +27.3
=======================  ==============  ==============  ==============  ==============

The worst path of each kind:

* Setup, top to slice: ``u_xbar.select[28]`` to ``u_slice3/u_input.in_index[3]`` (SS).
* Setup, slice to top: ``u_slice6/u_store_buffer.g_entry[20].seq[0]`` to the
  scan input of ``u_idxbuf.g_slot[1].g_half[0].beat_q[161]`` (SS).
* Hold, top to slice: ``u_agu.lane_seq[6]`` to ``u_slice0/u_input.in_seq[6]`` (FF).
* Hold, input port to slice: ``l1_credit1`` to ``u_slice1/credit_back`` (FF).
* Hold, slice to top: ``u_slice7/oldest_seq[4]`` to ``u_xbar.oldest_seq_q[60]`` (FF).
* Hold, overall: ``reg_req`` to ``u_regs.request_level`` and the scan link
  from ``u_range.resolve_high[13]`` to ``u_range.resolve_high[12]`` (FF),
  both inside the top.

Hold inside the slices reads +10.9 ps flat at FF, against +10.3 ps in the
slice's own sign-off, so the slice keeps its margin inside the top. The
tightest boundary hold, 18.9 ps on ``l1_credit1``, already carries three
hold buffers at the top and one in the slice.

Fault
-----

``make check-own-faults`` clocks ``u_slice3`` from a leaf of the top's
tree in a copy of the netlist, about 180 ps late. Hold at FF then fails
across the boundary::

    PATH func FF hold top_to_slice slack -14.0 from u_xbar.credits[9]$_SDFF_PP0_/QN to u_slice3/u_input.in_valid$_SDFF_PP0_/D
    PATH func FF hold port_to_slice slack -78.5 from l1_credit3 to u_slice3/credit_back$_SDFF_PP0_/D
    FAIL func FF hold worst slack -78.5 ps

Not checked
-----------

The typical corner is not timed here, as in sign-off. The kit has one set
of extraction rules, so one SPEF of each level serves both corners. The
SPEFs carry no parasitics for 1,249 drivers, all of them outputs without
a load, which the check confirms before it times anything. The port
budgets count from the mean arrival over both levels' flops, which lies
6.3 ps later at SS than the top's own mean that sign-off uses.
