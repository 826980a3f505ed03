Release run of 1.1: make signoff-1.1 from a clean checkout
==========================================================

One ``make signoff-1.1 SIGNOFF_FLAGS=--release`` at commit ``250996b``, in
a fresh clone whose ``build/`` was a link to a new, empty cache folder, with
the specification's locked limits beside the clone as beside the working
checkout, so that ``lock`` was judged in every configuration. It started at
05:06:50 and its last step ended at 09:20:02 (15,192 s, 4 h 13 min); it was
left untouched while it ran. ``HOME`` was the machine's, not an empty one.
Layout ran with eight threads.

The target rebuilt from the RTL both 1.0 revisions at both levels (the
base, the L1 ECO stages on it), the 1.1 RTL from ``eco/train.patch``, its
netlist of record and both functional ECOs on the released tops, as each
step needed them, and ran four whole sign-off runs, each held to the
release bars (``--release``: nothing may be open), with the own checks of
1.1 after each revision's top and the clock wiring check last.

Verdict lines, in the order of the run::

   signoff-1.1: signoff-slice
   SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-1.1: signoff-top-train
   SIGNOFF PASS vlsq_train: 32 passed; not applicable: antenna, rebuilt
   signoff-1.1: own-checks-train
   own-checks: PASS
   signoff-1.1: signoff-slice-eco
   SIGNOFF PASS vlsq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-1.1: signoff-eco-train
   SIGNOFF PASS vlsq_eco_train: 32 passed; not applicable: antenna, rebuilt
   signoff-1.1: own-checks-eco-train
   own-checks: PASS
   signoff-1.1: check-clock-frozen-train
   check-clock-frozen-train: PASS
   signoff-1.1: PASS

Every ``report.json`` says ``"release": true`` and lists nothing as not
run. ``lock`` passed in all four configurations. ``record`` passed in all
four: every main figure lies within 2% of ``runs/signoff.csv`` as committed
at ``250996b``, which was not renewed. The whole runs took 12 minutes
(``vlsq_slice``), 103 (``vlsq_train``), 12 (``vlsq_slice_eco``) and 79
(``vlsq_eco_train``); the builds, the ECO stages, the own checks and the
clock check took the rest.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlsq_slice``
     - ``vlsq_train``
     - ``vlsq_slice_eco``
     - ``vlsq_eco_train``
   * - Setup, SS
     - +62.3 ps
     - +74.3 ps
     - +62.3 ps
     - +19.2 ps
   * - Hold, FF
     - +8.2 ps
     - +6.2 ps
     - +7.6 ps
     - +6.2 ps
   * - Static IR drop, worst rail
     - 0.640%
     - 1.614%
     - 0.640%
     - 1.616%
   * - Power, sign-off workload
     - 13.67 mW
     - 121.14 mW
     - 13.68 mW
     - 122.69 mW
   * - Die area
     - 5,979 um²
     - 150,844 um²
     - 5,979 um²
     - 150,844 um²
   * - Placed cells
     - 14,403
     - 49,534
     - 14,403
     - 50,789
   * - Cells changed
     - --
     - 12 added to release 1.0's top, none moved, resized or removed
     - 116 resized from the base slice
     - 12 added to release 1.0's ECO top, none moved, resized or removed;
       34 nets rerouted

Every figure above equals that of the same configuration in
``vlsq_train_signoff_1`` (the working build's whole runs), to the digits
shown. Against the 1.0 release run (``vlsq_release_1``), ``vlsq_train``
has 0.3 ps less setup (+74.3 against +74.6 ps, on a path of the same
kind), and both 1.1 tops
have their 1.0 top's hold, die and drop, 12 more placed cells and the same
power to 0.01 mW. The slices' figures are those of release 1.0.

The own checks of 1.1 (``make own-checks-train``, ``own-checks-eco-train``):
four-state reset of every control output of the 1.1 RTL and of both
netlists (PASS), scan flush of the top's 9 chains on the ECO's chain records
(chain 0 of 4,977 flops, chain 8 of 50; PASS), clock insertion across both
levels at SS, TT and FF (every ``clk`` flop within 58.8 ps of the mean),
and flat timing of both netlists with every slice's parasitics: base
revision setup +50.6 ps at SS and hold +4.1 ps at FF in the functional
mode, shift +474.3 ps and +4.1 ps; ECO revision +50.6 ps and +4.7 ps,
shift +474.4 ps and +4.7 ps. ``make check-clock-frozen-train``: on each
revision every one of the 400 clock nets equals release 1.0's, but for
``clknet_leaf_19_clk`` and ``clknet_leaf_1_reg_clk``, which keep every
base shape and gain 16 shapes to one new sink each; every slice clock pin's
arrival is within 0.014 ps (base) and 0.008 ps (ECO) of 1.0's.

Hand-off views
--------------

``make handoff`` in the same clone after the run rebuilt nothing of the
layout and wrote all 54 views of both revisions, both levels and both 1.1
tops, with the manifest naming commit
``250996b5a4baccde7600851627a56b89d757c403`` (no ``-dirty``: the run left
the checkout clean), in 10 min 23 s while another sign-off run was going.

The 1.0 ECO top at the release bars
-----------------------------------

After the run, in the same clone and build, ``make signoff-eco
own-checks-eco SIGNOFF_FLAGS=--release`` (09:25 to 10:51) rebuilt nothing
and signed off release 1.0's ECO top at this commit, with ``lock`` judged::

   SIGNOFF PASS vlsq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: PASS

Setup +19.2 ps at SS (slice 0's credit), hold +6.2 ps at FF, static drop
1.616%, 122.69 mW, 50,777 placed cells: the figures of ``vlsq_release_1``.
Its whole run took 80 minutes, while ``make handoff`` and a CI rehearsal
ran beside it. The own checks of the ECO revision passed as in
``vlsq_release_1``: flat timing setup +50.6 ps at SS and hold +4.7 ps at
FF in both modes, the clock wiring of the slice ECO (346 nets, 30,967
shapes) and of the ECO top (400 nets, 73,219 shapes) equal to the base's,
and every slice pin's clock arrival the base's (worst difference
0.000 ps).

What this run does not cover
----------------------------

The base revision's 1.0 top, ``vlsq``, was built in this run (``vlsq_train``
is made from it) but not run whole at the release bars at this commit:
its final DEF and netlist were byte-equal to release 1.0's in the working
build at this commit, and its last whole run at the release bars is
``vlsq_release_1`` at ``444aa8c``. So three of the four 1.0 configurations
signed off at ``250996b`` (``vlsq_slice``, ``vlsq_slice_eco``,
``vlsq_eco``), not by one ``make signoff``.
A later ``make signoff SIGNOFF_FLAGS=--release`` from another fresh clone
of ``250996b`` signed off all four 1.0 configurations, ``vlsq`` included,
with ``lock`` judged (``vlsq_release_3``).
