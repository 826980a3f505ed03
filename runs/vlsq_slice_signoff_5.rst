Slice sign-off with scan_en timed in the shift mode
===================================================

A whole run of ``signoff run signoff/vlsq_slice.toml`` (``make
signoff-slice``) on the slice rebuilt in ``vlsq_route_3``, at commit
``01e6646``, in ``build/signoff/vlsq_slice``, where the top's ``levels``
check reads it::

   SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run before it, at ``1b6b152`` on the same layout, failed only on
``record``: the shift mode now times ``scan_en``, so 20,429 endpoints are
timed (16,394 before) and the case analysis no longer counts as an
exception. Those three figures were renewed with ``--record`` on the
``exceptions`` and ``constrained`` checks alone (commit ``01e6646``).

=======================  ====================================  ==========================================
Check                    ``vlsq_slice_signoff_4`` (87316b8)    This run (01e6646)
=======================  ====================================  ==========================================
Setup, func SS           +74.0 ps                              +62.3 ps, ``u_tracker.start[3]`` to ``release_seq[4]``
Hold, func FF            +9.2 ps                               +8.2 ps
Setup, shift SS          (scan_en held at 1)                   +1,838 ps, ``scan_en`` timed
Static IR drop           0.62% VDD, 0.64% VSS                  0.62% VDD, 0.64% VSS (limit 0.8%)
Power, workload          13.65 mW                              13.67 mW
Timed endpoints          16,394                                20,429
Coverage                 100% lines, 100% branches             100% (366 lines), 100% (116 branches)
Mutants                  29 of 30, 19 of 20                    29 of 30, 20 of 20
Gate-level simulation    24 of 24                              24 of 24
DRC                      0 outside the stock rules             0 outside the stock rules
Placement utilization    52.6%                                 52.6%
=======================  ====================================  ==========================================

Electrical limits hold in both modes at every corner; the worst slew is
46.6 ps on ``oldest_seq[3]`` against the 80 ps output limit, and the scan
enable's tree meets them in the shift mode. One mutant survives, as in the
run before: the tracker's round-robin start (``u_tracker.upper_found``
stuck at 0), which changes only the order among ready loads, and that
order is free at the ports. The SRAM views have a typical corner only, so
the timing, power and IR figures are estimates.
