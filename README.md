# Hasselt-PAQ

Hasselt-PAQ is the perceptual quality lookahead engine of a broadcast encoder.
For every 16x16 block of a frame it measures the structural similarity of two
trial encodes against the source and returns one signed QP offset per block, so
that every block reaches one quality target while the frame's mean offset stays
rate neutral. The engine is one flat hard block, level `paq`, on ASAP7 with
seven metal layers (M1 to M7) and a 1.0 GHz core clock, with twelve SRAM macros.

![Routed layout of paq, run r08](runs/paq_routed.png)

The block is **not signed off**. The first full pass, run r05, took the full
design from the RTL through clock trees, routing and GDS to the hand-off views
and a whole sign-off run in both modes (`func` and `shift`) at every corner.
Runs r06 and r07 then routed the block without a single router violation,
after the accumulator column was put on the M4 track grid; r07 is the first
run on the frozen RTL. Run r08 is `make signoff` from a clean checkout: the
flow, the views, the project's checks (all pass) and the whole sign-off run
(`SIGNOFF FAIL`, with the misses below). Every item that fails in sign-off
stands in `signoff/pending` with its figure and cause. The block is one flat
level, so its sign-off timing is flat timing.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` at SS (0.63 V, 100 C) | 1.0 GHz | sign-off timing: setup met, worst +1.7 ps, in both modes at every corner | r08 |
| Fabric clock `hclk` | 400 MHz | met in sign-off timing | r05 |
| Hold, every mode and corner | 0 ps or more | sign-off timing: -5.63 ps at three inputs of map bank 2 at FF (func and shift), every other endpoint met; -0.54 ps at one with the ECO's macro clock phase on a copy of the route | r08 |
| Instances | about 50,000 planned, 150,000 allowed by the size check | 86,648 synthesized cells; 103,573 cells in the final layout | r08 |
| Ingest lanes | 4 to 8, nearest 50,000 instances | 4 | r01 |
| Outline | W = 1.25 H, 46% starting utilization | die 231.525 x 185.220 um (frozen), 46.32% at placement (r05), 45.60% (r07) | r05, r07 |
| Layers | M1 to M7, reserved M7 tracks free | routed DEF, GDS and abstract clean on every reserved track and above M7 | r08, `make checks` |
| Vt | SLVT at most 32% of instances | 10.2% of the routed instances | r08, `make checks` |
| Routing | no violation | 0 router violations and 0 antenna violations after 8 passes; sign-off routing check passes | r06, r07, r08 |
| Supply drop | at most 3% (locked limit), fed at the die-edge strap ends | 5.03% on VDD, 5.09% on VSS at the accumulator macros | r08 |
| Clock-pin slew and port skew | at most 60 ps at TT; port registers within 50 ps of the mean | 30 clock pins up to 141.4 ps and one port register 62.0 ps late, on one leaf net of the solver's gated clock | r08 |
| Ingest | 518,400 lane-cycles per 960x540 frame | 129,600 cycles x 4 lanes = 518,400 | bench `test=workload` |
| Solve | 3,500 cycles or fewer | 3,476 (upper bound, includes the pipeline after the last beat) | bench `test=workload` |
| Sustained frame | ingest plus at most 3,500 | ingest plus 1 | bench `test=workload` |

Figures from the bench come from the bench check of the sign-off on the RTL.
Layout and timing figures of r05 and r08 come from their sign-off runs and
from `make checks`; those of r06 and r07 from the flow's logs and from the
sign-off runs described in `runs/r06_column_on_track.rst` and
`runs/r07_frozen_rtl.rst`; r08's in `runs/r08_clean_checkout.rst`.

## Status

Closed: the specification, the bit-exact reference model, the full RTL at
LANES = 4, the top-level bench (all eleven runs pass on the RTL, the mutant
check catches 30 of 30 over all modules and 17 of 20 in control logic, and
coverage reaches 99.7% of lines and 99.7% of branches), the seven-layer
technology set-up, the floorplan, scan insertion in eight chains, the clock
trees, global and detailed routing without violation, the hand-off views and
the project's own checks.

Open (see `runs/r08_clean_checkout.rst` and `signoff/pending`):

- Run r08, `make signoff` from a clean checkout, gave `SIGNOFF FAIL` with these misses, each in `signoff/pending`: hold -5.63 ps at three inputs of map bank 2 (FF, both modes); 18 pins of one 84-load net up to 331.6 ps of slew at FF (limit 320); one port register 62.0 ps after the clk mean and 30 clock pins up to 141.4 ps of slew at TT on the leaf net that the port balance loaded; supply drop 5.03% and 5.09% (limit 3%) at the accumulator macros; and lvs, drc and routing misses (12 wire ends missing from the GDS, 24,571 V1 enclosure markers, 31,429 M2 minimum-area markers and corner spacing markers) that came from the ECO stage writing its own session's database, whose extraction had rewritten the router's wires.
- Since r08, the ECO stage only lists its swaps, and `flow/scripts/eco_apply.tcl` makes them on the router's own database; a macro clock phase mends most of the bank hold (-0.54 ps on a copy of r08's route). Neither has had a whole `make signoff` run yet.
- The timing ECO stage (`make eco`, part of `make flow`) swaps cells between their LVT and SLVT flavours on the routed database, so that no wire changes. Placement-based repair with a new detailed route was dropped: on r06 and r07 the router routed every net again over the existing wires (about two million violations in its first pass).
- Equivalence, the RTL comparison, the gate-level runs and power pass on r08; on r07 they failed because the tree's port balance had moved 36 solver registers across clock gates, which is fixed.
- Timing with the top's feedthroughs on the reserved M7 tracks: 0.4 ps of setup at the slow corner and 0.3 ps of hold at the fast one on r08's layout, with no slack left to cover them (see `signoff/pending`).
- On a copy of r08's route with the current ECO, sign-off's lvs and routing pass and hold is -0.54 ps; drc was not run on it.

## RTL freeze

The RTL is frozen for closure at the commit "RTL: carry-select halves for the
moment differences and the sum of squares", the last RTL change, which runs
r05 and r06 called for (the covariance difference missed setup by 0.98 ps in
r05's sign-off and held the global-route repair of r06 at -51.3 ps). The
outline is frozen in `flow/config.mk` with the figures of run r05. Sign-off
measures it as `die_area_um2` = 42,883 and `core_area_um2` = 41,973 (run r07).
The locked limits hold the outline as two goals, `die_area_um2` (42,880 to
42,886) and `die_aspect` (1.2495 to 1.2505). Every goal is judged by the whole
sign-off run of `make signoff` only. CI's bench run leaves the `goals` check
out, since it measures no layout figure and a goal without its figure fails;
so the bench goals (cycle counts) are judged in the whole run as well.

| Item | Value | Run |
|---|---|---|
| die | 231.525 x 185.220 um | r05 |
| die area | 42,883.06 um2 | r05 |
| core | 229.284 x 183.060 um, 41,972.73 um2 | r05 |
| utilization at the first placement | 46.32% (standard cells and macros over the core); 45.60% in r07 on the frozen RTL | r05, r07 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | Verilog of every unit, one module per file; `rtl/macros/` holds the SRAM models and the clock-gate cell model |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | top-level testbench, model tests, the case generator and its generated cases, scan flush and four-state reset simulations |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, seven-layer technology generator, floorplan check, physical checks (`flow/checks/`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed tools below. From a package registry it takes
only pytest and, where the Python in use lacks it, the klayout module.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys | synthesis, floorplan, placement, clock trees, routing, views |
| KLayout and its Python module | GDS merge, layer check on the GDS |
| Verilator, Icarus Verilog | bench (through `signoff`), scan flush and four-state reset simulations |
| Python 3 with pytest | reference model and its tests, case generator, physical checks |

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the physical checks on their own cases, then `signoff run signoff/paq.toml --only lock,design,bench,mutants,coverage` (goals are judged by the whole run only) beside the flow through global placement (without the placer's timing-driven passes, to keep CI near 20 minutes), `signoff run --early` on that database and the floorplan check |
| `make signoff` | every result from the committed files (`make flow`, then `make views`), the project's own checks (`make checks`) and the whole sign-off run into `build/signoff/paq`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, the threshold-voltage ECO, fill, final report and GDS, each stage from the saved database of the one before |
| `make eco` | threshold-voltage swaps on the routed block for the last slew, setup and hold misses, with the flow's extraction at both corners; no cell moves and no wire changes (part of `make flow`) |
| `make synth floorplan place cts route eco finish` | the same stages one at a time |
| `make views` | the hand-off views with and without a wire on every reserved M7 track: one extraction for each set, then one session a mode, corner and set, and a check that every view was written (see the integration notes) |
| `make checks` | the layer and M7 reservation check on the final DEF, GDS and abstract, the SLVT share, the outline and utilization, the scan flush on the final netlist and the four-state reset simulation |
| `make feedthrough-timing` | setup and hold with a wire on every reserved M7 track, against the same layout without them |
| `make check-floorplan` | floorplan, pin, layer, keep-out and M7 reservation targets on the placed database |
| `make timing-summary STAGE=3_place` | failing endpoints by unit at a stage |
| `make image` | the layout picture of the final database |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/expected.hex` from `tests/cases/frames.lst` |

`build/` holds every result and is not committed. The thread count of the
flow is pinned by `THREADS` (8), so runs repeat exactly.
