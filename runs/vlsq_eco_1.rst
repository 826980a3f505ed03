ECO revision on the rebuilt base
================================

``make eco`` on the base of ``vlsq_route_3``: the slice's ECO
(``flow/eco/slice_eco.tcl``), its views, the top's ECO
(``flow/eco/eco.tcl``) on ``build/vlsq/final.odb``, its final database and
GDS, and ``make eco-timing``, which times the request paths of every slice
at the revised budgets, base and ECO each on its own extracted wires. The
revision that sign-off judges is run 6, at commit ``59dcc7a``; the runs
before it decided its form.

Runs
----

==  ================================================  ========  ===========  ===========================
#   What changed                                      Route     Worst req.   Cells changed (limit 1,485)
                                                                setup, SS
==  ================================================  ========  ===========  ===========================
1   Every request driver sized to ``BUFx12f``         clean     +69.8 ps     1,989 (888 added, 517
                                                                             moved, 584 resized)
2   Drivers of slices 0 to 3 sized only where the     790       (no SPEF)    939
    row has room (51 of 292)                          left
3   As 2, with the router run again while it leaves   clean     -69.8 ps     939
    violations
4   As 3, a ``BUFx12f`` beside each driver that had   clean     +53.9 ps     1,184 (1,129 added, 4
    no room                                                                  moved, 51 resized)
5   As 4, a driver that legalization moved taken      clean     +54.8 ps     1,180 (1,133 added, 47
    back, and the slice's request path in SLVT                               resized)
6   As 5, with the drivers of slices 6 and 7 sized    clean     +56.8 ps     1,326 (1,255 added, 71
    or buffered too                                                          resized)
==  ================================================  ========  ===========  ===========================

Run 1 met timing but changed 1,989 cells: the legalizer moved 517 of the
584 sized drivers, because a ``BUFx12f`` does not fit where a ``BUFx2``
stood. Run 2 sized a driver only where the free sites to its right could
take the larger cell. Its router stopped after three passes with 1,390,
1,336 and 1,671 violations and left 790 (shorts among the new L1 wires on
M6 over slices 5 to 7); a second ``detailed_route`` cleared them in run 3.
Run 3 then missed at slice 0, because an unsized ``BUFx2`` drove the first
stretch to the repeater::

   314.5  693.6 ^ u_slice0/l1_req_data[20] (vlsq_slice)
   171.7  865.4 ^ output6243/Y (BUFx2_ASAP7_75t_R)        53.9 fF, 436.7 ps slew
   129.2  994.6 ^ eco_l1_rep1_l1_req0_data_20_13974/Y (BUFx12f_ASAP7_75t_L)
          -69.8   slack (VIOLATED)

Run 4 put a ``BUFx12f`` beside each of those drivers. Sign-off's frozen
check on it (``--only placement,frozen``) found four sized drivers that the
legalizer had moved to the next row::

   fail placement: 4 changes: output6342 (was 244.458 1.62 R0, is 244.566 2.7 R0), ...

Run 5 gives such a driver its size and place back and a buffer beside it,
and swaps the 116 cells from each of the slice's request flops to its pin
to their SLVT twins in place. Sign-off's ``--only placement,frozen`` passes
on both levels of run 5 (16 of 16 frozen items at the slice, with the
592 L1 pins excepted at the top). The top's first whole run on run 5 then
failed the slew limit on two request ports of slice 6, whose ``BUFx2``
drivers drove the whole way to the east edge with no repeater::

   fail slew/func/SS: 2 pins over; worst output6711/Y 0.3277 ns (at most 0.32), output6672/Y 0.3268 ns (at most 0.32)

Every other check that it had reached passed (frozen, equivalence, LVS,
crossings, slack and the rest). Run 6 sizes or buffers the drivers of
slices 6 and 7 too, and ``make eco-timing`` now fails on any pin over an
electrical limit.

Request paths (E1)
------------------

Run 6, from ``make eco-timing``, every request path at 50% and the credits
at 40%, on extracted wires. "Base" is the base's database timed at the
same budgets, with its pins still on the south edge::

   eco    slice     req_setup_ps  req_best_ps    spread_ps  req_hold_ps credit_setup_ps
   eco    u_slice0          56.8        123.2         66.4        178.5            66.4
   eco    u_slice1          79.6        140.9         61.4        162.1            79.2
   eco    u_slice2          96.8        166.3         69.6        155.8           108.1
   eco    u_slice3         113.2        193.3         80.1        130.8           181.9
   eco    u_slice4         122.6        189.8         67.3        119.3           219.3
   eco    u_slice5         157.9        227.9         70.0         92.1           227.6
   eco    u_slice6         277.4        328.7         51.2         51.3           243.8
   eco    u_slice7         311.7        358.1         46.4         27.6           287.2
   base   u_slice0         328.2        337.2          9.1         33.1           406.3

No pin is over a slew, capacitance or fanout limit.
The writeback inputs meet their 50% with 216.4 ps to spare. The whole
design's worst setup at SS is +56.8 ps and hold at FF +4.7 ps, both as in
the base apart from the request paths. M6 over slice 7's south half
carries 297 wires on average and 405 at most (58% and 79% of 511 tracks).

Cell count (E2)
---------------

The ECO's own count (``reports/eco_cells.rpt``) and sign-off's goal
``eco_changed_share`` count every added, moved, resized and removed cell,
once for each kind of change, against the base's instances:

==========  ======  =====  =====  =======  =======  =======  =====
Level       Base    Added  Moved  Resized  Removed  Changed  Limit
==========  ======  =====  =====  =======  =======  =======  =====
vlsq        49,530  1,255  0      71       0        1,326    1,485
vlsq_slice  14,405  0      0      116      0        116      432
==========  ======  =====  =====  =======  =======  =======  =====

To see the goal fail, 600 cells of the top's DEF from run 4 were moved by
one site in a copy, and ``signoff run signoff/vlsq_eco.toml --only
placement,frozen,goals -D build=<copy>`` was run on it::

   fail placement: 604 changes: _40119_ (was 24.948 100.98 R0, is 25.002 100.98 R0), ...
   fail eco_changed_share: 0.036024 (at most 0.03)

Clock wiring (E3)
-----------------

The ECO makes every clock net special while the router runs (400 nets at
the top), so that it takes them as fixed shapes.
``make check-clock-frozen`` compares the clock nets' wires and vias
exactly, and each slice pin's clock arrival at SS and FF, base against
ECO, each database extracted in its own session. On run 6 (``make
own-checks-eco``), as on run 5::

   PASS clock wiring: 346 nets and 30967 shapes as in the base          (slice)
   PASS clock wiring: 400 nets and 73219 shapes as in the base          (top)
   Clock frozen: u_slice0  slow     379.119    379.119    0.000     333.021    333.021    0.000
   PASS clock arrival: every slice pin within 5.0 ps (slow) and 2.5 ps (fast) of the base, worst 0.000 ps

Its fault target moves one clock wire by a track at each level and
weakens a tree buffer above ``u_slice3/clk`` at the top, and each fault
fails the check. ``make check-clock-frozen-faults`` on run 5::

   FAIL clock wiring: 1 of 400 nets changed, 0 missing, 0 added
   PASS the fault wire fails the top's clock wiring
   FAIL clock arrival: 8 of 32 slice pin arrivals beyond 5.0 ps (slow) or 2.5 ps (fast), worst 27.807 ps
   PASS the fault arrival fails the top's clock arrival

and the same wire fault fails the slice's clock wiring.

The other own checks of the revision (``make own-checks-eco``) pass on
run 6's netlists and parasitics: the four-state reset check of both
netlists, the scan flush of all nine chains (4,976 or 4,977 flops, and
49), the clock check at SS, TT and FF (every flop within 58.8 ps of the
mean, skew 32.6 ps at SS), and flat timing across both levels, +50.6 ps
setup at SS and +4.7 ps hold at FF in the functional mode.

Static IR drop
--------------

``signoff run signoff/vlsq.toml --only power,ir`` on the base, and the
same with ``-D build=build/vlsq_eco`` on the ECO of run 4 (the repeaters
and driver buffers of run 5 less four):

===========  ==================  ===========================================
             Base                ECO
===========  ==================  ===========================================
Power        121.1 mW            122.5 mW
VSS drop     1.614%, slice 5     1.614%, slice 5
VDD drop     0.801%, slice 0     0.932%, at a repeater near slice 5 (614.8, 28.4)
===========  ==================  ===========================================

Both rails stay inside the top's 1.7% share, VSS with 0.086 points to
spare, so the base's grid is kept. The SRAM views are typical only, so
these figures are estimates.
