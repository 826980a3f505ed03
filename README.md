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

**Release 1.0 is commit `444aa8c`** (tag `v1.0`). Both revisions sign off
at both levels: one `make signoff SIGNOFF_FLAGS=--release` from a fresh
clone with an empty build folder rebuilt the base from the RTL to GDS and
the ECO revision (`vlsq_slice_eco`, `vlsq_eco`) on it, and gave SIGNOFF
PASS at the release bars at all four configurations (`vlsq_slice`,
`vlsq`, `vlsq_slice_eco`, `vlsq_eco`) with the own checks of both
revisions passing, in 3 h 26 min (`runs/vlsq_release_1.rst`). The ECO
revision moves the 592 L1 pins to the east end of the long leg and raises
the writeback and L1 request budgets to 50%, by a script on the base's
routed databases. The RTL was frozen at commit `ab2596f` and changed since
only for the six cases of the plan's second review (doc/design_review.rst,
R12 to R17), in commits `62d6b6c` and `52c5158`, each shown by a directed
test that failed on the frozen RTL. The sign-off figures below come from
`vlsq_release_1` at `444aa8c`; the flow's own figures from `vlsq_route_3`
and `vlsq_eco_1` (run 6), whose final DEF and netlists at all four levels
are byte-equal to the release run's.

| Target (the requirements) | Measured | Run, commit |
|---|---|---|
| `vlsq_slice` signed off | SIGNOFF PASS at the release bars, 28 checks | `vlsq_release_1`, `444aa8c` |
| `vlsq` signed off | SIGNOFF PASS at the release bars, 29 checks | `vlsq_release_1`, `444aa8c` |
| `vlsq_slice_eco` signed off | SIGNOFF PASS at the release bars, 29 checks; 116 cells swapped to SLVT in place | `vlsq_release_1`, `444aa8c` |
| `vlsq_eco` signed off | SIGNOFF PASS at the release bars, 30 checks; setup +19.2 ps at SS (slice 0's credit), requests +38.6 ps at 50% (`l1_req0_data[53]`), hold +6.2 ps at FF | `vlsq_release_1`, `444aa8c` |
| 850 MHz at SS with 5% OCV, slice | setup +62.3 ps, hold at FF +8.2 ps (sign-off) | `vlsq_release_1`, `444aa8c` |
| 850 MHz at SS with 5% OCV, top | setup +74.6 ps at SS, hold +6.2 ps at FF (sign-off) | `vlsq_release_1`, `444aa8c` |
| Flat timing across both levels | base: setup +50.6 ps at SS, hold +4.2 ps at FF; ECO: +50.6 ps, +4.7 ps | `vlsq_release_1`, `444aa8c` |
| Clock skew across both levels, clk | 32.6 ps at SS over 39,812 flops, both revisions | `vlsq_route_3`, `vlsq_eco_1` |
| scan_en within the shift period | reaches slice 7's farthest flop with 3.77 ns to spare at SS, hold +24.7 ps at FF | `vlsq_route_3` |
| 8 checks per cycle, unit-stride stream | 8.000 | sign-off bench `test=workload`, `vlsq_release_1`, `444aa8c` |
| Slice utilization 48% | 48.1% of the synthesized cells and taps, 50.1% placed, 52.6% final | `vlsq_route_3` |
| Channels at most 12 um | 11.664 um | `vlsq_route_3` |
| Slice outline 5,850 to 6,250 um², top at most 155,000 um² | 5,979 um², 150,844 um² | `vlsq_release_1`, `444aa8c` |
| SLVT at most 32% of cells | slice 2.2% placed, top 1.8% after synthesis | `make check-slvt` |
| Static IR drop, slice share 0.8% | 0.64% (VSS), 0.62% (VDD) | `vlsq_release_1`, `444aa8c` |
| Static IR drop, top share 1.7% | base 1.614% (VSS), 0.80% (VDD); ECO 1.616%, 0.948% | `vlsq_release_1`, `444aa8c` |
| About 24,000 cells per slice | 12,342 after synthesis at 64 store entries, 14,403 placed | `vlsq_release_1`, `444aa8c` |
| About 212,000 placed cells | 164,746 (the top's own 49,522 and 8 x 14,403) | `vlsq_release_1`, `444aa8c` |
| ECO: L1 pins at the east end | 592 pins, M6 and M4 alternating, y 2.0 to 45.0 um | `vlsq_eco_1` |
| ECO: requests and writeback at 50% | every slice meets at SS, worst +56.8 ps (slice 0), slice 2 +96.8, slice 3 +113.2; writeback +216.4 ps | `vlsq_eco_1`, `59dcc7a` |
| ECO: at most 3% of cells added, moved, resized or removed | top 1,326 of 49,530 (2.7%), slice 116 of 14,405 (0.8%) | `vlsq_eco_1` |
| ECO: frozen clock trees, macros, placement, other pins | sign-off's frozen check passes at both levels (0 changes outside the L1 pins); clock wiring and slice clock arrivals equal to the base | `vlsq_release_1`, `444aa8c` |

Every figure marked as sign-off's rests on SRAM views that have a typical
corner only, so it is an estimate. The run records are in `runs/`, with
the table of runs in `runs/runs.csv`.

What is open (none of it blocks sign-off; each is a weakness to know):

- In the ECO revision sign-off times slice 0's L1 credit at +19.2 ps and
  its worst request at +38.6 ps at SS, 18 to 47 ps below the flow's own
  report on the same wires (`vlsq_eco_1`, `vlsq_release_1`): the thinnest
  margin of the release.
- Hold at the base top is +6.2 ps at FF at sign-off and +4.2 ps in flat
  timing (a port-to-slice path, `l1_credit1`).
- Two surviving mutants, one in each level's draw: the tracker's
  round-robin start in the slice and the reset value of one generation bit
  at the top. Neither changes anything that the interface specifies (the
  order among loads is free, and the generation bit is only compared with
  itself), so no test at the ports can catch them.
- Both size estimates: the slice is half and the top almost twice the
  plan's cell count (the specification's sizes section compares them).
- The release run's clone had no locked limits beside it, so its `lock`
  check was not applicable; `signoff lock` and a `--only lock` run of each
  configuration in the working checkout at the same commit passed.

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
| `make test` | What CI runs: sign-off's lock, design and bench checks at both levels, the slice's flow through placement with its checks, equivalence of the placed netlist with the RTL, early sign-off of both levels, and the floorplan and scan target check |
| `make sim` | Every bench run in the simulator |
| `make place-slice`, `make final-slice`, `make gds-slice` | The slice through placement, routing and GDS |
| `make handoff`, `make handoff-base` | The hand-off views (GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and the SDC of each mode) of both levels, for both revisions or for the base alone, in `build/handoff/` with a manifest |
| `make place-top` and the other top targets in `flow/top/top.mk` | The top level |
| `make eco` | The ECO revision on the routed base: the slice's and the top's ECO scripts, their final databases and GDS, and the request paths of every slice at the revised budgets (`make eco-timing`) |
| `make signoff` | Rebuilds every level of both revisions from the checkout to GDS, runs the four whole sign-off runs (slice, top, slice ECO, top ECO) and the own checks of both revisions (`make own-checks`, `make own-checks-eco`: four-state reset, scan flush, clock skew and insertion across levels, flat timing, and for the ECO the clock wiring against the base); every step runs, and it fails when any of them fails; `make signoff SIGNOFF_FLAGS=--release` holds each run to the release bars |
| `make signoff-slice`, `make signoff-top`, `make signoff-slice-eco`, `make signoff-eco` | A whole sign-off run of one level of one revision |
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
| `model/` | The reference model and the two ordering models |
| `constraints/` | The SDC files of both levels by mode |
| `flow/` | The layout scripts by level and stage, and their settings; `flow/eco/` holds the ECO scripts |
| `eco/` | The ECO revision's patch of the constraints, which make applies to a copy |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configurations and the locked limits; a `pending` list holds any open check |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | The specification, the interface, the design review and the integration guide |
