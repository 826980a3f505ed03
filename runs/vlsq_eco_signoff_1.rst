ECO top sign-off
================

The whole run of ``signoff run signoff/vlsq_eco.toml --record`` on run 6
of ``vlsq_eco_1``, at commit ``59dcc7a``, beside the slice ECO's passing
run ``vlsq_slice_eco_signoff_1``::

   SIGNOFF PASS vlsq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` wrote the revision's first rows of ``runs/signoff.csv``. The run
before it, on run 5, failed the slew limit on two request ports of slice 6
and was stopped (``vlsq_eco_1``). The frozen table against the base's
final DEF::

   ports : 0 changes      clock_tree : 0 changes      logic : 0 changes
   placement : 0 changes  pins : 0 changes            pin_order : 0 changes
   outline : 0 changes    layer/M8, M9, V8 : 0 changes
   goal eco_changed_share : 0.026776 (at most 0.03)
   levels vlsq_slice : build/signoff/vlsq_slice_eco/report.json says PASS

The 592 L1 pins are the listed exceptions for pins and pin order.
``cells_added`` 1,255, ``cells_resized`` 71, none moved or removed, and
50,777 placed cells.

=====================  ==================================  =============================================
Check                  Base, ``vlsq_signoff_4``            ECO, this run
=====================  ==================================  =============================================
Setup, func SS         +74.6 ps                            +19.2 ps, ``l1_credit0`` to ``u_slice0/l1_credit``
Request outputs, SS    (40%)                               +38.6 ps at 50%, ``l1_req0_data[53]``
Hold, func FF          +6.2 ps                             +6.2 ps
Request hold, SS       +135.6 ps                           +117.2 ps, ``l1_req7_data[27]``
Static IR drop         0.80% VDD, 1.614% VSS               0.948% VDD at a repeater, 1.616% VSS at slice 5
Power, workload        121.1 mW                            122.7 mW
=====================  ==================================  =============================================

Sign-off times the long L1 wires more pessimistically than the flow's
report: slice 0's worst request at +38.6 ps against +56.8 ps, and its
credit at +19.2 ps against +66.4 ps. Both meet, but the credit of slice 0
is now the design's worst setup path, and any further change on the L1
wires should be judged by sign-off, not by the flow's figure. Bench,
coverage, mutants, gate-level simulation, equivalence with the synthesized
netlist and with the RTL, crossings, LVS, DRC, electrical limits and the
outline goal passed. The SRAM views are typical only, so the timing, power
and IR figures are estimates.
