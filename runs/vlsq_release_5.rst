The register port's read data across a core reset: the mend, the new layout and its sign-off
=============================================================================================

The RTL mend
------------

Commit ``e6b96cd`` changes ``rtl/vlsq_regs.sv`` (and ``eco/train.patch``
for release 1.1): the acknowledge seen on the register side is echoed back
into the core domain (``u_ack_echo_sync``), and the core performs a request
only out of reset, while it holds no acknowledge and while no acknowledge
is echoed (``perform = rst_n & request_seen & ~core_ack & ~ack_echo``).
The core therefore loads no ``read_data`` while it is in reset, and after a
reset it performs a request again only once the register side has seen the
acknowledge drop. The RTL assertion ``a_read_data_stable`` fails when
``read_data`` changes while the register side can still load ``reg_rdata``
from an acknowledge that it sees.

The bench's ``reg_core`` run has a new case, ``read_window_sweep``: 33
reads of ``CTRL``, each cut by a 6-cycle core reset whose ``rst_n`` falls
14 to 30 ns after ``reg_req``. On the RTL before the mend the assertion
fired 25 times in the older sweep of that run and 17 times in the new one;
after the mend the run passes, and 18 of its steps fall in the last three
``reg_clk`` cycles before ``reg_ack`` and read the value from before the
reset, whole. All 12 bench runs pass in the simulator on the mended RTL,
and sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks
passed on ``vlsq``.

Constraints and crossings (``04327a8``): the echo synchronizer is bounded
in both modes like the others, and the qualified crossing's reason in the
four top configurations states that the read data is held stable while the
register side can load it.

Flow changes (``840664e``): the top's hold margin is 15 ps (was 10 ps; the
first build of the new layout ended at -1.7 ps of hold on ``idx_data[8]``),
and the 1.1 functional ECO takes a reused net only when it matches over
all its leaves.

The layout
----------

Both levels of the base were laid out again from the mended RTL with
``make gds-top gds-eco eco-slice-gds train`` (about 8 minutes), which is
deterministic: two builds from the same inputs gave the same final DEFs
(SHA-256 of the slice's begins ``6f8142``, the base top's ``94298a``, the
ECO top's ``f967c5``). The slice's layout is unchanged. The flow's final
report of the base: setup +66.5 ps at SS, hold +9.8 ps at FF; of the ECO
revision: +44.7 ps, +9.8 ps. The ECO changes 1,331 of the top's 51,054
cells (1,250 added, 81 resized) and 116 of the slice's 14,405.

The clean-checkout sign-off of release 1.0
------------------------------------------

A fresh clone of commit ``1b658e4``, with ``build/`` linked to an empty
folder, an empty HOME and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` from 14:14 to 15:45 (1 h 31 min),
which built every stage and made the whole runs one at a time::

   SIGNOFF PASS vlsq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vlsq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: PASS
   SIGNOFF PASS vlsq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vlsq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-clock-frozen: PASS
   own-checks: PASS
   signoff: PASS

Every ``report.json`` says ``"release": true`` and lists nothing as not
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vlsq_slice``
     - ``vlsq``
     - ``vlsq_slice_eco``
     - ``vlsq_eco``
   * - Setup, worst
     - +62.3 ps
     - +77.8 ps
     - +62.3 ps
     - +37.0 ps
   * - Hold, worst
     - +8.2 ps
     - +8.4 ps
     - +7.6 ps
     - +8.4 ps
   * - Static IR drop, worst rail
     - 0.640%
     - 1.610%
     - 0.640%
     - 1.611%
   * - Power, sign-off workload
     - 13.63 mW
     - 120.91 mW
     - 13.65 mW
     - 122.39 mW
   * - Placed cells
     - 14,403
     - 51,046
     - 14,403
     - 52,296

The own checks' flat timing with every slice's parasitics: base setup
+50.6 ps at SS (inside slice 6's tracker), hold +8.3 ps at FF; ECO
+37.3 ps and +7.7 ps. Clock insertion at SS: 39,815 ``clk`` flops within
38.5 ps (window 58.8 ps).

Release 1.1
-----------

``make signoff-1.1`` was not run on this layout, and no whole run of
``vlsq_train`` or ``vlsq_eco_train`` was made on it. In the working build
of the previous session, ``make check-clock-frozen-train`` failed on both
1.1 tops: the ``reg_clk`` leaf net that gains the freeze command flop
(``clknet_leaf_0_reg_clk``) keeps 61 of its 92 base shapes on the base
revision and 72 of 92 on the ECO revision; the ``clk`` leaf passes and
slice clock arrivals move by 0.001 ps. A trial that joined the new flop to
the existing wiring by vias found no site for the command flop near the
net and shorted the scan-enable net, and was reverted. The miss stands in
``signoff/pending`` as ``release-1.1:clock-wiring``. Both 1.1 functional
ECOs built with 12 cells each and no route violation.

Crosstalk
---------

``make coupling-bounds`` on the working build of this layout: setup
-158.5 ps at SS on every top (188, 214, 188 and 227 endpoints;
``u_agu.lane_line[285]`` to slice 6's ``in_line[33]``), hold -0.4 ps at FF
(one endpoint, ``u_agu.lane_seq[7]`` to an op-queue scan input). The shift
mode's setup meets. Crosstalk stays a listed miss.

Notes
-----

On this machine (47 GB, no swap) more than two top-level sign-off runs at
once were killed for memory in the previous session; whole runs were made
one at a time.
