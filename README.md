# Hasselt-PAQ

Hasselt-PAQ is the perceptual quality lookahead engine of a broadcast encoder.
For every 16x16 block of a frame it measures the structural similarity of two
trial encodes against the source and returns one signed QP offset per block, so
that every block reaches one quality target while the frame's mean offset stays
rate neutral. The engine is one flat hard block, level `paq`, on ASAP7 with
seven metal layers (M1 to M7) and a 1.0 GHz core clock, with twelve SRAM macros.

![Routed layout of paq, run r11](runs/paq_routed.png)

The block is **not signed off**. The first full pass, run r05, took the full
design from the RTL through clock trees, routing and GDS to the hand-off views
and a whole sign-off run in both modes (`func` and `shift`) at every corner.
Run r08 is `make signoff` from a clean checkout (`SIGNOFF FAIL`, 20 checks
passed). Run r09 tried the fixes for its misses, a denser grid at placement
and the tree, hold, fanout and ECO fixes in a staged trial on r08's grid.
Run r10 took the denser grid through `make signoff` from a clean clone as far
as detailed routing, which did not converge over the accumulator column.
Run r11 is `make signoff` from a clean clone with the M6 straps widened on
r08's pitch (`SIGNOFF FAIL`, 23 checks passed): routing, DRC, LVS, the supply
drop and the clock-pin slew pass, and three misses stand, setup by 20.6 ps,
hold by 12.2 ps at one scan input and port skew by 11.2 ps. Every item that
fails in sign-off stands in `signoff/pending` with its figure and cause. The block is one flat level, so its sign-off timing is flat
timing.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`) and the
commit at which that run's flow started. Run r11 is one `make signoff` from
a clean clone at `9d2fc0a`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk` at SS (0.63 V, 100 C) | 1.0 GHz | sign-off timing: -20.6 ps at the similarity unit's ripple carry (2 endpoints) | r11 | `9d2fc0a` |
| Fabric clock `hclk` | 400 MHz | met in sign-off timing | r11 | `9d2fc0a` |
| Hold, every mode and corner | 0 ps or more | sign-off timing: -12.2 ps at FF (-9.1 ps at SS, -9.9 ps at TT) at one endpoint, `scan_in[0]` to the first register of scan chain 0; the ECO hold stage, not yet in a whole run, read +3.1 ps on r11's own database in a partial sign-off run | r11 | `9d2fc0a` |
| Instances | about 50,000 planned, 150,000 allowed by the size check | 86,636 synthesized cells; 104,281 standard cells in the final layout | r11 | `9d2fc0a` |
| Ingest lanes | 4 to 8, nearest 50,000 instances | 4 | r01 | `521a02e` |
| Outline | W = 1.25 H, 46% starting utilization | die 231.525 x 185.220 um (frozen; sign-off die_area_um2 42,883, die_aspect 1.25), 46% after global placement, 49.01% final | r11 | `9d2fc0a` |
| Layers | M1 to M7, reserved M7 tracks free | routed DEF, GDS and abstract clean on every reserved track and above M7 | r11, `make checks` | `9d2fc0a` |
| Vt | SLVT at most 32% of instances | 10.2% of the routed instances | r11, `make checks` | `9d2fc0a` |
| Routing, DRC and LVS | no violation; no DRC class beyond a stock block's | sign-off routing, drc and lvs clean; the router had no violation after its 8th pass | r11 | `9d2fc0a` |
| Data slew | at most 320 ps | sign-off electrical check clean | r11 | `9d2fc0a` |
| Supply drop | at most 3% (locked limit), fed at the die-edge strap ends | 2.85% on VDD (20.0 mV), 2.96% on VSS (20.7 mV) | r11 | `9d2fc0a` |
| Clock-pin slew and port skew | at most 60 ps at TT; port registers within 50 ps of the mean | clock-pin slew within the limit; 8 of 1,079 port registers over 50 ps, up to 61.2 ps (`u_solver.u_packer.valid[0]`) | r11 | `9d2fc0a` |
| Power | (estimate) | 85.83 mW at TT | r11 | `9d2fc0a` |
| Ingest | 518,400 lane-cycles per 960x540 frame | 129,600 cycles x 4 lanes = 518,400 | bench `test=workload` | `81d63ef` |
| Solve | 3,500 cycles or fewer | 3,476 (upper bound, includes the pipeline after the last beat) | bench `test=workload` | `81d63ef` |
| Sustained frame | ingest plus at most 3,500 | ingest plus 1 | bench `test=workload` | `81d63ef` |

Figures from the bench come from the bench check of the sign-off on the RTL.
Layout and timing figures come from the sign-off runs of the runs named and
from `make checks`, as their records in `runs/` give them.

## Status

Closed: the specification, the bit-exact reference model, the full RTL at
LANES = 4, the top-level bench (all eleven runs pass on the RTL, the mutant
check catches 30 of 30 over all modules and 17 of 20 in control logic, and
coverage reaches 99.7% of lines and 99.7% of branches), the seven-layer
technology set-up, the floorplan, scan insertion in eight chains, the clock
trees, global and detailed routing without violation, the power grid within
the drop limit, the hand-off views (with and without the top's feedthrough
wires) and the project's own checks, all in run r11.

Open (see `runs/r11_wide_straps.rst` and `signoff/pending`):

- Setup: -20.6 ps at two endpoints of the similarity unit's ripple carry (`u_similarity.moment_vt[2]` to `ratio_cden[31]`). The similarity tree is balanced within its branches (their means lie within 17 ps); the rest of the gap is the timing derate on the clock path that launch and capture do not share, and the path has 25 majority stages.
- Hold: -12.2 ps at FF at one endpoint, `scan_in[0]` into the first register of scan chain 0, which no flavour swap can slow. The ECO hold stage (`make eco-hold`, delay buffers placed and routed incrementally on the routed block) came in after run r11's flow started. On r11's own routed database, a partial sign-off run then read hold at +3.1 ps at every mode and corner, with lvs, routing and the sampled DRC windows clean; the router stopped once on a pin without an access point and needed a second run. The stage has not run in a whole `make signoff` yet.
- Port skew: 8 of 1,079 port registers more than 50 ps from the clk mean (61.2 ps at `u_solver.u_packer.valid[0]`). The port leaf buffers moved 24 of 39 late solver registers; 15 lie in a region whose leaf buffers are all late, more than 50 um from an on-time feed.
- Timing with the top's feedthroughs on the reserved M7 tracks costs 0.7 ps of setup at the slow corner (run r11), which setup can't cover while its miss stands.
- No release 1.0: no whole run has given `SIGNOFF PASS`.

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
| `make test` | the test command: model tests, the proof of the carry-save contrast denominator (`make test-equiv`: the RTL block against its one-line reference, and a seeded fault that it must reject), the physical checks on their own cases, then `signoff run signoff/paq.toml --only lock,design,bench,mutants,coverage` (goals are judged by the whole run only) beside the flow through global placement (without the placer's timing-driven passes, to keep CI near 20 minutes), `signoff run --early` on that database and the floorplan check |
| `make signoff` | every result from the committed files (`make flow`, then `make views`), the project's own checks (`make checks`) and the whole sign-off run into `build/signoff/paq`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, the threshold-voltage ECO, the hold ECO, fill, final report and GDS, each stage from the saved database of the one before |
| `make eco` | threshold-voltage swaps on the routed block for the last slew, setup and hold misses, with the flow's extraction at both corners; no cell moves and no wire changes (part of `make flow`) |
| `make eco-hold` | delay buffers at the hold misses that the swaps leave, legalized with every other cell locked and routed incrementally (part of `make flow` from the commit after run r11) |
| `make synth floorplan place cts route eco eco-hold finish` | the same stages one at a time |
| `make views` | the hand-off views with and without a wire on every reserved M7 track: one extraction for each set, then one session a mode, corner and set, and a check that every view was written (see the integration notes) |
| `make checks` | the layer and M7 reservation check on the final DEF, GDS and abstract, the SLVT share, the outline and utilization, the scan flush on the final netlist and the four-state reset simulation |
| `make feedthrough-timing` | setup and hold with a wire on every reserved M7 track, against the same layout without them |
| `make check-floorplan` | floorplan, pin, layer, keep-out and M7 reservation targets on the placed database |
| `make timing-summary STAGE=3_place` | failing endpoints by unit at a stage |
| `make image` | the layout picture of the final database |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/expected.hex` from `tests/cases/frames.lst` |

`build/` holds every result and is not committed. The thread count of the
flow is pinned by `THREADS` (8), so runs repeat exactly.
