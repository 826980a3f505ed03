Clock arrival across both levels
================================

The top's tree balances the slices' flops, not their clock pins, against
the top's own flops. It delivers ``clk`` to each slice pin early by that
slice's insertion delay, so that both levels share one mean arrival.
Sign-off sees each level alone and cannot measure this, so ``make
clock-check`` loads the routed top (``vlsq_route_1``) flat over the routed
slice, reads the top's SPEF and the slice's SPEF under each of
``u_slice0`` to ``u_slice7``, and takes every flop's arrival midway
between early and late, with the functional constraints and their
derates, at SS, TT and FF (one corner a session).

Limit
-----

Sign-off holds the registers on port paths within 5% of the period or
30 ps of their mean, whichever is larger. That is 58.8 ps for ``clk`` and
250 ps for ``reg_clk``. A path across the slice boundary is budgeted from
the mean at each of its ends, so the check holds every flop of both
levels within that window of the common mean, and each slice's mean
within it of the top's. Every figure passed at every corner::

    CLOCK SS clk all flops 38528 mean 531.6 min 497.6 max 559.0 skew 61.4 window 58.8
    CLOCK SS clk top flops 8072 mean 525.3 min 512.3 max 549.9 offset 0.0
    CLOCK SS clk u_slice3 flops 3807 mean 549.2 min 536.5 max 559.0 offset 23.9 pin 370.1 insertion 179.1
    CLOCK SS clk u_slice6 flops 3807 mean 510.3 min 497.6 max 520.1 offset -15.0 pin 327.9 insertion 182.3
    PASS SS clk every flop within 58.8 ps of the mean

Figures
-------

Times are in ps from the ``clk`` port. The offset is a slice's mean
minus the top's mean, and the insertion is a slice's mean minus the
arrival at its clock pin.

==================================  ==============  ==============  ==============
Figure                              SS              TT              FF
==================================  ==============  ==============  ==============
Top flops (8,072), mean             525.3           411.9           347.1
Top flops, min to max               512.3 to 549.9  399.2 to 429.9  334.8 to 361.3
Slice flops (8 x 3,807), mean       510.3 to 549.2  397.0 to 425.9  332.1 to 355.4
Slice flops, min to max             497.6 to 559.0  387.5 to 433.5  323.5 to 362.6
Slice clock pins                    327.9 to 370.1  261.3 to 292.6  223.1 to 248.1
Slice insertion                     179.0 to 182.6  133.2 to 136.0  107.2 to 109.4
Offset, slices 0 to 3               +18.9 to +23.9  +10.2 to +14.0  +4.4 to +8.2
Offset, slices 4 and 5              +4.2, +4.6      -1.4, -1.0      -4.5, -4.2
Offset, slices 6 and 7              -15.0, -14.1    -14.9, -14.0    -15.0, -14.1
Skew across both levels             61.4            46.0            39.2
Farthest flop from the common mean  34.0            26.0            22.3
``reg_clk`` (49 flops), mean        67.6            49.8            40.1
``reg_clk`` skew                    1.1             1.1             1.2
==================================  ==============  ==============  ==============

The slices' own insertion (179 ps at SS) matches the slice's sign-off
(181.6 ps from its port), so the slice's tree behaves the same inside the
top. The offsets of slices 0 to 3 shrink from SS to FF, because the cells
that delay their clock pins at the top scale differently from the slice's
own tree. Slices 6 and 7 sit 15 ps early at every corner. The worst
offset, +23.9 ps for ``u_slice3`` at SS, uses 41% of the window.

Fault
-----

``make check-own-faults`` connects ``u_slice3``'s clock pin to the
busiest leaf net of the top's tree, in a copy of the netlist. Slice 3
then arrives 184.8 ps after the top's mean, and the check fails::

    FAIL SS clk u_slice3 mean is 184.8 ps from the top's
    FAIL SS clk 3807 of 38528 flops outside 58.8 ps of the mean 547.5

Not checked
-----------

The SRAMs' and the clock gates' clock pins are left out, as sign-off
leaves them out of its own clock figures. The kit has one set of
extraction rules, so the same SPEF serves all three corners. The SPEFs
carry no parasitics for 1,249 drivers, all of them outputs without a load
(unused adder carries and SRAM read bits), which the check confirms before
it times anything.
