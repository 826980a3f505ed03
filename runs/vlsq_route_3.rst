Base rebuilt: scan_en timed for the shift mode, hold chains gone
================================================================

Both levels rebuilt from synthesis at commit ``1b6b152`` (``make gds-top``
from a build folder that held no top), with three changes to the flow and
constraints of ``6fb41be``:

* The shift mode leaves ``scan_en`` free, so it is timed as an input with
  its budget (40% at the top, 50% at the slice pin), and both the scan and
  the functional D paths are timed at 10 ns. The functional mode keeps it
  at 0. Layout frees it too, with eight ``clk`` cycles (9.4 ns) to ``clk``
  registers and the hold check at the launch edge, and the slice's timing
  views keep it free so that the top can time it into each slice.
* Hold repair at the top pads only the ends that miss its 10 ps margin.
* The top's slice views always come from the routed slice.

scan_en at the functional period
--------------------------------

A first build with ``scan_en`` simply freed in layout timed it at 1.176 ns.
The slice's view gives its enable a setup of 690 ps at SS (its own tree
from the pin to 3,800 scan flops), so with the 470 ps input delay and the
top's tree every path into a slice missed by up to 673 ps, and repair built
chains of inverters on them::

   470.4 1066.2 v input external delay
   ...
           1468.2 v u_slice7/scan_en (vlsq_slice)
  -690.5  795.5   library setup time
           -672.6   slack (VIOLATED)

That requirement is not the design's: the enable only has to settle within
a shift period. Layout now gives these paths eight ``clk`` cycles, which is
inside the 10 ns shift period, and sign-off's shift mode times the real
budget.

scan_en in the shift mode, both levels and across them
------------------------------------------------------

``make own-checks`` on this build passed every check (reset, scan flush of
4 and 9 chains, clock skew, flat timing). Its flat timing links the top's
netlist over the slice's, each with its own SPEF, and in the shift mode
reports the paths from ``scan_en``::

   PATH shift SS setup scan_en_to_top slack 4388.4 from scan_en to u_xbar.verdict_wait_q[7]$_DFF_P_/SE
   PATH shift SS setup scan_en_to_slices slack 3771.0 from scan_en to u_slice7/u_input.g_slot[1].line[15]$_DFF_P_/SE
   PATH shift FF hold scan_en_to_top slack 24.7 from scan_en to u_idxbuf.expect_vlm1[41]$_DFFE_PP_/SE
   PATH shift FF hold scan_en_to_slices slack 196.5 from scan_en to u_slice0/u_tracker.g_entry[27].stored_seq[7]$_DFF_P_/SE

The setup path leaves the port at 4,586.7 ps (the 40% budget after the
mean clock arrival), reaches ``u_slice7/scan_en`` through 15 buffers and
inverters of the top's enable tree at 5,888.8 ps, and the farthest scan
flop in slice 7 through six more at 6,632.8 ps: 1.30 ns at the top and
0.74 ns in the slice, against a required time of 10,403.9 ps. The worst
slew on it is 153 ps. Flat timing of the functional mode gave +50.6 ps
setup at SS and +4.2 ps hold at FF.

Hold chains on the L1 request outputs
-------------------------------------

``vlsq_eco_trial_2`` found four hold buffers (about 140 ps at SS) between
``u_slice2/l1_req_data[38]`` and its port buffer. The request outputs leave
slice flops and their minimum output delay is 0 from the mean clock
arrival, so they should meet hold at FF by the clock-to-output alone. The
causes that the constraints or views could give were ruled out first:

* The slice's FF view was written in a session with only the FF libraries
  loaded, from an SDC without ``set_driving_cell``. Its clock-to-output on
  ``l1_req_data[38]`` is 161 to 197 ps, the slice's own clock latency of
  108.7 ps included.
* The output constraint counts from a register near the mean arrival; at
  FF that register's late arrival with the 5% derate is 471.4 ps, against
  297 ps to the slice pin plus 161 ps in the slice.
* Timed in the same session, every request port met hold at FF by 28.4 ps
  or more at both the tree stage and global routing, with no hold cell on
  it, and by 86 ps at SS.

The global-route stage was then run again from the same tree database in
a scratch session, with the request ports' worst hold slack and the hold
cells on their paths counted after each step:

=====================  ===============  ============  ==================
Step                   Port hold, FF    Hold cells    Hold buffers added
                                        on the ports  by this step
=====================  ===============  ============  ==================
Start                  +28.4 ps         0
After setup repair     +28.4 ps         0
After hold repair      +30.1 ps         102           1,664
Same, missed only      +28.4 ps         0             406
=====================  ===============  ============  ==================

The hold repair padded ends that already met its margin wherever their
setup slack allowed, and the request outputs, with about 445 ps of setup slack
at the 40% budget, took 102 hold cells that way. The repair now pads only
ends below the margin (the top's tool hook gives the option).

Results
-------

=============================================  ==============  ===============
Top, final database (extracted)                Before          After
=============================================  ==============  ===============
Hold cells on request port paths               102             0
Hold cells in all                              5,418           3,766
Request ports' worst hold at FF, by slice      +26.8 to +36.4  +27.4 to +33.5
Flow's final setup at SS / hold at FF          +66.3 / +5.1    +64.9 / +4.7
Design area                                    55,698 um2      55,448 um2
=============================================  ==============  ===============

The "before" column is the same flow with the padding, built just before
the hook changed. Hold at FF on the request ports is met by 27 ps or more without
any hold cell, so no chain is needed on these paths.

The slice's flow ran twice from the same inputs in this work, and both runs
gave byte-equal ``final.def``, ``final.v`` and ``routed.odb``.

A clean build used to take the top's slice views from the placed slice:
make chose the database when it read the makefile, before the slice was
routed. The views now always come from ``final.odb`` of the slice.

Not checked here: sign-off of the rebuilt top (its whole run is recorded
separately).
