Top sign-off on the rebuilt base: crossings in the shift mode
=============================================================

A whole run of ``signoff run signoff/vlsq.toml`` (``make signoff-top``) on
the top of ``vlsq_route_3``, beside the slice's passing run
``vlsq_slice_signoff_5``, at commit ``c9a77ca``. Every check that it
reached passed but one::

   FAIL  crossings    6 of 7 items passed, 378 s
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
         u_reg_reset_sync.meta (reg_clk), rst_n (asynchronous) to u_reset_sync.meta (clk).

The configuration listed the raw resets' crossings for the functional mode
only. While the shift mode held ``scan_en`` at 1, the scan muxes hid the
resets' paths to their synchronizers there; with ``scan_en`` timed, they
are searched in that mode too. Each level's configuration now lists them
for the shift mode in an entry of its own, with its reason (commit
``f30dd64``), and ``signoff run signoff/vlsq.toml --only crossings`` then
passes.

The run was stopped after DRC, to leave the machine to the ECO revision's
whole runs, so ``ir``, ``levels``, ``goals`` and ``record`` were not
reached in it. The top's drop on this layout comes from the run of
``--only power,ir`` recorded in ``vlsq_eco_1`` (VSS 1.614%, VDD 0.801%).
The top is therefore not signed off at this commit.

==================  ================================  ==============================================
Check               ``vlsq_signoff_3`` (899f92f)      This run (c9a77ca)
==================  ================================  ==============================================
Setup, func SS      +90.3 ps                          +74.6 ps, ``disp_valid`` to ``u_opq.disp_seq[7]``
Hold, func FF       +10.8 ps                          +6.2 ps, ``slice_far[4]`` to ``u_xbar.verdict_valid_q[3]/SI``
Request port hold   not recorded                      +61.8 ps at FF, ``l1_req4_data[4]``, no hold cell
Setup, shift SS     (scan_en held at 1)               +486 ps, ``scan_en`` timed
Power, workload     121.3 mW                          121.1 mW
Timed endpoints     36,280                            44,723
Crossings           pass                              fail in the shift mode (configuration)
DRC                 0 outside the stock rules         0 outside the stock rules
==================  ================================  ==============================================

Bench, coverage, mutants (one survivor, the generation bit's reset value
at ``u_slice2.u_store_buffer``), gate-level simulation, equivalence with
the synthesized netlist and with the RTL, LVS, electrical limits in both
modes, parasitics, corners, clocks and constraints all passed. The worst
hold is 4.6 ps below the earlier run's. It is a scan link between two of
the top's registers, not a request port.
