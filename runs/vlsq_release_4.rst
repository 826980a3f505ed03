The mended RTL laid out again and signed off: both revisions and both 1.1 tops
==============================================================================

The RTL mends of ``9bea78f`` (``runs/vlsq_mend_1.rst``) change the top
only, so the slice's layout is the release's: its final DEF, netlist and
netlist of record have the SHA-256 listed in ``vlsq_release_3``. The top
was synthesized again from the mended RTL (38,946 cells, against 39,108)
and laid out through every stage with the flow's settings unchanged, the
ECO revision made again on it by its script, and both 1.1 tops by the
functional ECO on those (``make gds-top gds-eco eco-slice-gds train``, 8
layout threads, about ten minutes in all). Each of the six configurations
then had a whole sign-off run at the release bars, one at a time, in the
working build (``build/`` a link to a cache folder that was empty at the
start of the session), with the locked limits beside the checkout. Runs
that only renew the record figures (``--only bench,size,placement,
routing,power,slack,exceptions,constrained --record``, each with its own
``--out``) ran beside the whole runs, since ``--release`` refuses
``--record``.

The inputs that the runs judged are those of commit ``5b92076``, and for
the second run of ``vlsq_train`` those of ``be7e027``, which changes only
the patch of one planted fault; the other later commits change documents
and run records only.

Layout
------

The base top, from the flow's final report: setup +77.7 ps at SS, hold
+6.2 ps at FF. Sign-off's slack check on it (``--only slack,electrical``)
gave +81.6 ps and +7.4 ps, which the whole run repeated.

The ECO revision's first build on the new base missed at sign-off:

::

   FAIL  slack        35 of 36 items passed, 729 s
         fail setup/func/SS: -0.01897 ns (at least 0), l1_credit1 to u_slice1/l1_credit;
              1 of 17502 endpoints miss, by 0.01897 ns in all

The credit of slice 1 had three ``BUFx12f`` repeaters, which the script
snaps to the channels between the slices: at x 350.6, 527.7 and 616.2 um,
leaving stretches of 177, 89, 177 and about 150 um from the east pin to
the slice's input buffer. Its path was 55, 61, 164 and 103 ps through the
repeaters and the buffer, the last two mostly wire. Sign-off counts each
straight stretch as one resistor, and the flow timed the same path at
+67.0 ps. A credit has 40% of the period where a request has 50%, so the
credit wires of slices 0 and 1 alone now take a repeater in every channel
east of their slice (6 and 5, ``ECO_CREDIT_REPEATERS``), 5 cells more, and
the script stops if two repeaters of one wire would share a channel. With
that (``e329002``) sign-off's slack check gave setup +14.4 ps, now on slice
0's requests (``l1_req0_data[32]``), and hold +7.4 ps; the flow's credit
slack rose from +61.6 to +90.3 ps (slice 0) and from +67.0 to +118.4 ps
(slice 1). The ECO changes 1,331 of the top's 49,456 cells (1,257 added,
74 resized) against a limit of 1,483, and the slice's ECO 116 of 14,405.

Both functional ECOs added 12 cells each (2 scan flops, 10 gates) and no
delay cell, and changed no cell of the 1.0 tops. ``freeze`` joins chain 2
and the command bit chain 8 (4,977 and 53 flops).

Verdicts
--------

In the order of the runs::

   signoff-slice       00:46 to 00:55   SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-slice-eco   00:55 to 01:03   SIGNOFF PASS vlsq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top         01:08 to 02:03   SIGNOFF PASS vlsq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-eco         02:03 to 02:52   SIGNOFF PASS vlsq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-top-train   02:52 to 03:43   SIGNOFF FAIL vlsq_train (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt
   signoff-eco-train   03:43 to 04:33   SIGNOFF PASS vlsq_eco_train: 32 passed; not applicable: antenna, rebuilt
   signoff-top-train   04:34 to 05:35   SIGNOFF PASS vlsq_train: 32 passed; not applicable: antenna, rebuilt

The first run of ``vlsq_train`` failed on ``faults`` alone: the patch of
its crossing fault, which leaves the freeze command bit out of the
qualified crossing, no longer applied (``1 out of 1 hunk FAILED``), since
the crossing's reason had been made longer. With the patch's context
renewed (``be7e027``) sign-off's ``faults`` check passed 3 of 3 on its
own (``--only faults``, 330 s), and the whole run was made again at that
commit, where it passed. Its figures equal the first run's to the digits
below.

Every ``report.json`` says ``"release": true`` and lists nothing as not
run. ``lock`` passed in all six runs. ``record`` passed in all six against the
figures that the record runs had written for the four tops (the slices'
figures were unchanged).

Figures of the runs
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlsq_slice``
     - ``vlsq_slice_eco``
     - ``vlsq``
     - ``vlsq_eco``
     - ``vlsq_train``
     - ``vlsq_eco_train``
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - FAIL
     - PASS
   * - Setup, SS
     - +62.3 ps
     - +62.3 ps
     - +81.6 ps
     - +14.4 ps
     - +81.6 ps
     - +14.4 ps
   * - Hold, FF
     - +8.2 ps
     - +7.6 ps
     - +7.4 ps
     - +7.4 ps
     - +7.4 ps
     - +7.4 ps
   * - Static IR drop, worst rail
     - 0.640%
     - 0.640%
     - 1.610%
     - 1.611%
     - 1.610%
     - 1.611%
   * - Power, sign-off workload
     - 13.63 mW
     - 13.65 mW
     - 120.47 mW
     - 121.96 mW
     - 120.47 mW
     - 121.96 mW
   * - Placed cells
     - 14,403
     - 14,403
     - 49,448
     - 50,705
     - 49,460
     - 50,717
   * - Mutants caught
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%

Mutants: 29 of 30 and 20 of 20 caught at each level. The survivors are the
slice tracker's ``upper_found`` stuck at 0 (launch by lowest slot instead
of round robin) in the slice's draw, and the reset value of a store-buffer
generation bit in the top's draw; the order among loads is free and the
generation bit is only compared with itself. Coverage of the top: 99.7% of
lines and 99.3% of branches; the slice: 100% of both.

Own checks
----------

``make own-checks``, ``own-checks-eco``, ``own-checks-train`` and
``own-checks-eco-train`` passed: four-state reset of every control output
on the RTL and the netlists, the scan flush of the slice's 4 chains (983
and 984 flops) and of the top's 9 (4,976 or 4,977 flops, and 52; 53 on
1.1), clock insertion at SS, TT and FF (every ``clk`` flop within 58.8 ps
of the mean; 39.6 ps of spread at SS over 39,813 flops), and flat timing
with every slice's parasitics:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS
     - Hold at FF
   * - ``vlsq``
     - +50.6 ps
     - +5.7 ps
   * - ``vlsq_eco``
     - +38.4 ps
     - +6.2 ps
   * - ``vlsq_train``
     - +50.6 ps
     - +6.2 ps
   * - ``vlsq_eco_train``
     - +38.1 ps
     - +5.8 ps

The ECO's clock wiring equals the base's at both levels (346 nets and
30,967 shapes in the slice, 397 nets and 71,751 shapes at the top), and
every slice pin's clock arrival is the base's (0.000 ps).
``make check-slvt-final`` passed on all six final netlists.

``make check-clock-frozen-train`` failed on both 1.1 tops::

   FAIL clock wiring: 1 of 397 nets changed, 0 missing, 0 added, 1 of 2 named nets without their branch
   Clock frozen:   no branch added to: clknet_leaf_0_reg_clk
   Clock frozen:   clknet_leaf_0_reg_clk: 127 shapes in the base, 129 in the ECO

The leaf net that gains the freeze command flop lost four base M2 stubs
(at x 1.56 to 1.60 um and 3.12 to 3.24 um, near two existing sinks), which
the router laid again on other tracks; the ECO revision's 1.1 top is alike
(127 shapes against 169). The clock branch of ``freeze`` keeps every base
shape, every other clock net is equal, sign-off's ``frozen`` passes (the
two new sinks excepted), and no slice pin's clock arrival moves (0.000 ps
at SS and FF). The release 1.1 build of ``250996b`` kept every base shape
of both nets; this layout does not, and the stubs were not restored.

Crosstalk bounds
----------------

``make coupling-bounds`` (flat timing with every coupling capacitance of
both levels doubled at SS for setup and removed at FF for hold) missed on
every top, as the README lists:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS, coupling x2
     - Hold at FF, coupling x0
   * - ``vlsq``
     - -170.4 ps, 161 endpoints
     - -1.1 ps, 1 endpoint
   * - ``vlsq_eco``
     - -170.4 ps, 189 endpoints
     - -1.1 ps, 1 endpoint
   * - ``vlsq_train``
     - -170.4 ps, 161 endpoints
     - -1.1 ps, 1 endpoint
   * - ``vlsq_eco_train``
     - -170.4 ps, 196 endpoints
     - -1.1 ps, 1 endpoint

The worst setup path runs from ``u_agu.lane_line[202]`` to slice 5's input
register along the long leg; the worst hold path from ``u_agu.lane_store``
to an op-queue flop's scan input. The shift mode meets setup with 440 ps
under the bound. The bounds ignore timing windows and so overstate what
crosstalk does; no analysis with timing windows was run.

What this run does not cover
----------------------------

No clean clone of the current commit was built or signed off, and no
hand-off views were built. The whole runs shared the machine with the
record runs, the own checks and a CI rehearsal, so their times are longer
than those of an idle machine.
