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
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings and what covers them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The slice is signed off. The top is routed and has had one whole
sign-off run, which failed; its layout has been rebuilt since with the
fixes that run called for, and its next whole run is the open item. The
ECO revision exists only as a trial so far. The RTL is frozen at the tag
`rtl-freeze` (commit `ab2596f`): from there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

| Target (the requirements) | Measured | Run, commit |
|---|---|---|
| `vlsq_slice` signed off | SIGNOFF PASS, 27 checks | `vlsq_slice_signoff_3`, `ab2596f` |
| `vlsq` signed off | SIGNOFF FAIL on the first routed top (see below) | `vlsq_signoff_1`, before `d9c473e` |
| 850 MHz at SS with 5% OCV, slice | setup +66.8 ps, hold at FF +9.6 ps (sign-off) | `vlsq_slice_signoff_3`, `ab2596f` |
| 850 MHz at SS with 5% OCV, top | setup +52.1 ps at SS, hold +5.6 ps, extracted (flow) | `vlsq_route_1`, `d9c473e` |
| Flat timing across both levels | setup +70.2 ps on register paths, hold +10.4 ps at FF | `vlsq_flat_timing_1`, `a45b5c3` |
| Clock skew across both levels, clk | 61.4 ps at SS; every slice's mean within 24 ps of the top's | `vlsq_clock_1`, `a45b5c3` |
| 8 checks per cycle, unit-stride stream | 8.000 | bench `test=workload`, `ab2596f` |
| Slice utilization 48% | 48.3% placed (51.4% with the tree and repair) | `vlsq_slice_place_1`, `vlsq_slice_signoff_3` |
| Channels at most 12 um | 11.664 um | `vlsq_place_1` |
| SLVT at most 32% of cells | slice 2.8%, top 2.9% | `make check-slvt`, `ab2596f` |
| Static IR drop, slice share 0.8% | 0.51% | `vlsq_slice_signoff_3` |
| Static IR drop, top share 1.7% | 2.13% (VDD) and 2.74% (VSS) on the first grid | `vlsq_signoff_1` |
| About 24,000 cells per slice | 11,648 after synthesis at 64 store entries, 13,551 placed | `vlsq_slice_signoff_3` |
| About 20,000 cells of the top's own | 37,640 after synthesis, about 50,500 placed | `vlsq_route_1` |
| About 212,000 placed cells | about 161,700 | `vlsq_route_1` |
| ECO: L1 path at 50% within 3% added cells | slice 0 meets by +29.7 ps with 708 repeaters (1.4%) | `vlsq_eco_trial_1` |

Every figure marked as sign-off's rests on SRAM views that have a typical
corner only, so it is an estimate. The run records are in `runs/`, with
the table of runs in `runs/runs.csv`.

What is open:

- The top's whole sign-off. The first run failed on the layout (DRC on the
  M6 pads of the M5 to M8 via stacks, IR drop, port buffers, dangling
  repeaters) and on RTL and bench faults that are fixed since. The layout
  scripts carry the fixes and partial runs on the rebuilt top pass
  structure, crossings, equivalence, grid, gate-level simulation and DRC
  (no marker outside the stock rules), but no whole run has been made on
  it. The open items stand in
  `signoff/pending`.
- The ECO revision itself (`vlsq_eco`, `vlsq_slice_eco`).
- Both size estimates: the slice is half and the top almost twice the
  plan's cell count (the specification's sizes section compares them).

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
| `make place-slice`, `make final-slice`, `make gds-slice`, `make views-slice` | The slice through placement, routing, GDS and its hand-off views |
| `make place-top` and the other top targets in `flow/top/top.mk` | The top level |
| `make signoff` | Rebuilds every level from the checkout to GDS, runs the whole sign-off of the slice and then of the top, and the project's own checks (`make own-checks`: scan flush, four-state reset, clock skew and insertion across levels, flat timing); it fails when any of them fails |
| `make signoff-slice`, `make signoff-top` | A whole sign-off run of one level |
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
| `flow/` | The layout scripts by level and stage, and their settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configurations, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | The specification, the interface and the design review |
