Release 1.0's configurations at release 1.1's commit: make signoff from a clean checkout
=======================================================================================

One ``make signoff SIGNOFF_FLAGS=--release`` at commit ``250996b`` (release
1.1), in a fresh clone whose ``build/`` was a link to a new, empty cache
folder, with an empty ``HOME``, and with the specification's locked limits
beside the clone as beside the working checkout, so that ``lock`` was
judged in every configuration. It started at 14:03:19 and ended at
16:41:03 (9,464 s, 2 h 38 min). It was left untouched while it ran, but a CI
rehearsal and bench simulations ran on the same machine beside it, so its
times are longer than those of an idle machine. Layout ran with eight
threads. An earlier start of the same command, on the machine before this
one, was cut off by a shutdown after three verdicts, and nothing of it is
used here.

The target is the one that signed off release 1.0 (``vlsq_release_1``):
it rebuilt both levels of the base from the RTL to GDS, the L1 ECO stages
of both levels on them, ran the four whole sign-off runs of release 1.0,
each held to the release bars (``--release``: nothing may be open), and
the own checks of both revisions. With ``vlsq_release_2`` (``make
signoff-1.1`` at the same commit), every configuration of both releases
has now signed off from a clean checkout of ``250996b``.

Verdict lines, in the order of the run::

   signoff: signoff-slice
   SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-top
   SIGNOFF PASS vlsq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own-checks
   own-checks: PASS
   signoff: signoff-slice-eco
   SIGNOFF PASS vlsq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff-eco
   SIGNOFF PASS vlsq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: own-checks-eco
   own-checks: PASS
   signoff: PASS

Every ``report.json`` says ``"release": true`` and lists nothing as not
run. ``lock`` passed in all four configurations (it was not applicable in
``vlsq_release_1``, whose clone had no locked limits beside it).
``record`` passed in all four: every main figure lies within 2% of
``runs/signoff.csv`` as committed at ``250996b``, which was not renewed.
The whole runs took 15 minutes (``vlsq_slice``, 14:04 to 14:19), 66
(``vlsq``, 14:23 to 15:29), 8 (``vlsq_slice_eco``, 15:31 to 15:39) and 57
(``vlsq_eco``, 15:41 to 16:38); the builds, the ECO stages and the own
checks took the rest.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlsq_slice``
     - ``vlsq``
     - ``vlsq_slice_eco``
     - ``vlsq_eco``
   * - Setup, SS
     - +62.3 ps
     - +74.6 ps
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
     - 49,522
     - 14,403
     - 50,777

Every figure above equals that of the same configuration in
``vlsq_release_1`` (commit ``444aa8c``) and, for the slices and
``vlsq_eco``, in ``vlsq_release_2`` (commit ``250996b``), to the digits
shown. The builds of those runs are not on this machine. After the run,
release 1.0 (``444aa8c``) was built again in another fresh clone with an
empty ``HOME`` (``make gds-top gds-eco eco-slice-gds``, 16:47 to 16:54,
no sign-off), and its final DEF, final netlist, netlist of record and
chain record of all four configurations have the same SHA-256 as this
run's. The GDS files differ only in their time stamps: KLayout's
``strmcmp`` finds the layouts of all four identical. The SHA-256 of the
files that sign-off judged in this run, as its ``report.json`` lists
them, are given here so that a later build can be compared:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``vlsq_slice/final.def``           ``6f8142370005345ec6c648fe9b23ac4baa81d6385ea7b961cecf47283d33219c``
``vlsq_slice/final.gds``           ``2b5969458f209e98d94b4135a3542cd3b5168a1805d00fc13c33d75fb1d32307``
``vlsq_slice/synth.v``             ``192c1facc83a923c2d07b654ccc800b37070c4fde8734d55deb5610ac0704633``
``vlsq/final.def``                 ``2e40f694a052ca7369d51f00a70f2eb6dd47760c5d45ce1c8dee3d24bcfa61e6``
``vlsq/final.gds``                 ``b044cf82f5a0f31d464f0eb7f3b8e4c3c83f84d30652290d8819c3ae8be8224a``
``vlsq/synth.v``                   ``693ed5b816ff3860abf89016530884aabe606bab6044f453258306637f4eca41``
``vlsq_slice_eco/final.def``       ``cfade83c78c9627fe2c71b10e35dbf409e2c01930ccc00595a6b01e95c0ed662``
``vlsq_slice_eco/final.gds``       ``11c4b482d18a8645108d177ee922c17e208a688d118a043e2cbb23ea85e837fc``
``vlsq_eco/final.def``             ``ff165798fc49144d35d170ae5f00480b864071699b51804990e8d458a90fded8``
``vlsq_eco/final.gds``             ``659a76aee78a4e90cfbdbd88ef63a9868f235f042df3044dfd35d3d9afa83deb``
=================================  ================================================================

The own checks of the base revision (``make own-checks``): four-state
reset of every control output (PASS), scan flush of the slice's 4 chains
(983 and 984 flops) and the top's 9 (4,976 or 4,977 flops, and 49), clock
insertion across both levels at SS, TT and FF (every ``clk`` flop within
58.8 ps of the mean), and flat timing of both netlists with every slice's
parasitics: setup +50.6 ps at SS and hold +4.2 ps at FF in the functional
mode, shift +476.7 ps and +4.2 ps, as in ``vlsq_release_1``.

The own checks of the ECO revision (``make own-checks-eco``) passed as in
``vlsq_release_1``: scan flush of the top's 9 chains, clock insertion
within 58.8 ps of the mean at SS, TT and FF, flat timing setup +50.6 ps at
SS and hold +4.7 ps at FF in both modes, the clock wiring of the slice ECO
(346 nets, 30,967 shapes) and of the ECO top (400 nets, 73,219 shapes)
equal to the base's, and every slice pin's clock arrival the base's
(worst difference 0.000 ps).

What this run does not cover
----------------------------

The run signs off release 1.0's four configurations at ``250996b`` with
the bench of that commit. The bench was extended after it (groups 8 to 11
of the freeze run, ``vlsq_train_bench_2``); the freeze run belongs to
release 1.1 only, and the 1.0 configurations' bench does not run it. The
fault that its group 11 found in the register port, a write lost to a core
reset that comes after the write is performed and before ``reg_ack``
rises, lies in logic that release 1.0 shares, and no run of release 1.0
exercises it. No hand-off views were built in this clone.
