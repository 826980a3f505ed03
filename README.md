# vlsq

vlsq is the memory disambiguation unit of an out-of-order vector
coprocessor. It takes RVV loads and stores from the sequencer in program
order before their addresses are known, lets loads run ahead of older
stores where its load-wait table allows, squashes a load that a late store
turns out to overlap, and sends every element to its L1 bank only once no
older store element in that bank covers the same bytes. It is built in
ASAP7 at 850 MHz as one L-shaped top level (`vlsq`) and eight copies of a
hardened bank slice (`vlsq_slice`), each slice with a 64x64 and a 32x46
SRAM.

![The routed top level: the short leg at the west, the eight slices along the long leg, the notch blocked](doc/images/vlsq_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review's findings and what covers them are in
[doc/design_review.rst](doc/design_review.rst), and the guide for chip
integration is [doc/integration.rst](doc/integration.rst).

## Status

**The current layout was built and signed off from commit `5b92076`;** later commits change documents, run records and the patch of one planted fault only. The RTL was mended at
`9bea78f` for three defects, each shown by a bench run that fails on the RTL
before the mend and passes after it (`runs/vlsq_mend_1.rst`): the register
port could lose, repeat or misattribute an access that met a core reset
(`reg_core`), dispatch stalled for good after a flush of 128 uncommitted
ops (`flush_window`), and the top's verdict-order assertion overflowed
while a bank kept its credits under flushes (`bank_hold`). Both levels of
the base were laid out again from the mended RTL, the ECO revision was
made again on them by its script (now with more repeaters on the credit
wires of slices 0 and 1), and both 1.1 tops again by the functional ECO on
those. Each of the six configurations then passed a whole sign-off run at
the release bars (`--release`, nothing open) in the working build, one run
at a time, with the locked limits beside it and the own checks of every
revision run beside them (`runs/vlsq_release_4.rst`). The figures below
come from those runs. The pending list is empty.

Earlier releases, each signed off from a clean checkout: release 1.0 is
commit `444aa8c` (`runs/vlsq_release_1.rst`, again at `250996b` in
`runs/vlsq_release_3.rst`) and release 1.1 (`CTRL.freeze`) is commit
`250996b` (`runs/vlsq_release_2.rst`). Both carry the three defects above;
the current layout replaces them. No run of the current commit was made
from a clean checkout.

The ECO revision moves the 592 L1 pins to the east end of the long leg and
raises the writeback and L1 request budgets to 50%, by a script on the
base's routed databases. Release 1.1's RTL is release 1.0's with
`eco/train.patch` (bit 1 of `CTRL` stops the training of the load-wait
table), carried into the routed tops of both revisions by a functional ECO
(`vlsq_train`, `vlsq_eco_train`) that adds two scan flops and ten gates and
changes no other cell.

| Target (the requirements) | Measured | Run |
|---|---|---|
| `vlsq_slice` signed off | SIGNOFF PASS at the release bars, 29 checks, `lock` judged | `vlsq_release_4` |
| `vlsq` signed off | SIGNOFF PASS at the release bars, 30 checks | `vlsq_release_4` |
| `vlsq_slice_eco` signed off | SIGNOFF PASS at the release bars, 30 checks; 116 cells swapped to SLVT in place | `vlsq_release_4` |
| `vlsq_eco` signed off | SIGNOFF PASS at the release bars, 31 checks; setup +70.3 ps at SS (slice 0's credit), requests +14.4 ps at 50% (`l1_req0_data[32]`), hold +7.4 ps at FF; 122.0 mW | `vlsq_release_4` |
| 1.1: `vlsq_train` signed off | SIGNOFF PASS at the release bars, 32 checks, `lock` and `record` judged (its first whole run failed on `faults` alone, a planted fault's patch that no longer applied, mended in `be7e027`); setup +81.6 ps at SS, hold +7.4 ps at FF, static drop 1.610%, 120.5 mW; 12 cells added, none of the 1.0 top's changed | `vlsq_release_4` |
| 1.1: `vlsq_eco_train` signed off | SIGNOFF PASS at the release bars, 32 checks, `lock` and `record` judged; setup +70.3 ps at SS (slice 0's credit), requests +14.4 ps at 50% (`l1_req0_data[32]`), hold +7.4 ps at FF, static drop 1.611%, 122.0 mW; 12 cells added, none of the ECO top's changed | `vlsq_release_4` |
| 850 MHz at SS with 5% OCV, slice | setup +62.3 ps, hold at FF +8.2 ps (sign-off) | `vlsq_release_4` |
| 850 MHz at SS with 5% OCV, top | setup +81.6 ps at SS (`disp_valid` to the op queue's count), hold +7.4 ps at FF (sign-off) | `vlsq_release_4` |
| Flat timing across both levels | base: setup +50.6 ps at SS, hold +5.7 ps at FF; ECO: +38.4 ps, +6.2 ps; 1.1 base +50.6 ps, +6.2 ps; 1.1 ECO +38.1 ps, +5.8 ps | `vlsq_release_4` (own checks) |
| Clock skew across both levels, clk | 39.6 ps at SS over 39,813 flops (window 58.8 ps), both revisions | `vlsq_release_4` (own checks) |
| scan_en within the shift period | reached slice 7's farthest flop with 3.77 ns to spare at SS, not measured again on this layout; the shift mode meets at sign-off (worst setup +484.7 ps at SS, hold +7.4 ps at FF) | `vlsq_route_3`; `vlsq_release_4` |
| 8 checks per cycle, unit-stride stream | 8.000 | sign-off bench `test=workload`, `vlsq_release_4` |
| Slice utilization 48% | 48.1% of the synthesized cells and taps, 50.1% placed, 52.6% final | `vlsq_route_3` (the slice is unchanged since) |
| Channels at most 12 um | 11.664 um | `vlsq_route_3` |
| Slice outline 5,850 to 6,250 um², top at most 155,000 um² | 5,979 um², 150,844 um² | `vlsq_release_4` |
| SLVT at most 32% of cells | on the final netlist: `vlsq_slice` 2.0%, `vlsq` 5.2%, `vlsq_slice_eco` 2.8%, `vlsq_eco` 5.1%, `vlsq_train` 5.2%, `vlsq_eco_train` 5.1% | `make check-slvt-final`, `vlsq_release_4` |
| Static IR drop, slice share 0.8% | 0.64% (VSS), 0.62% (VDD) | `vlsq_release_4` |
| Static IR drop, top share 1.7% | base 1.610% (VSS), 0.80% (VDD); ECO 1.611% (VSS), 0.897% (VDD, at a repeater near slice 5) | `vlsq_release_4` |
| About 24,000 cells per slice | 12,342 after synthesis at 64 store entries, 14,403 placed | `vlsq_release_4` |
| About 212,000 placed cells | 164,672 (the top's own 49,448 and 8 x 14,403) | `vlsq_release_4` |
| ECO: L1 pins at the east end | 592 pins, M6 and M4 alternating, y 2.0 to 45.0 um | `vlsq_eco_1`, kept by `vlsq_release_4` |
| ECO: requests and writeback at 50% | every slice meets at SS: sign-off +14.4 ps at worst (slice 0's `l1_req0_data[32]`), the flow +42.3 ps (slice 0); writeback +244.3 ps in the flow | `vlsq_release_4` |
| ECO: at most 3% of cells added, moved, resized or removed | top 1,331 of 49,456 (2.7%), slice 116 of 14,405 (0.8%) | `vlsq_release_4` |
| ECO: frozen clock trees, macros, placement, other pins | sign-off's `frozen` passes at both levels; clock wiring (397 nets at the top, 346 in the slice) and slice clock arrivals equal to the base's | `vlsq_release_4` |
| 1.1: `CTRL.freeze` | the freeze run passes on the 1.1 RTL (sign-off's bench 16 of 16) and on both 1.1 netlists (`gatesim` 24 of 24); it failed on 1.0's RTL when 1.1 was made (`vlsq_train_bench_1`), not run on it again | `vlsq_release_4` |
| 1.1: cells changed by the functional ECO | 12 added on each top (2 scan flops, 10 gates, no delay cell needed); none of 1.0's cells moved, resized or removed | `vlsq_release_4` |
| 1.1: frozen against the 1.0 layout | sign-off's `frozen` passes on both 1.1 tops (two new clock sinks excepted); slice clock arrivals equal to the 1.0 tops' (0.000 ps); the clock wiring check fails on one net (see What is open) | `vlsq_release_4` |
| 1.1: equivalence | `equiv` and `rtl` pass on both 1.1 netlists against the 1.1 RTL | `vlsq_release_4` |
| Crosstalk | not analysed by sign-off and not closed: see What is open | `make coupling-bounds` |

Every figure marked as sign-off's rests on SRAM views that have a typical
corner only, so it is an estimate. The run records are in `runs/`, with the
table of runs in `runs/runs.csv`.

What is open:

- **Crosstalk is not analysed, and the router's crosstalk repair is off at
  the top** (the top's layout hook; with it on, the repair had buffered
  9,021 nets into and over the slices). Sign-off's timing applies no
  coupling delta and no noise check. The project's own bound
  (`make coupling-bounds`, flat timing of both levels with every coupling
  capacitance doubled at SS for setup and removed at FF for hold, which
  ignores timing windows and so overstates crosstalk) misses on every top:
  setup -170.4 ps on the crossbar wire along the long leg
  (`u_agu.lane_line` to a slice's input register; 161 to 196 endpoints)
  and hold -1.1 ps at one op-queue scan input. The margins that crosstalk
  puts at risk are the top's hold (+7.4 ps at sign-off, +5.7 to +6.2 ps
  in flat timing; port-to-slice paths, whose wires run up to about 700 um
  in parallel over the slices, keep +7.0 ps under the hold bound), the ECO
  revision's slice 0 requests (+14.4 ps at sign-off) and the crossbar
  paths along the long leg. Closure at 850 MHz is claimed
  without coupling.
- **A read whose handshake meets a core reset entering less than three
  `reg_clk` cycles before `reg_ack` rises returns undefined data.** The
  core loads the read data in every cycle of its reset while the request
  is seen, so the data can change at the `reg_clk` edge that captures it
  (a probe saw it 26 ps before that edge); simulation shows one clean
  value. The interface's resets table and the integration guide say so;
  the RTL is not changed for it. In the bench's case of a host that
  starts two more accesses at once after the core reset, the old RTL lost
  no access either, so a loss of the third access there is not shown by a
  run here.
- **The 1.1 clock wiring check fails on one net of both 1.1 tops**
  (`make check-clock-frozen-train`): the `reg_clk` leaf net that gains the
  freeze command flop keeps 123 of its 127 base shapes; the router
  re-laid four short M2 stubs at two existing sinks. Every other clock
  net is equal to the 1.0 top's, sign-off's `frozen` check passes, and no
  clock arrival at a slice pin moves (0.000 ps).
- The flow's timing of the ECO's L1 wires is more optimistic than
  sign-off's: slice 0's requests +42.3 ps in the flow against +14.4 ps
  at sign-off, and slice 1's credit was +67.0 ps in the flow when sign-off
  gave -19.0 ps (before the extra credit repeaters). The cause is recorded
  (`vlsq_eco_correlation_1`: sign-off's one resistor a straight stretch,
  and budgets counted from the reference register's late arrival); the
  gap is not closed, and any change of the L1 wires must be judged on
  sign-off's slack.
- Two surviving mutants, one in each level's draw: the tracker's
  `upper_found` stuck at 0 in the slice (launch by lowest slot instead of
  round robin) and the reset value of one store-buffer generation bit in
  the top's draw. Neither changes anything that the interface specifies
  (the order among loads is free, and the generation bit is only compared
  with itself), so no test at the ports can catch them. Sign-off's draw
  puts no mutant on 1.1's new lines; five hand mutants of them each fail
  the freeze run (`vlsq_train_bench_1`).
- `freeze` acted 8.5 to 12.8 core cycles before `reg_ack` rose on the
  old handshake, so a gate that late still passed at the ports; on the
  mended, later handshake the margin is larger and was not measured. The
  bench allows a killed load's L1 request up to 4 cycles after its flush,
  where the interface gives 3 (the `flush_window` run checks 3). The host's
  check for an acknowledge without a request rests while `reg_rst_n` is 0.
- Both size estimates: the slice is half and the top almost twice the
  plan's cell count (the specification's sizes section compares them).
- The current layout's whole runs were made in the working build, not
  from a clean clone, and `make signoff-1.1` as one command fails at its
  clock wiring step (above).

## Using the repository

The tools this project needs:

- `signoff`, the machine's sign-off command, which judges every level.
  Only its `SIGNOFF PASS` counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step
  each one runs. Everything that names them lives in `tools/`.
- OpenROAD, KLayout, Verilator and Python 3 for pictures, the GDS merge and
  the checks that `signoff` runs.
- Debian's `rumur` for the ordering models (`make model`, outside CI).

| Command | What it does |
|---|---|
| `make test` | What CI runs: sign-off's lock, design, bench, coverage and mutant checks at both levels and on release 1.1's RTL, the slice's flow through placement with its checks, equivalence of the placed netlist with the RTL, early sign-off of both levels, and the floorplan and scan target check |
| `make sim`, `make sim-train` | Every bench run in the simulator, on release 1.0's RTL or on 1.1's |
| `make place-slice`, `make final-slice`, `make gds-slice` | The slice through placement, routing and GDS |
| `make handoff`, `make handoff-base` | The hand-off views (GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and the SDC of each mode) of both levels of both revisions and of both 1.1 tops, or of the base alone, in `build/handoff/` with a manifest |
| `make place-top` and the other top targets in `flow/top/top.mk` | The top level |
| `make eco` | The ECO revision on the routed base: the slice's and the top's ECO scripts, their final databases and GDS, and the request paths of every slice at the revised budgets (`make eco-timing`) |
| `make signoff` | Rebuilds every level of both revisions from the checkout to GDS, runs the four whole sign-off runs (slice, top, slice ECO, top ECO) and the own checks of both revisions (`make own-checks`, `make own-checks-eco`: four-state reset, scan flush, clock skew and insertion across levels, flat timing, and for the ECO the clock wiring against the base); every step runs, and it fails when any of them fails; `make signoff SIGNOFF_FLAGS=--release` holds each run to the release bars |
| `make signoff-slice`, `make signoff-top`, `make signoff-slice-eco`, `make signoff-eco` | A whole sign-off run of one level of one revision |
| `make train` | Release 1.1: the 1.1 RTL (`make rtl-train`, release 1.0's with `eco/train.patch`), its netlist of record, and the functional ECO on the released tops of both revisions (`vlsq_train`, `vlsq_eco_train`), with the timing of every new endpoint |
| `make signoff-1.1` | Rebuilds what release 1.1 needs from the checkout (both 1.0 revisions and both functional ECOs), runs the whole sign-off of both slices and both 1.1 tops, the own checks of 1.1 on both revisions and the clock wiring against 1.0 (`make check-clock-frozen-train`); it fails when any step fails; `SIGNOFF_FLAGS=--release` as above |
| `make signoff-top-train`, `make signoff-eco-train` | A whole sign-off run of one 1.1 top |
| `make check-slvt-final` | The SLVT share of the final netlist of all six configurations |
| `make coupling-bounds` | Flat timing of every top with every coupling capacitance doubled (setup at SS) and removed (hold at FF): a bound on crosstalk, which sign-off does not time; it fails while a bound misses |
| `make model` | The two ordering models |

Every build output goes under `build/`, which is never committed. Each
stage restarts from the saved database of the stage before it and runs
again only when the content of its inputs changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `rtl/slice/` holds the slice's own units |
| `tb/` | The self-checking testbench and the SRAM models |
| `tests/cases/` | Directed cases, generated by `model/make_cases.py` |
| `tests/faults/` | Deliberate faults that sign-off plants in a copy of the project |
| `model/` | The reference model and the two ordering models |
| `constraints/` | The SDC files of both levels by mode |
| `flow/` | The layout scripts by level and stage, and their settings; `flow/eco/` holds the ECO revision's dumps, decisions and router stages, `flow/train/` those of release 1.1's functional ECO |
| `eco/` | The patches that make applies to copies: the ECO revision's constraints, and release 1.1's RTL and constraints |
| `designs/` | The design descriptions of the slice and of release 1.1 |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configurations and the locked limits; a `pending` list holds any open check |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | The specification, the interface, the design review and the integration guide |
