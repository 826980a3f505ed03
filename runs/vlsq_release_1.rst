Release run: make signoff from a clean checkout
===============================================

One ``make signoff SIGNOFF_FLAGS=--release`` at commit ``444aa8c``, in a
fresh clone whose ``build/`` was a link to a new, empty cache folder, with
an empty ``HOME``, started at 16:09 and left untouched until it ended. It
rebuilt both levels of the base from the RTL to GDS, the ECO stages of both
levels on them, ran the four whole sign-off runs in the order that the
levels need, each held to the release bars (``--release``: nothing may be
open), and the own checks of both revisions. Layout ran with eight threads.

Verdict lines, in the order of the run::

   signoff: signoff-slice
   SIGNOFF PASS vlsq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: signoff-top
   SIGNOFF PASS vlsq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: own-checks
   own-checks: PASS
   signoff: signoff-slice-eco
   SIGNOFF PASS vlsq_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: signoff-eco
   SIGNOFF PASS vlsq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff: own-checks-eco
   own-checks: PASS
   signoff: PASS

Every report.json says ``"release": true``, and ``record`` passed at each
level: every main figure lies within 2% of ``runs/signoff.csv``, so the
file was not renewed. Wall time: 12,356 s (3 h 26 min) in all; the
slice's whole run took 11 minutes, the top's 84, the slice ECO's 11 and
the ECO top's 84; the builds, ECO stages and own checks took the rest.

``lock`` was not applicable in the clone, since the locked limits live
outside the repository and the clone had none beside it. ``signoff lock``
and a ``--only lock`` run of each of the four configurations (a release
refuses ``--only``) in the working checkout at the same commit compared
them: LOCK PASS, and ``lock`` passed at all four.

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
   * - Static IR drop, VDD / VSS
     - 0.62% / 0.64%
     - 0.80% / 1.614%
     - 0.62% / 0.64%
     - 0.948% / 1.616%
   * - Power, sign-off workload
     - 13.67 mW
     - 121.1 mW
     - 13.68 mW
     - 122.7 mW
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
   * - Cells changed from the base
     - --
     - --
     - 116 resized (0.81%)
     - 1,255 added, 71 resized (2.68%)

The own checks of the base (``make own-checks``): four-state reset of
every output (PASS), scan flush of the slice's 4 chains and the top's 9
(PASS), clock insertion across levels at SS, TT and FF (every ``clk`` flop
within 58.8 ps of the mean), flat timing of both netlists with every
slice's parasitics: setup +50.6 ps at SS and hold +4.2 ps at FF in the
functional mode (``l1_credit1`` to slice 1's ``credit_back``), shift
setup +476.7 ps at SS and hold +4.2 ps at FF; 0 of 4 runs failed.
The own checks of the ECO revision (``make own-checks-eco``) pass the same
reset, flush and insertion checks; flat timing gives setup +50.6 ps at SS
and hold +4.7 ps at FF in both modes; the clock wiring of the slice ECO (346
nets, 30,967 shapes) and of the ECO top (400 nets, 73,219 shapes) equals
the base's, and every slice pin's clock arrival is the base's (worst
difference 0.000 ps).

Repeatability
-------------

The final DEF and netlist of all four levels (``vlsq_slice``, ``vlsq``,
``vlsq_slice_eco``, ``vlsq_eco``) are byte-equal to those of the working
build from which ``vlsq_route_3`` and ``vlsq_eco_1`` were recorded, made at
earlier commits with the same inputs and thread count. The GDS files differ
only in their time stamps: KLayout's layout comparison finds the two GDS
files of each of the four levels equal.

Hand-off views
--------------

``make handoff`` in the same clone after the run rebuilt nothing of the
layout and wrote all 36 views of both revisions and both levels with their
manifest in 203 s. The manifest named the commit
``444aa8cffa23092520a8e75f8ae208e01744e1f6-dirty``: the top's placement
stage had rewritten the committed picture ``doc/images/vlsq_placed.png``
with new time stamps (its pixels equal the committed ones). From the next
commit on, only ``make image-placed-top`` writes that picture, and every
picture is written without time stamps, so that a build leaves the
checkout clean.
