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

**The current layout is built from the inputs of commit `840664e`, and
release 1.0's four configurations of it sign off from a clean checkout of
`5857864`** (later commits change documents and run records only): one
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone, with an empty
build folder, an empty HOME and the locked limits beside it, gave SIGNOFF
PASS for `vlsq_slice`, `vlsq`, `vlsq_slice_eco` and `vlsq_eco` and passed
the own checks of both revisions, in 1 h 49 min (`runs/vlsq_release_6.rst`).
It rebuilt the same layout as the clean-checkout run of `1b658e4`
(`vlsq_release_5`), with the same figures. The RTL was mended at
`e6b96cd` so that the register port's read data no longer changes while
the register side can load it across a core reset, shown by the
`read_window_sweep` case of the bench's `reg_core` run, which fails on the
RTL before the mend and passes after it. The bench's case group 12 checks
the load-wait table's index one `pc` bit at a time, and sign-off's
`faults` check of the top plants an index taken from `pc[22:15]`, which
the bench catches. Both levels of the base were laid out again, the ECO
revision made again on them by its script, and both 1.1 tops by the
functional ECO on those.

**Release 1.1 is not signed off on this layout.** `make signoff-1.1` was
not run on it: its whole runs of `vlsq_train` and `vlsq_eco_train` have
not been made, the record figures of those two tops in `runs/signoff.csv`
are those of the previous layout, and its clock wiring step fails (see
What is open; pending row `release-1.1:clock-wiring`).

Earlier releases, each signed off from a clean checkout: release 1.0 is
commit `444aa8c` (`runs/vlsq_release_1.rst`, again at `250996b` in
`runs/vlsq_release_3.rst`) and release 1.1 (`CTRL.freeze`) is commit
`250996b` (`runs/vlsq_release_2.rst`). Both carry the register-port
defects that the current RTL mends; the current layout replaces them.
No scripts or patches of an earlier ECO are retired by this layout.

The ECO revision moves the 592 L1 pins to the east end of the long leg and
raises the writeback and L1 request budgets to 50%, by a script on the
base's routed databases. Release 1.1's RTL is release 1.0's with
`eco/train.patch` (bit 1 of `CTRL` stops the training of the load-wait
table), carried into the routed tops of both revisions by a functional ECO
(`vlsq_train`, `vlsq_eco_train`) that adds two scan flops and ten gates and
changes no other cell.

| Target (the requirements) | Measured | Run |
|---|---|---|
| `vlsq_slice` signed off | SIGNOFF PASS at the release bars from a clean checkout, 29 checks, `lock` and `record` judged | `vlsq_release_6` |
| `vlsq` signed off | SIGNOFF PASS at the release bars from a clean checkout, 31 checks (its `faults` check plants the load-wait index fault); setup +77.8 ps at SS, hold +8.4 ps at FF, static drop 1.610%, 120.9 mW | `vlsq_release_6` |
| `vlsq_slice_eco` signed off | SIGNOFF PASS at the release bars from a clean checkout, 30 checks; 116 cells swapped to SLVT in place | `vlsq_release_6` |
| `vlsq_eco` signed off | SIGNOFF PASS at the release bars from a clean checkout, 31 checks; setup +37.0 ps (requests at 50%, `l1_req0_data[33]`), hold +8.4 ps at FF, static drop 1.611%, 122.4 mW | `vlsq_release_6` |
| 1.1: `vlsq_train` signed off | not on the current layout: no whole run made; its record figures are the previous layout's | (open) |
| 1.1: `vlsq_eco_train` signed off | not on the current layout: no whole run made; its record figures are the previous layout's | (open) |
| 850 MHz at SS with 5% OCV, slice | setup +62.3 ps, hold at FF +8.2 ps (sign-off) | `vlsq_release_6` |
| 850 MHz at SS with 5% OCV, top | setup +77.8 ps at SS, hold +8.4 ps at FF (sign-off) | `vlsq_release_6` |
| Flat timing across both levels | base: setup +50.6 ps at SS, hold +8.3 ps at FF; ECO: +37.3 ps, +7.7 ps; the 1.1 tops not measured on this layout | `vlsq_release_6` (own checks) |
| Clock skew across both levels, clk | 38.5 ps at SS over 39,815 flops (window 58.8 ps), base revision | `vlsq_release_6` (own checks) |
| scan_en within the shift period | reached slice 7's farthest flop with 3.77 ns to spare at SS, not measured again on this layout; the shift mode meets at sign-off (worst setup +525.2 ps at SS) | `vlsq_route_3`; `vlsq_release_6` |
| 8 checks per cycle, unit-stride stream | 8.000 | sign-off bench `test=workload`, `vlsq_release_6` |
| Slice utilization 48% | 48.1% of the synthesized cells and taps, 50.1% placed, 52.6% final | `vlsq_route_3` (the slice is unchanged since) |
| Channels at most 12 um | 11.664 um | `vlsq_route_3` |
| Slice outline 5,850 to 6,250 um², top at most 155,000 um² | 5,979 um², 150,844 um² | `vlsq_release_6` |
| SLVT at most 32% of cells | on the final netlist: `vlsq_slice` 2.0%, `vlsq` 5.2%, `vlsq_slice_eco` 2.8%, `vlsq_eco` 5.1%, `vlsq_train` 5.2%, `vlsq_eco_train` 5.1% | `make check-slvt-final`, `vlsq_release_4` (previous layout) |
| Static IR drop, slice share 0.8% | 0.64% | `vlsq_release_6` |
| Static IR drop, top share 1.7% | base 1.610%, ECO 1.611% (worst rail) | `vlsq_release_6` |
| About 24,000 cells per slice | 14,403 placed | `vlsq_release_6` |
| About 212,000 placed cells | 166,270 (the top's own 51,046 and 8 x 14,403) | `vlsq_release_6` |
| ECO: L1 pins at the east end | 592 pins, M6 and M4 alternating, y 2.0 to 45.0 um | `vlsq_eco_1`, kept by `vlsq_release_6` |
| ECO: requests and writeback at 50% | every slice meets at SS: sign-off +37.0 ps at worst (`l1_req0_data[33]`) | `vlsq_release_6` |
| ECO: at most 3% of cells added, moved, resized or removed | top 1,331 of 51,054 (2.6%), slice 116 of 14,405 (0.8%) | `vlsq_release_6` |
| ECO: frozen clock trees, macros, placement, other pins | sign-off's `frozen` passes at both levels; the own clock wiring check passes | `vlsq_release_6` |
| 1.1: `CTRL.freeze` | the freeze run passes on the 1.1 RTL (sign-off's bench 16 of 16) and on both 1.1 netlists (`gatesim` 24 of 24); it failed on 1.0's RTL when 1.1 was made (`vlsq_train_bench_1`), not run on it again (previous layout; not run on the current one) | `vlsq_release_4` |
| 1.1: cells changed by the functional ECO | 12 added on each top (2 scan flops, 10 gates, no delay cell needed); none of 1.0's cells moved, resized or removed (previous layout; not run on the current one) | `vlsq_release_4` |
| 1.1: frozen against the 1.0 layout | sign-off's `frozen` passes on both 1.1 tops (two new clock sinks excepted); slice clock arrivals equal to the 1.0 tops' (0.000 ps); the clock wiring check fails on one net (see What is open) (previous layout; not run on the current one) | `vlsq_release_4` |
| 1.1: equivalence | `equiv` and `rtl` pass on both 1.1 netlists against the 1.1 RTL (previous layout; not run on the current one) | `vlsq_release_4` |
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
  setup -158.5 ps on the crossbar wire along the long leg
  (`u_agu.lane_line[285]` to slice 6's `in_line[33]`; 188 to 227
  endpoints over the four tops) and hold -0.4 ps at one op-queue scan
  input, on the current layout's working build. The margins that crosstalk
  puts at risk are the top's hold (+8.4 ps at sign-off, +7.7 to +8.3 ps
  in flat timing), the ECO revision's slice 0 requests (+37.0 ps at
  sign-off) and the crossbar
  paths along the long leg. Closure at 850 MHz is claimed
  without coupling.
- **The 1.1 clock wiring check fails on one net of both 1.1 tops**
  (`make check-clock-frozen-train`, pending row
  `release-1.1:clock-wiring`): the router routes again as a whole the
  `reg_clk` leaf net that gains the freeze command flop
  (`clknet_leaf_0_reg_clk`), which keeps 61 of its 92 base shapes on the
  base revision's 1.1 top and 72 of 92 on the ECO revision's. The `clk`
  leaf net keeps every base shape, every other clock net equals the 1.0
  top's, and no clock arrival at a slice pin moves (0.001 ps). A trial that
  joined the new flop to the existing wiring by vias did not route
  cleanly and was not kept.
- The flow's timing of the ECO's L1 wires is more optimistic than
  sign-off's. On the previous layout (`vlsq_release_4`) slice 0's requests were +42.3 ps in the flow against +14.4 ps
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
- Release 1.1 on the current layout: no whole run of `vlsq_train` or
  `vlsq_eco_train` and no `make signoff-1.1` was made; their record
  figures in `runs/signoff.csv` are the previous layout's and would fail
  sign-off's `record` check until renewed.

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
