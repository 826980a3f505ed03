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

**Release 1.0 is commit `444aa8c`.** Both revisions sign off at both
levels: one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with
an empty build folder rebuilt the base from the RTL to GDS and the ECO
revision (`vlsq_slice_eco`, `vlsq_eco`) on it, and gave SIGNOFF PASS at the
release bars at all four configurations (`vlsq_slice`, `vlsq`,
`vlsq_slice_eco`, `vlsq_eco`) with the own checks of both revisions
passing, in 3 h 26 min (`runs/vlsq_release_1.rst`). The ECO revision moves
the 592 L1 pins to the east end of the long leg and raises the writeback
and L1 request budgets to 50%, by a script on the base's routed databases.
The RTL was frozen at commit `ab2596f` and changed since only for the six
cases of the plan's second review (doc/design_review.rst, R12 to R17), in
commits `62d6b6c` and `52c5158`, each shown by a directed test that failed
on the frozen RTL. The sign-off figures of release 1.0 below come from
`vlsq_release_1` at `444aa8c`; the flow's own figures from `vlsq_route_3`
and `vlsq_eco_1` (run 6). At the current commit the final DEF, netlist,
netlist of record and chain record of all four 1.0 configurations are
byte-equal to the release run's, the L1 ECO now deciding in Python
(`runs/vlsq_eco_python_1.rst`). One more `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of `250996b` (release 1.1's
commit), with an empty `HOME` and the locked limits beside it, gave
SIGNOFF PASS at all four 1.0 configurations with `lock` judged and the
own checks of both revisions passing, with the figures of release 1.0, in
2 h 38 min (`runs/vlsq_release_3.rst`).

**Release 1.1 (`CTRL.freeze`) is commit `250996b`.** Bit 1 of `CTRL`
stops the training of the load-wait table; its RTL is release 1.0's with
`eco/train.patch`, and a functional ECO carries it into the released tops
of both revisions (`vlsq_train`, `vlsq_eco_train`), adding two scan flops
and ten gates and changing no cell of release 1.0 (`runs/vlsq_train_1.rst`).
One `make signoff-1.1 SIGNOFF_FLAGS=--release` from a fresh clone with an
empty build folder and the locked limits beside it rebuilt both 1.0
revisions, both functional ECOs and the 1.1 netlist of record, and gave
SIGNOFF PASS at the release bars, with `lock` and `record` judged, at
`vlsq_slice`, `vlsq_train`, `vlsq_slice_eco` and `vlsq_eco_train`, with the
own checks of 1.1 and the clock wiring check passing, in 4 h 13 min
(`runs/vlsq_release_2.rst`). The 1.1 figures below come from that run;
the first whole runs of the 1.1 tops, in the working build, gave the same
(`runs/vlsq_train_signoff_1.rst`). Commits after `250996b` change no RTL,
constraint or layout result (see the run records they add). They extend
the bench, whose new core reset sweep found a lost register write in the
register port of both releases (see What is open), so at the current
commit the bench of both 1.1 tops is open on that run.

| Target (the requirements) | Measured | Run, commit |
|---|---|---|
| `vlsq_slice` signed off | SIGNOFF PASS at the release bars, 28 checks; again at release 1.1's commit, 29 checks with `lock` judged | `vlsq_release_1`, `444aa8c`; `vlsq_release_2` and `vlsq_release_3`, `250996b` |
| `vlsq` signed off | SIGNOFF PASS at the release bars, 29 checks; again at release 1.1's commit, 30 checks with `lock` judged, same figures | `vlsq_release_1`, `444aa8c`; `vlsq_release_3`, `250996b` |
| `vlsq_slice_eco` signed off | SIGNOFF PASS at the release bars, 29 checks; 116 cells swapped to SLVT in place; again at release 1.1's commit, 30 checks with `lock` judged | `vlsq_release_1`, `444aa8c`; `vlsq_release_2` and `vlsq_release_3`, `250996b` |
| `vlsq_eco` signed off | SIGNOFF PASS at the release bars, 30 checks; setup +19.2 ps at SS (slice 0's credit), requests +38.6 ps at 50% (`l1_req0_data[53]`), hold +6.2 ps at FF; again at release 1.1's commit, 31 checks with `lock` judged, same figures | `vlsq_release_1`, `444aa8c`; `vlsq_release_2` and `vlsq_release_3`, `250996b` |
| 850 MHz at SS with 5% OCV, slice | setup +62.3 ps, hold at FF +8.2 ps (sign-off) | `vlsq_release_1`, `444aa8c` |
| 850 MHz at SS with 5% OCV, top | setup +74.6 ps at SS, hold +6.2 ps at FF (sign-off) | `vlsq_release_1`, `444aa8c` |
| Flat timing across both levels | base: setup +50.6 ps at SS, hold +4.2 ps at FF; ECO: +50.6 ps, +4.7 ps; 1.1 base +50.6 ps, +4.1 ps, 1.1 ECO +50.6 ps, +4.7 ps | `vlsq_release_1`, `444aa8c`; `vlsq_release_2`, `250996b` |
| Clock skew across both levels, clk | 32.6 ps at SS over 39,812 flops, both revisions | `vlsq_route_3`, `vlsq_eco_1` |
| scan_en within the shift period | reaches slice 7's farthest flop with 3.77 ns to spare at SS, hold +24.7 ps at FF | `vlsq_route_3` |
| 8 checks per cycle, unit-stride stream | 8.000 | sign-off bench `test=workload`, `vlsq_release_1`, `444aa8c` |
| Slice utilization 48% | 48.1% of the synthesized cells and taps, 50.1% placed, 52.6% final | `vlsq_route_3` |
| Channels at most 12 um | 11.664 um | `vlsq_route_3` |
| Slice outline 5,850 to 6,250 um², top at most 155,000 um² | 5,979 um², 150,844 um² | `vlsq_release_1`, `444aa8c` |
| SLVT at most 32% of cells | on the final netlist: `vlsq_slice` 2.0%, `vlsq` 3.3%, `vlsq_slice_eco` 2.8%, `vlsq_eco` 3.3%, `vlsq_train` 3.3%, `vlsq_eco_train` 3.3% | `make check-slvt-final`, `3d99488` |
| Static IR drop, slice share 0.8% | 0.64% (VSS), 0.62% (VDD) | `vlsq_release_1`, `444aa8c` |
| Static IR drop, top share 1.7% | base 1.614% (VSS), 0.80% (VDD); ECO 1.616%, 0.948% | `vlsq_release_1`, `444aa8c` |
| About 24,000 cells per slice | 12,342 after synthesis at 64 store entries, 14,403 placed | `vlsq_release_1`, `444aa8c` |
| About 212,000 placed cells | 164,746 (the top's own 49,522 and 8 x 14,403) | `vlsq_release_1`, `444aa8c` |
| ECO: L1 pins at the east end | 592 pins, M6 and M4 alternating, y 2.0 to 45.0 um | `vlsq_eco_1` |
| ECO: requests and writeback at 50% | every slice meets at SS, worst +56.8 ps (slice 0), slice 2 +96.8, slice 3 +113.2; writeback +216.4 ps | `vlsq_eco_1`, `59dcc7a` |
| ECO: at most 3% of cells added, moved, resized or removed | top 1,326 of 49,530 (2.7%), slice 116 of 14,405 (0.8%) | `vlsq_eco_1` |
| ECO: frozen clock trees, macros, placement, other pins | sign-off's frozen check passes at both levels (0 changes outside the L1 pins); clock wiring and slice clock arrivals equal to the base | `vlsq_release_1`, `444aa8c` |
| 1.1: `CTRL.freeze` | the freeze run (T1's 1.0 write sequence, counters held through squashes and retirements, freeze back to 0, across both resets) passes on the 1.1 RTL and fails on 1.0's with 15 errors; sign-off bench 16 of 16 on 1.1; the same run's later sweeps of a `CTRL` write cut by a register-port reset (32 offsets), made across squashes and retirements (56 setting `freeze`, 25 clearing it) pass on 1.1; its sweep across a core reset fails in 4 of 32 steps (a lost write, see below) | `vlsq_train_bench_1`, `fd3b20c`; `vlsq_release_2`, `250996b`; `vlsq_train_bench_2`, work trees on `397dd87` and `759d06f` |
| 1.1: `vlsq_train` signed off | SIGNOFF PASS at the release bars, 32 checks, `lock` and `record` judged; setup +74.3 ps at SS, hold +6.2 ps at FF, static drop 1.614%, 121.14 mW | `vlsq_release_2`, `250996b` |
| 1.1: `vlsq_eco_train` signed off | SIGNOFF PASS at the release bars, 32 checks, `lock` and `record` judged; setup +19.2 ps at SS (slice 0's credit, as in 1.0), hold +6.2 ps at FF, static drop 1.616%, 122.69 mW | `vlsq_release_2`, `250996b` |
| 1.1: cells changed by the functional ECO | 12 added on each top (2 scan flops, 10 gates, no delay cell needed); none of release 1.0 moved, resized or removed (goal `release_cells_changed` 0); a trial with the hold margin raised to 40 ps placed and routed 7 delay cells clean | `vlsq_train_1`, `vlsq_release_2`; trial `vlsq_train_hold_trial_1`, `802e8f0` |
| 1.1: frozen against release 1.0 | sign-off's frozen table from each revision's 1.0 final DEF (ports, clock tree with the two new sinks excepted, placement, pins, pin order, outline, M8/M9 grid) passes; clock wiring: every clock net equal but two leaf nets that keep every base shape and gain one sink each, slice clock arrivals within 0.014 ps | `vlsq_release_2`, `250996b` (sign-off's `frozen` and `make check-clock-frozen-train`) |
| 1.1: equivalence | `equiv` and `rtl` pass on both 1.1 netlists against the 1.1 RTL; the faults that judge them against the 1.0 RTL and the 1.0 netlist of record fail `rtl` and `equiv` (three registers' next states differ, two registers have no partner) | `vlsq_release_2`, `250996b` |
| Flow against sign-off on the ECO's L1 wires | not within 10 ps: flow +69.5 ps (credit 0) and +55.8 ps (requests of slice 0) against sign-off's +19.2 and +38.6 ps; with the same parasitics the two timers agree within 0.2 ps, and the gap comes from sign-off's extraction (each straight wire one resistor, its coupling at the far node) and its output budgets counted from the reference register's late arrival | `vlsq_eco_correlation_1`, `0269c92` |

Every figure marked as sign-off's rests on SRAM views that have a typical
corner only, so it is an estimate. The run records are in `runs/`, with
the table of runs in `runs/runs.csv`.

What is open:

- A core reset during a register write can lose the write. If the core
  domain enters reset after the write is performed but before `reg_ack`
  rises (about 10 to 13 ns after `reg_req` with a 10-cycle reset), the
  reset returns `CTRL` to 0x1 while the acknowledge still reaches the host,
  where the interface gives the write as performed after the reset. The
  freeze run's group 11, added after `250996b`, finds it on release 1.1's
  RTL in 4 of its 32 steps (`vlsq_train_bench_2`). The register port's
  logic is release 1.0's, so release 1.0 has it too (read from the RTL, not
  shown by a run). The failing run stays in the bench, so at the current
  commit both 1.1 configurations have the bench run open, the same run
  open in the gate-level simulation of both netlists (where it fails
  alike), and their coverage and mutant checks open with it, since both
  need every run to pass (`signoff/pending`), and `make signoff-1.1` at the release bars
  fails on it. Release 1.1 stays `250996b`, signed off with the bench of
  that commit. The RTL is not changed. The integration guide gives the
  workaround (write `CTRL` again after every core reset).
- The 1.1 release run (`vlsq_release_2`) had the machine's `HOME`, not an
  empty one; the run of the 1.0 configurations at the same commit
  (`vlsq_release_3`) had an empty one.
- The flow's timing of the ECO's L1 wires is 37 to 50 ps more optimistic
  than sign-off's on slice 0 (`vlsq_eco_correlation_1`); the cause is
  recorded, the gap is not closed. Slice 0's credit, +19.2 ps at sign-off,
  is the thinnest margin of the ECO revision, and any change of the L1
  wires of slices 0 to 2 must be judged on sign-off's slack.
- Hold at the base top is +6.2 ps at FF at sign-off and +4.1 to +4.2 ps in
  flat timing (a port-to-slice path, `l1_credit1`), in 1.0 and 1.1 alike.
- Two surviving mutants, one in each level's draw: the tracker's
  round-robin start in the slice and the reset value of one generation bit
  at the top. Neither changes anything that the interface specifies (the
  order among loads is free, and the generation bit is only compared with
  itself), so no test at the ports can catch them. Sign-off's draw puts no
  mutant on 1.1's new lines; five hand mutants of them each fail the
  freeze run (`vlsq_train_bench_1`).
- The freeze run's sweeps of a `CTRL` write across a register-port reset,
  across squashes and retirements (setting and clearing `freeze`) and
  across a core reset (`vlsq_train_bench_2`, added after `250996b`) are not
  yet part of a whole sign-off run. `freeze` acts 8.5 to 12.8 core cycles
  before `reg_ack` rises, so a gate that late still passes at the ports.
  The core reset sweep uses one reset length. The interface did not say
  what a core reset entered after `reg_ack` rises, but before the
  handshake ends, leaves; it now gives either the written value or the
  reset value, which is what the bench accepts there (read as during the
  handshake, 11 more steps would fail). The bench's check for an
  acknowledge without a request rests while `reg_rst_n` is 0, and its
  check for an acknowledge during a core reset now holds only requests
  made in the reset. The 1.0 `reg_reset` run no longer writes bit 1, so on release 1.0 only
  the freeze run would show that bit 1 reads 0.
- Both size estimates: the slice is half and the top almost twice the
  plan's cell count (the specification's sizes section compares them).
- Release 1.0's own run had no locked limits beside its clone, so its
  `lock` check was not applicable there; at `250996b` all four 1.0
  configurations passed `lock` in a whole run (`vlsq_release_3`).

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
