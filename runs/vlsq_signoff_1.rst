First sign-off run of the top
=============================

The first whole run (``signoff run signoff/vlsq.toml``) read the routed top
of ``vlsq_route_1`` before its last rebuild: the first netlist, the power
grid with 1.6 um M8 straps every 21.6 um and M9 straps every 43.2 um, and
no port buffers. It ran after the slice's own whole run and took 2 hours,
of which DRC on 316 of the die's 1,580 windows took 70 minutes. The top
RTL, the synthesized netlist and the functional constraints changed while
it ran, so its bench, coverage, mutant, gate-level and RTL results are not
those of one design. The layout checks read a single database.

::

   SIGNOFF FAIL vlsq (not signed off): 9 passed; failed: design, coverage,
   mutants, gatesim, equiv, rtl, structure, crossings, macros, routing,
   antenna, power, lvs, parasitics, slack, clocks; open: bench, ir, drc,
   electrical, levels, record

   figures: setup_slack_ns=0.10549 hold_slack_ns=0.009495 power_mw=120.23
   cell_area_um2=7328.9 wire_length_um=5.2425e+05 timed_endpoints=35018

Failures of the layout
----------------------

Seven of the failures came from the layout. They were mended in the
scripts, and the slices' scan inputs in the configuration:

=================================  ==============================================  ==============================
Item                               Report                                          Change
=================================  ==============================================  ==============================
``structure/undriven``             7 undriven nets and pins: ``rebuffer1089.A``,   Stitch takes the repeaters
                                   ``rebuffer1090.A`` ...                          between ports and slices out
``electrical/port_buffers``        190 ports meet logic with no buffer or pad      ``buffer_ports`` in placement
``equiv/macros``, ``rtl/macros``   8 of 736 macro inputs differ:                   Slices' ``scan_in`` now held
                                   ``u_slice7/scan_in[0]`` ...                     at 0 in the configuration
``drc/rule/M6.W.2``                434 of 'Max. vertical width of M6 : 640nm'      M8 straps of 0.6 um every
                                   at (197.48, 134.68) ...                         10.8 um
``drc/rule/V7.M7.EN.1``            83 of 'Min. enclosure of V7 by M7 on at least   Same, see below
                                   two opposite sides : 11nm'
``ir/drop/VDD``                    2.1337 % (at most 1.7), 14.9 mV at u_slice0     M9 straps every 21.6 um
``ir/drop/VSS``                    2.7416 % (at most 1.7), 19.2 mV at u_slice7     M9 straps every 21.6 um
=================================  ==============================================  ==============================

The M6 markers are the pads of the via stacks from the top's M5 straps to
M8. Each pad is as tall as the M8 strap (1.536 um), and M6 may be at most
0.64 um across its direction. The V7 markers are end cuts of the same
stacks, where the generated M7 pad has no enclosure at the ends. With
0.6 um M8 straps the pads are 0.6 um tall. The kit's deck, run by hand on
three windows of the rebuilt GDS (a stack field in the short leg, one
over slice 1 and one over slice 3), finds neither rule.

The drop is largest at the slices' centres, where the slices' current
reaches the mesh through M8. Each M8 strap carried that current up to
21.6 um to the nearest M9 strap. M9 straps now stand every 21.6 um and M8
straps every 10.8 um, so no M8 strap carries it more than 10.8 um.

Failures outside the layout
---------------------------

These were for the configuration, the RTL or the bench, and were passed
on:

* ``design/macros``: ``vlsq_slice`` was missing from the design's macros.
* ``structure/unread_input``: 63 unread inputs (``disp_op[14]``,
  ``reg_wdata[10]`` ...), now listed.
* ``crossings/other/rst_n``: the entry for the raw resets in the shift
  mode matched no crossing.
* ``bench``, ``coverage``: ``a_verdict_latency`` fails in
  ``test=random,seed=2`` on slice 1, as in the earlier runs.
* ``rtl/registers``, ``gatesim``, ``mutants``: read the RTL and the
  netlist while they changed.
* ``levels``: the slice's whole run says FAIL, on an older RTL.
* ``antenna``, ``lvs``, ``parasitics``, ``slack``, ``clocks``,
  ``routing``, ``macros``, ``power``: rows of ``signoff/pending`` with
  nothing left under them.
* ``record``: no row in ``runs/signoff.csv``.

LVS traced every wire and via of the merged GDS to the cells' pins and to
the slices' pins, and found no open, short or missing port. Routing found
no marker. Setup met by 105 ps and hold by 9.5 ps with the functional
constraints of that hour, which already held ``scan_en`` at 0.

Partial runs on the rebuilt top
-------------------------------

The rebuilt top (the last run of ``vlsq_route_1``) was checked in two
partial runs, ``--only structure,equiv,electrical,slack,clocks,
constrained,placement,routing,lvs,grid,power,ir`` and ``--only drc``.
Every item passed but the rows of ``signoff/pending``, which now have
nothing under them.

=====================  ===============================================
Check                  Result on the rebuilt top
=====================  ===============================================
structure, equiv       PASS (``scan_en`` and the slices' ``scan_in`` at 0)
placement, grid        PASS
constrained            PASS
slack, clocks          pending row only; setup +86.6 ps, hold +9.7 ps
electrical             pending row only; every switching port buffered
routing, lvs           pending row only
drc                    pending row only, on 316 of 1,580 windows
power, ir              pending row only, but see below
=====================  ===============================================

A partial run leaves the slices' power out (12.5 mW for the whole top), so
its drop means little. A scratch copy of the configuration that gives each
slice the 13.62 mW of its own run, as a whole run does, put the total at
121.5 mW and the drop well inside the limit on VDD and just inside it on
VSS::

   drop/VDD  0.79857 % (at most 1.7), 5.59 mV at u_slice0 (129.276, 54)
   drop/VSS  1.6477 % (at most 1.7), 11.5 mV at u_slice7 (742.956, 54)

===========  ===============  ===============
Rail         First run        Rebuilt top
===========  ===============  ===============
VDD          2.13%, 14.9 mV   0.80%, 5.6 mV
VSS          2.74%, 19.2 mV   1.65%, 11.5 mV
===========  ===============  ===============

The VSS margin is 0.05 points, at slice 7.

Not run
-------

A second whole run on the rebuilt top, which waits for the slice to be
routed on its corrected RTL and signed off first.
