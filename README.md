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

Both levels of the base revision pass sign-off on the current RTL: the
slice, and the top beside the slice's passing run. The ECO revision exists
only as a trial so far, so the job as a whole is not done. The RTL was
frozen at the tag `rtl-freeze` (commit `ab2596f`) and changed since only for the six cases of the plan's second
review (doc/design_review.rst, R12 to R17), in commits `62d6b6c` and
`52c5158`, each shown by a directed test that failed on the frozen RTL.

| Target (the requirements) | Measured | Run, commit |
|---|---|---|
| `vlsq_slice` signed off | SIGNOFF PASS, 27 checks | `vlsq_slice_signoff_4`, `87316b8` |
| `vlsq` signed off | SIGNOFF PASS, 29 checks | `vlsq_signoff_3`, `899f92f` |
| 850 MHz at SS with 5% OCV, slice | setup +74.0 ps, hold at FF +9.2 ps (sign-off) | `vlsq_slice_signoff_4`, `87316b8` |
| 850 MHz at SS with 5% OCV, top | setup +90.3 ps at SS, hold +10.8 ps at FF (sign-off) | `vlsq_signoff_3`, `899f92f` |
| Flat timing across both levels | setup +70.7 ps at SS, hold +9.9 ps at FF | `vlsq_route_2`, `52c5158` |
| Clock skew across both levels, clk | 29.1 ps at SS over 39,812 flops | `vlsq_route_2`, `52c5158` |
| 8 checks per cycle, unit-stride stream | 8.000 | bench `test=workload`, `87316b8` |
| Slice utilization 48% | 50% placed (52% with the tree and repair) | `vlsq_route_2`, `52c5158` |
| Channels at most 12 um | 11.664 um | `vlsq_route_2` |
| SLVT at most 32% of cells | slice 2.8%, top 3.5% (placed) | `make check-slvt`, `52c5158` |
| Static IR drop, slice share 0.8% | 0.64% (VSS), 0.62% (VDD) | `vlsq_slice_signoff_4` |
| Static IR drop, top share 1.7% | 1.61% (VSS), 0.80% (VDD) | `vlsq_signoff_3` |
| About 24,000 cells per slice | 12,342 after synthesis at 64 store entries, 14,416 placed | `vlsq_slice_signoff_4`, `vlsq_route_2` |
| About 20,000 cells of the top's own | 39,116 after synthesis, 45,209 placed | `vlsq_route_2` |
| About 212,000 placed cells | 160,537 | `vlsq_route_2` |
| ECO: L1 path at 50% within 3% added cells | trial with the identity pins: 888 repeaters (1.7%), slice 2 misses by 5.2 ps through hold buffers of the base | `vlsq_eco_trial_2`, `52c5158` |

Every figure marked as sign-off's rests on SRAM views that have a typical
corner only, so it is an estimate. The run records are in `runs/`, with
the table of runs in `runs/runs.csv`.

What is open:

- The ECO revision itself (`vlsq_eco`, `vlsq_slice_eco`). Its trial with
  the identity pins misses by 5.2 ps at slice 2, whose request paths carry
  hold buffers that the ECO script must size or bypass
  (`runs/vlsq_eco_trial_2.rst`).
- `make signoff` as one command from a clean checkout. The passing runs
  used its targets step by step in one build folder (the flow stages, then
  `signoff run` of the slice and of the top, then `make own-checks`).
- The VSS drop at the top leaves 0.09 points to its 1.7% share, at slice
  5. Denser M9 straps are the next step if the power grows.
- Two surviving mutants, one in each level's draw: the tracker's
  round-robin start in the slice and the reset value of one generation bit
  at the top. Neither changes anything that the interface specifies (the
  order among loads is free, and the generation bit is only compared with
  itself), so no test at the ports can catch them. The third survivor, a
  queued store missing from `oldest_*`, is caught since `db34227`.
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
| `make place-slice`, `make final-slice`, `make gds-slice` | The slice through placement, routing and GDS |
| `make handoff`, `make handoff-base` | The hand-off views (GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and the SDC of each mode) of both levels, for both revisions or for the base alone, in `build/handoff/` with a manifest |
| `make place-top` and the other top targets in `flow/top/top.mk` | The top level |
| `make eco` | The ECO revision on the routed base: the slice's and the top's ECO scripts, their final databases and GDS, and the request paths of every slice at the revised budgets (`make eco-timing`) |
| `make signoff` | Rebuilds every level of both revisions from the checkout to GDS, runs the four whole sign-off runs (slice, top, slice ECO, top ECO) and the own checks of both revisions (`make own-checks`, `make own-checks-eco`: four-state reset, scan flush, clock skew and insertion across levels, flat timing, and for the ECO the clock wiring against the base); every step runs, and it fails when any of them fails |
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
