Slice sign-off on the second review's RTL
=========================================

A whole run of ``signoff run signoff/vlsq_slice.toml --record`` on the
slice rebuilt for the second review of the plan (``vlsq_route_2``), at
commit ``87316b8``, in ``build/signoff/vlsq_slice``, where the top's
``levels`` check reads it. It passed::

   SIGNOFF PASS vlsq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The new bench (case group 5 and the identity check on every L1 request)
ran in the bench, coverage, mutant and gate-level checks. The run's lines:

=======================  ====================================  ====================================
Check                    ``vlsq_slice_signoff_3`` (ab2596f)    This run (87316b8)
=======================  ====================================  ====================================
Setup, func SS           +66.8 ps                              +74.0 ps, at ``l1_req_data[24]``
Hold, func FF            +9.6 ps                               +9.2 ps
Static IR drop           0.51%                                 0.62% VDD, 0.64% VSS (limit 0.8%)
Power, workload          13.54 mW                              13.65 mW
Cells after synthesis    11,648                                12,342
Die                      5,912 um²                             5,979 um²
Coverage                 100% lines, 100% branches             100% (366 lines), 100% (116 branches)
Mutants                  29 of 30, 19 of 20                    29 of 30, 19 of 20
Gate-level simulation    24 of 24                              24 of 24
DRC                      0 outside the stock rules             0 outside the stock rules
=======================  ====================================  ====================================

Two mutants survive and are listed for better tests::

   survivor 29 (all): rtl/slice/vlsq_slice_tracker.sv:95: u_tracker.upper_found stuck at 0
   survivor 91 (control): rtl/slice/vlsq_slice_input.sv:113: 'slot_valid[slot] && slot_store[slot]' stuck at 0, in the logic of u_input.store_waiting

Survivor 91 was found in the run before and still has no directed test:
with the input queue left out of ``store_waiting``, a store held in the
queue behind a full store buffer is missing from ``oldest_*``, which only
matters once the ids of 64 younger ops pass it. With survivor 29 the
tracker releases the lowest ready entry instead of the next one after its
rotating start. The interface leaves the order among loads free, so only a
test that keeps a low entry ready long enough to starve a high one could
tell them apart.

As before, the SRAM views have a typical corner only, so the timing, power
and IR figures are estimates. The DRC deck ran on 36 of the die's 64
windows, as the command chooses.
