========================
vlsq integration guide
========================

vlsq is the memory disambiguation unit of the vector coprocessor, built in
ASAP7 for 850 MHz. It is one L-shaped top level, ``vlsq``, which holds eight
copies of a hardened bank slice, ``vlsq_slice``, each slice with two SRAMs
(``fakeregfile_64x64`` and ``fakeregfile_32x46``). The long leg runs along
the south and carries the slices in one row, slice 0 at the west. The short
leg rises at the west and holds the shared logic, and the notch at the
northeast is left for the vector register-file partition. This guide gives
what you need to place vlsq in the core and to integrate its views. The
function, the ports and the registers are given in the vlsq interface, and
the way the unit is built in the vlsq specification.

Every measured figure below names the run that measured it. The base
revision's figures are renewed with each build of the base. Look up the
run before you rely on a figure.

The figures below are those of the current layout. Release 1.0's four
configurations of it (both revisions, both levels) signed off at the
release bars from a clean checkout of commit ``5857864`` (run
``vlsq_release_6``, which rebuilt the layout of run ``vlsq_release_5``
with the same figures). The two 1.1 tops of this layout have not had a
sign-off run; the 1.1 figures below are those of the previous layout (run
``vlsq_release_4``). Release 1.0 (commit ``444aa8c``, run
``vlsq_release_1``) and release 1.1 (see `Release 1.1`_, commit
``250996b``, run ``vlsq_release_2``) were signed off from clean checkouts
and carry register-port defects that the current RTL mends, so build the
hand-off views from the current commit.


Revisions
=========

vlsq is handed over in two revisions. The base revision (``vlsq``,
``vlsq_slice``) is built from the RTL. The ECO revision (``vlsq_eco``,
``vlsq_slice_eco``) is made by a script on the base's routed databases and
differs from the base in two points only:

* Every L1 group moves from the south edge under its slice to the east end
  of the long leg. Group *i* is ``l1_req<i>_valid``,
  ``l1_req<i>_data[56:0]``, ``l1_req<i>_id[14:0]`` and ``l1_credit<i>``,
  74 pins each and 592 in all.
* The input delay of the scalar writeback ports (``wb0_*``, ``wb1_*``) and
  the output delay of the L1 request ports (``l1_req*``) rise from 40% to
  50% of the period, in both modes.

Every other pin and budget, the clock trees of both levels, the SRAMs and
the placement of the slices stay as in the base. The function does not
change, and both revisions are equivalent to the same frozen RTL. To carry
the L1 wires east, the ECO opens the M6 that the base keeps free over the
south strip and the south half of the slices, routes the wires at minimum
width on M4 to M7, adds ``BUFx12f_ASAP7_75t_L`` repeaters in the channels
between the slices (three in each wire of slices 0 and 1, two for slices 2
and 3, one for slices 4 and 5, and one in every channel east of its slice
for the credit wires of slices 0 and 1), and sizes or buffers the request
drivers of slices 0 to 3, 6 and 7. Inside each slice it swaps the cells
of the request path to their SLVT twins in place. It changes 1,331 of the
top's 51,054 cells and 116 of the slice's 14,405, within the 3% that each
level may change (``vlsq_release_5``).
The slice keeps its pins and its budgets in the ECO revision, because they
were set for the ECO from the start (the vlsq specification, section Slice
partition budgets).

.. list-table:: State of each revision
   :header-rows: 1
   :widths: 12 14 46 28

   * - Revision
     - Level
     - State
     - Run
   * - Base
     - ``vlsq_slice``
     - SIGNOFF PASS at the release bars, 29 checks. Setup +62.3 ps at SS,
       hold +8.2 ps at FF.
     - ``vlsq_release_5``
   * - Base
     - ``vlsq``
     - SIGNOFF PASS at the release bars, 30 checks. Setup +77.8 ps at SS,
       hold +8.4 ps at FF, static drop 1.610%.
     - ``vlsq_release_5``
   * - Base
     - Both, flat
     - Setup +50.6 ps at SS, hold +8.3 ps at FF, with both levels' SPEF.
     - ``vlsq_release_5``
   * - ECO
     - ``vlsq_slice_eco``
     - SIGNOFF PASS at the release bars, 30 checks. Setup +62.3 ps at SS,
       hold +7.6 ps at FF, 116 cells swapped in place (0.8%).
     - ``vlsq_release_5``
   * - ECO
     - ``vlsq_eco``
     - SIGNOFF PASS at the release bars, 31 checks. Setup +37.0 ps at SS
       (requests at 50%, ``l1_req0_data[33]``), hold +8.4 ps at FF, static
       drop 1.611%.
     - ``vlsq_release_5``
   * - ECO
     - Both, flat
     - Setup +37.3 ps at SS, hold +7.7 ps at FF, with both levels' SPEF.
     - ``vlsq_release_5``

Release 1.1
-----------

Release 1.1 adds ``CTRL.freeze`` (bit 1, reset 0), which stops the
training of the load-wait table while prediction goes on from the counters
as they stand. A host written for release 1.0 writes bit 1 at 0 and sees
no change. Both revisions are carried to 1.1 by a functional ECO on their
released tops, so a 1.1 top is its 1.0 top with two scan flops and ten
gates added in the short leg and nothing else moved:

* ``vlsq_train`` is the base revision's 1.1 top and ``vlsq_eco_train`` the
  ECO revision's. Each sits over the unchanged slice of its revision
  (``vlsq_slice`` or ``vlsq_slice_eco``), whose 1.0 views serve.
* The outline, every pin, the power grid, the slices' places and the
  clock trees are those of the 1.0 top. Two leaf clock nets of the top each
  gain a branch to one new flop. The router routes the ``reg_clk`` leaf
  net again as a whole, and it keeps 61 of its 92 base shapes on the base
  revision and 72 of 92 on the ECO revision; the ``clk`` leaf keeps every
  base shape, and no clock arrival at a slice pin moves (0.001 ps).
* ``reg_wdata[1]`` is now read: it has a setup and hold check against
  ``reg_clk`` in the top's Liberty model, with the other
  ``reg_wdata`` bits' budget.
* Chain 4 is one flop longer (4,978) and chain 8 one flop longer (53). Take
  the chain order from the 1.1 top's chain record, not from 1.0's.
* The hand-off views of the 1.1 tops are in ``build/handoff/train/vlsq``
  and ``build/handoff/eco_train/vlsq``; take the slice's views from
  ``base`` or ``eco`` of the same build.

.. list-table:: State of each 1.1 top
   :header-rows: 1
   :widths: 12 14 46 28

   * - Revision
     - Level
     - State
     - Run
   * - Base, 1.1
     - ``vlsq_train``
     - Not signed off on the current layout (no whole run made). On the
       previous layout: SIGNOFF PASS at the release bars, 32 checks, setup
       +81.6 ps at SS, hold +7.4 ps at FF, static drop 1.610%.
     - ``vlsq_release_4``
   * - ECO, 1.1
     - ``vlsq_eco_train``
     - Not signed off on the current layout (no whole run made). On the
       previous layout: SIGNOFF PASS at the release bars, 32 checks, setup
       +70.3 ps at SS (slice 0's credit), requests +14.4 ps at 50%, hold
       +7.4 ps at FF, static drop 1.611%.
     - ``vlsq_release_4``
   * - Both, 1.1
     - Both, flat
     - Previous layout: base revision setup +50.6 ps at SS, hold +6.2 ps
       at FF; ECO revision +38.1 ps, +5.8 ps; with both levels' SPEF. Not
       measured on the current layout.
     - ``vlsq_release_4``


Outline
=======

The sizes are those of run ``vlsq_route_2``. Coordinates are in um from the
southwest corner of the outline, with vlsq in R0. The unit was built and
checked in R0 only.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Size or place (um)
   * - Bounding box
     - 793.584 x 190.08 (150,844 um²)
   * - Notch
     - From (200.016, 105.84) to the northeast corner
   * - Area of the L
     - 100,842 um²
   * - Long leg
     - 793.584 x 105.84, of which the south strip is 15.12, the slice row
       77.76 and the north strip 12.96
   * - Short leg
     - x 0 to 200.016, the full height
   * - Core margin
     - 1.08 on every side
   * - Slice die
     - 76.896 x 77.76
   * - Slice *i*
     - Origin at (90.72 + *i* x 88.56, 15.12), R0, with channels of 11.664
       between the slices

The layout is the full bounding box. The notch has no rows, a placement
blockage, and a routing obstruction on every routing layer from 0.2 um
inside its edges. It holds no cell and no signal wire of vlsq. Because an
abstract is a rectangle, vlsq's abstract covers the notch. Check how your
tools treat the notch before you place the register-file partition in it.

The top's signals use M2 to M7, with M1 for pin access only, and the
slices' signals M2 to M5. M8 and M9 carry the power mesh, with the supply
pins on M9 (see `Power`_). M4 and M6 are horizontal, M5 and M7 vertical.


Pins
====

In the base revision the pins stand on the west edge, on the notch's west
edge and on the south edge. The ECO revision moves the south edge's pins to
the east edge. The exact places of every pin are in each revision's
abstract, and the tables give the rule that places them.

Base revision
-------------

.. list-table:: West edge (x = 0)
   :header-rows: 1
   :widths: 46 10 12 32

   * - Group
     - Pins
     - Layer
     - Place
   * - ``clk``, ``rst_n``
     - 2
     - M4, M6
     - y 105.84 to 190.08, the short leg's west edge, placed by the pin
       placer at least two tracks apart and 2 um clear of the corners
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 77
     - M4, M6
     - As above
   * - ``disp_valid``, ``disp_op[63:0]``, ``disp_ready``
     - 66
     - M4, M6
     - As above
   * - ``wb0_valid``, ``wb0_tag[7:0]``, ``wb0_data[63:0]``, and the same
       for ``wb1``
     - 146
     - M4, M6
     - As above
   * - ``commit_valid``, ``commit_id[7:0]``, ``commit_flush``,
       ``commit_flush_id[7:0]``
     - 18
     - M4, M6
     - As above
   * - ``squash_valid``, ``squash_id[7:0]``, ``squash_safe_valid``,
       ``squash_safe_id[7:0]``
     - 18
     - M4, M6
     - As above
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 19
     - M4, M6
     - As above

.. list-table:: West edge of the notch (x = 200.016)
   :header-rows: 1
   :widths: 46 10 12 32

   * - Group
     - Pins
     - Layer
     - Place
   * - ``idx_valid``, ``idx_ready``, ``idx_data[511:0]``
     - 514
     - M4 and M6, alternating
     - y 106.86 to 156.11, from the notch's corner up, every 0.192 um on
       each layer (every fourth M4 track and every third M6 track). Each
       pin is 0.5 um long and reaches west from the notch's edge into the
       short leg.

.. list-table:: South edge (y = 0)
   :header-rows: 1
   :widths: 46 10 12 32

   * - Group
     - Pins
     - Layer
     - Place
   * - L1 group 0
     - 74
     - M5
     - x 90.720 to 167.616, under slice 0
   * - L1 group 1
     - 74
     - M5
     - x 179.280 to 256.176
   * - L1 group 2
     - 74
     - M5
     - x 267.840 to 344.736
   * - L1 group 3
     - 74
     - M5
     - x 356.400 to 433.296
   * - L1 group 4
     - 74
     - M5
     - x 444.960 to 521.856
   * - L1 group 5
     - 74
     - M5
     - x 533.520 to 610.416
   * - L1 group 6
     - 74
     - M5
     - x 622.080 to 698.976
   * - L1 group 7
     - 74
     - M5
     - x 710.640 to 787.536, under slice 7

The L1 pins are on M5 and never on M7, because a via down from an M7 pin
would cross the M6 that the base keeps free for the ECO. The north edge
and the east edge carry no pins in the base revision.

ECO revision
------------

The west edge and the notch's west edge are as in the base. The south edge
carries no pins, and the 592 L1 pins stand on the east edge instead. They
follow this rule:

* Group 0 is lowest and group 7 highest. Within a group the order is
  ``l1_req<i>_valid``, ``l1_req<i>_data[0]`` to ``[56]``,
  ``l1_req<i>_id[0]`` to ``[14]`` and ``l1_credit<i>``.
* The first pin is on an M6 track at about y 2.0 um. The pins then
  alternate between M6, on every second M6 track (0.128 um), and M4, on an
  M4 track between that M6 pin and the next.
* M6 tracks under the M8 straps, and within a minimum spacing of them, are
  skipped.
* Each pin is 0.5 um long and ends at the east edge.

.. list-table:: East edge (x = 793.584), ECO revision
   :header-rows: 1
   :widths: 46 10 12 32

   * - Group
     - Pins
     - Layer
     - Place
   * - L1 group 0
     - 74
     - M6 and M4, alternating
     - y 2.000 to 7.308 (pin centres)
   * - L1 group 1
     - 74
     - M6 and M4
     - y 7.376 to 12.684 (pin centres)
   * - L1 group 2
     - 74
     - M6 and M4
     - y 12.752 to 18.108 (pin centres)
   * - L1 group 3
     - 74
     - M6 and M4
     - y 18.192 to 23.484 (pin centres)
   * - L1 group 4
     - 74
     - M6 and M4
     - y 23.568 to 28.860 (pin centres)
   * - L1 group 5
     - 74
     - M6 and M4
     - y 28.944 to 34.284 (pin centres)
   * - L1 group 6
     - 74
     - M6 and M4
     - y 34.384 to 39.660 (pin centres)
   * - L1 group 7
     - 74
     - M6 and M4
     - y 39.760 to 45.036 (pin centres)

The ranges are those of the ECO revision's layout (``vlsq_eco_1``). They
follow from the rule above and the base's M8 straps, which lie every 5.4
um, alternating VDD and VSS, and the ECO revision's abstract gives every
pin's place. Your L1 banks connect from the south under each slice in
the base revision, and at the southeast end of the long leg in the ECO
revision.

The slice's own pins are on M5 at its north and south edges and on M4 at
its west edge, and they are the same in both revisions. The vlsq
specification, section Floorplan, gives which pins stand on each edge.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional mode (``func``)
     - Shift mode (``shift``)
     - Registers
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
     - Every register of the slices and all top registers outside the
       register port
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns (100 MHz)
     - The register port's registers, in the short leg

The two clocks are asynchronous. Both have 35 ps of setup and 8 ps of hold
uncertainty in both modes, and every cell and net is derated by 5% each
way for on-chip variation. The SRAMs are derated by 10% each way (see
`Estimates`_). Signals cross between the clocks only in the register port.
Its request and acknowledge levels pass two-flop synchronizers, and a
third returns the register side's view of the acknowledge to the core
domain. The command and read data are held stable while the other side
reads them, across a core reset too: the core performs no access in
reset, and after it performs one again only once that returned
acknowledge is low.
vlsq's constraints bound each crossing to 1,176 ps and check no hold
on it.

Insertion delay
---------------

The top's tree balances the slices' registers, not their clock pins,
against the top's own registers, and all ``clk`` registers see one mean
arrival. The port budgets count from the mean arrival at the top's
registers, and that mean is the insertion delay that vlsq presents at
``clk``.
Balance the chip's tree so that this mean arrival, not the ``clk`` pin,
meets the registers that talk to vlsq. The top does the same for each
slice at the slice's clock pin.

The figures were measured flat over both levels of the base revision
(``make clock-check`` on the build of ``vlsq_route_3``). Times are in ps
from the clock port.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, top registers, mean (the insertion delay)
     - 542.4
     - 425.0
     - 357.8
   * - ``clk``, top registers, earliest to latest
     - 533.5 to 562.0
     - 417.6 to 439.7
     - 350.6 to 370.2
   * - ``clk``, mean of each slice's registers
     - 538.7 to 543.5
     - 418.0 to 421.7
     - 348.5 to 351.5
   * - ``clk``, every register of both levels, earliest to latest
     - 529.4 to 562.0
     - 411.6 to 439.7
     - 343.6 to 370.2
   * - ``clk`` skew over both levels (39,812 registers)
     - 32.6
     - 28.2
     - 26.7
   * - ``reg_clk`` registers (49), mean
     - 69.8
     - 51.8
     - 42.0
   * - ``reg_clk`` skew
     - 1.4
     - 1.4
     - 1.6

The ECO revision keeps both trees and their wiring, so it presents the
same insertion delay (see `Revisions`_).

``reg_clk`` has its own small tree in the short leg, and its budgets
count from the mean arrival at the ``reg_clk`` registers. Clock gates hold
the registers that change only on a write, and ``scan_en`` opens every
clock gate.


Port budgets
============

A budget is the external delay of a port, in percent of the period of its
clock, counted from the mean clock arrival at vlsq's registers of that
clock (see `Insertion delay`_). An input budget of 40% means that the input
may arrive up to 40% of the period after that mean arrival. Every minimum
delay is 0. Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 10 fF. An output that drives a longer wire
needs a buffer near its pin. The percentages are the same in both modes.
The times in the table are in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 9 13 12 12 12 12

   * - Ports
     - Clock
     - Direction
     - Base, ``func``
     - Base, ``shift``
     - ECO, ``func``
     - ECO, ``shift``
   * - ``disp_valid``, ``disp_op``
     - ``clk``
     - in
     - 45%, 529.2
     - 45%, 4,500
     - 45%, 529.2
     - 45%, 4,500
   * - ``disp_ready``
     - ``clk``
     - out
     - 45%, 529.2
     - 45%, 4,500
     - 45%, 529.2
     - 45%, 4,500
   * - ``commit_*``
     - ``clk``
     - in
     - 45%, 529.2
     - 45%, 4,500
     - 45%, 529.2
     - 45%, 4,500
   * - ``squash_*``
     - ``clk``
     - out
     - 45%, 529.2
     - 45%, 4,500
     - 45%, 529.2
     - 45%, 4,500
   * - ``wb0_*``, ``wb1_*``
     - ``clk``
     - in
     - 40%, 470.4
     - 40%, 4,000
     - **50%, 588.0**
     - **50%, 5,000**
   * - ``idx_valid``, ``idx_data``
     - ``clk``
     - in
     - 40%, 470.4
     - 40%, 4,000
     - 40%, 470.4
     - 40%, 4,000
   * - ``idx_ready``
     - ``clk``
     - out
     - 40%, 470.4
     - 40%, 4,000
     - 40%, 470.4
     - 40%, 4,000
   * - ``l1_credit<i>``
     - ``clk``
     - in
     - 40%, 470.4
     - 40%, 4,000
     - 40%, 470.4
     - 40%, 4,000
   * - ``l1_req<i>_valid``, ``l1_req<i>_data``, ``l1_req<i>_id``
     - ``clk``
     - out
     - 40%, 470.4
     - 40%, 4,000
     - **50%, 588.0**
     - **50%, 5,000**
   * - ``scan_en``
     - ``clk``
     - in
     - Held at 0
     - 40%, 4,000
     - Held at 0
     - 40%, 4,000
   * - ``scan_in[7:0]``
     - ``clk``
     - in
     - 40%, 470.4
     - 40%, 4,000
     - 40%, 470.4
     - 40%, 4,000
   * - ``scan_out[7:0]``
     - ``clk``
     - out
     - 40%, 470.4
     - 40%, 4,000
     - 40%, 470.4
     - 40%, 4,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - in
     - 50%, 2,500
     - 50%, 5,000
     - 50%, 2,500
     - 50%, 5,000
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - out
     - 50%, 2,500
     - 50%, 5,000
     - 50%, 2,500
     - 50%, 5,000
   * - ``scan_in[8]``
     - ``reg_clk``
     - in
     - 40%, 2,000
     - 40%, 4,000
     - 40%, 2,000
     - 40%, 4,000
   * - ``scan_out[8]``
     - ``reg_clk``
     - out
     - 40%, 2,000
     - 40%, 4,000
     - 40%, 2,000
     - 40%, 4,000
   * - ``rst_n``, ``reg_rst_n``
     - none
     - in
     - 1,176 max
     - 1,176 max
     - 1,176 max
     - 1,176 max

The resets have no budget against a clock. Each is bounded to 1,176 ps
from its port to the first stage of its synchronizer, without clock
latency and without a hold check (see `Resets`_).

The L1 credits keep their 40% in the ECO revision, although their wires
then run from the east end. The slice registers ``l1_credit`` at its south
edge, and its ``l1_credit`` pin has a budget of 70% of the period in both
revisions, which leaves room for the longer wire.


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register port. Both
are active low and may be asserted and released at any time, because each
is synchronized by two flops in its own clock domain and then used
synchronously. No flop in vlsq has an asynchronous reset, and the clock
of a domain must run for its reset to take effect. Hold each reset asserted
for at least 4 cycles of its clock. The slices register the top's
synchronized reset once more and follow the top by one ``clk`` cycle.

Reset the sequencer, the core's op count and the L1 banks together with
``rst_n``. A reset of the register domain alone leaves the registers and
all core traffic as they are. The cycle counts, the outputs during reset
and the effect of each reset alone are in the vlsq interface, section
Clocks and resets.


Register port
=============

The register port is a four-phase handshake on ``reg_clk`` with an 8-bit
index and 32-bit data (``reg_req``, ``reg_write``, ``reg_addr``,
``reg_wdata``, ``reg_ack``, ``reg_rdata``). The registers live in the core
domain, and the request and acknowledge cross through the synchronizers
described in `Clocks`_. With both domains out of reset, ``reg_ack`` follows
each edge of ``reg_req`` within 8 ``reg_clk`` cycles. An access that meets
a core reset before ``reg_ack`` rises is performed after the reset and gets
one acknowledge, so the host needs no retry; a core reset still returns
``CTRL`` to 0x1, so write it again after a core reset if you want another
value. A read whose handshake meets a core reset returns one whole value:
one counted from the reset on when the reset enters three or more
``reg_clk`` cycles before ``reg_ack`` rises, the value read before the
reset when it enters after ``reg_ack`` rises, and either of the two in
between. The handshake,
the registers and how the port meets the resets are in the vlsq interface,
section Register port.


Scan
====

Every flop is a scan flop, and vlsq has nine chains, each in one clock
domain. Each slice has four chains, and the top links them in series
inside chain *i*.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - Chain
     - Clock
     - Path
     - Length
   * - 0 to 7
     - ``clk``
     - ``scan_in[i]``, a share of the top's ``clk`` flops, the four chains
       of slice *i* in order, another share of top flops, ``scan_out[i]``
     - 4,976 or 4,977 flops: 1,041 or 1,042 top flops and the slice's
       3,935 (983 or 984 in each of its chains)
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, the register port's flops, ``scan_out[8]``
     - 52 flops

The lengths are those of the build of ``vlsq_release_5``: chain 0 has
4,976 flops and the others 4,977. The ECO revision keeps every
chain. Release 1.1 adds ``freeze`` to chain 4, which then has 4,978 flops,
and the freeze command bit to chain 8, which then has 53, in both
revisions. The stitch cuts the top's ``clk`` flops into
eight bands of equal count, so chains 0 to 7 differ by one flop at most,
and a load takes about 50 us at 100 MHz. The stitch writes every chain's
order with each build (``scan_chains.txt`` in the level's build folder).

The scan flops have no Q output. Each link runs from one flop's ``QN`` to
the next flop's ``SI``, and the shifted bit is inverted at each stage.
Your pattern tool must take this inversion from the netlist. Each
``scan_out`` is driven by a buffer after the chain's last flop, and no
chain ends on the first stage of a synchronizer.

To shift, hold ``scan_en`` at 1 and run both clocks at 10 ns. ``scan_en``
also opens every clock gate. The shift mode's constraints time
``scan_en`` as an input with its 40% budget, and time both the scan paths
and the functional paths at 10 ns. This lets stuck-at patterns shift and
capture at 100 MHz. In the functional mode ``scan_en`` is held at 0, and
no mode times a change of ``scan_en`` at 850 MHz. The enable reaches the
farthest scan flop, in slice 7, 2.05 ns after the port at the slow corner
(``runs/vlsq_route_3.rst``), through a buffer tree that spans the long
leg. Change it only while the clocks run at the shift period. After a shift, reset both
domains before functional use.


Power
=====

vlsq has one supply domain with the nets ``VDD`` and ``VSS``, at 0.7 V.
Connect the chip's grid to the top's M9 straps, which are its supply pins.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 10 14 14 20 42

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Rails of the top's cells
   * - M5
     - vertical
     - 0.12
     - 10.8
     - Thin straps for the top's cells
   * - M8
     - horizontal
     - 0.6
     - 10.8
     - Mesh, with a via stack down to every slice strap that it crosses
   * - M9
     - vertical
     - 1.6
     - 21.6
     - Mesh and supply pins

On M8 and M9 the VDD and VSS straps alternate at half the pitch, and on
M5 they stand side by side, 0.072 um apart. M6 and M7 carry no power,
because their tracks carry the long-leg buses. Each slice
has M1 and M2 rails and M5 straps of 0.12 um in a pair every 2.88 um,
which are its supply pins and which the top reaches from M8.

The static drop is shared between the levels, and the two shares add,
because a slice's current flows through both grids in series. The
analysis takes the M9 pins as ideal sources. The drop of the chip's grid
up to those pins comes on top of the figures below.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - Static drop at the top, VDD, base
     - 0.80% (limit 1.7%)
     - ``vlsq_release_1``
   * - Static drop at the top, VSS, base
     - 1.614% at ``u_slice5`` (limit 1.7%)
     - ``vlsq_release_1``
   * - Static drop at the top, VDD, ECO
     - 0.948% at a repeater near slice 5 (limit 1.7%)
     - ``vlsq_release_1``
   * - Static drop at the top, VSS, ECO
     - 1.616% at ``u_slice5`` (limit 1.7%)
     - ``vlsq_release_1``
   * - Static drop inside a slice, VDD and VSS
     - 0.62% and 0.64% (limit 0.8%)
     - ``vlsq_release_1``
   * - Power in the workload, at TT
     - base 121.1 mW, ECO 122.7 mW, each slice at 13.67 mW
     - ``vlsq_release_1``

The worst drops of both levels, both on VSS, add up to 2.25% of 0.7 V
(15.8 mV), within the unit's limit of 2.5% (17.5 mV). The drop analysis
counts 1.0 mW for each ``fakeregfile_64x64`` and 0.6 mW for each
``fakeregfile_32x46``.


Views
=====

``make handoff`` builds the views of both revisions and both levels into
``build/handoff/<revision>/<level>/``, where the revision is ``base`` or
``eco`` and the level ``vlsq_slice`` or ``vlsq``, and the views of both
release 1.1 tops into ``build/handoff/train/vlsq`` and
``build/handoff/eco_train/vlsq``. Nothing of it is
committed. The make run also writes a manifest,
``build/handoff/MANIFEST.txt``, with one line for each file giving its
path, revision, level, corner, mode and the commit it was built from,
marked ``-dirty`` when the checkout had changes. Take the views of one
revision together, and check the revision and the commit in the manifest.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - View
     - Corner
     - Mode
     - Use
   * - GDS
     - any
     - any
     - The layout. The top's holds the eight slices. The SRAM cells are
       empty, because the kit's ``fakeregfile`` macros have no layout
       (``vlsq_route_1``).
   * - Netlist
     - any
     - any
     - The final netlist, with scan stitched. The top's instantiates
       ``vlsq_slice`` as ``u_slice0`` to ``u_slice7``.
   * - LEF abstract
     - any
     - any
     - Placement and routing at chip level
   * - Liberty
     - SS, TT, FF
     - ``func``
     - Timing at chip level. Each corner is written from that corner's
       cell libraries alone, and the top's from the slice's model of the
       same corner and revision. ``scan_en`` is left free in the model, so
       that it carries the enable's setup and hold.
   * - SPEF
     - every corner
     - any
     - Parasitics of the final layout, for timing the netlist. The kit has
       one set of extraction rules, and one SPEF serves all three corners.
   * - SDC
     - any
     - ``func``, ``shift``
     - The constraints of each mode as written at the end of the flow,
       with the clock trees propagated. Each file stands alone.

The sign-off figures in this guide are setup at SS and hold at FF, both in
the functional mode, and TT serves power. To time the top from its
netlist, read its SPEF and the slice's Liberty model of the same corner
and revision, or read the slice's netlist and SPEF under each
``u_slice<i>`` for a flat run. There is no
Liberty model of the shift mode. Time that mode from the netlists, the
SPEF and the shift mode's SDC.


Estimates
=========

The kit's SRAM models have a typical corner only, and the same typical view
serves every corner. The SRAM arcs are therefore derated by 10% each way
instead of 5%, and everything that rests on them is an estimate:

* every slack in this guide, because the SRAM read (218 ps typical) lies
  on the slices' paths,
* the Liberty models of every corner, whose SRAM arcs are the typical ones,
* the power at TT and the static drop, which count the SRAMs at the fixed
  power given in `Power`_.

The SRAM cells in the GDS are empty as well, so neither DRC nor LVS sees
inside them. The clock figures leave out the SRAMs' and the clock gates'
clock pins, as sign-off does.
