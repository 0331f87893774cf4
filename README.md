# Hasselt-PAQ

Hasselt-PAQ is the perceptual quality lookahead engine of a broadcast encoder.
For every 16x16 block of a frame it measures the structural similarity of two
trial encodes against the source and returns one signed QP offset per block, so
that every block reaches one quality target while the frame's mean offset stays
rate neutral. The engine is one flat hard block, level `paq`, on ASAP7 with
seven metal layers (M1 to M7) and a 1.0 GHz core clock, with twelve SRAM macros.

![Routed layout of paq, run r12](runs/paq_routed.png)

The block is **signed off** at level `paq`: `SIGNOFF PASS`, 29 checks
passed and five not applicable (frozen, antenna, rebuilt, levels, faults),
in both modes (`func` and `shift`) at every corner. Run r12 is `make
signoff` from a clean clone at `c2be69d`: every real check of its sign-off
passed, and it failed only on the pending rows of setup, hold and port skew,
which had nothing left under them. The rows were removed at `d864b46`,
where no input of the flow, the views or the checks had changed, and the
sign-off step ran again on r12's results, once as `make signoff` runs it
and once with `--release`; both gave `SIGNOFF PASS`. Run r13 then ran the
whole flow, the views and the checks again from a clean clone at
`d864b46` and repeated r12 exactly (the same final DEF, netlist and
abstract, byte for byte); its sign-off with `--release` gave `SIGNOFF
PASS` with r12's figures. The earlier runs took
the design there: r05 was the first full pass, r08 the first `make signoff`
from a clean checkout (`SIGNOFF FAIL`, 20 checks passed), r09 to r11 the
grid, tree, hold and ECO fixes, and r12 the RTL change of the contrast
denominator and the port balance (see `runs/README.rst`). Release 1.0.1
keeps that layout and was signed off again in run r15 (`SIGNOFF PASS`,
29 passed, with `--release`), judged by a bench that also measures the
sustained frame from the end of the frame before and the solve of the
largest frame. The block is one
flat level, so its sign-off timing is flat timing.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`) and the
commit at which that run's flow started. Run r12 is one `make signoff` from
a clean clone at `c2be69d`; its sign-off step was run again at `d864b46`
with the same figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk` at SS (0.63 V, 100 C) | 1.0 GHz | sign-off setup +13.9 ps at SS (+170.8 ps at TT, +236.5 ps at FF) | r12 | `c2be69d` |
| Fabric clock `hclk` | 400 MHz | met in sign-off timing | r12 | `c2be69d` |
| Hold, every mode and corner | 0 ps or more | sign-off hold +3.9 ps at FF (+9.3 ps at TT, +16.8 ps at SS) | r12 | `c2be69d` |
| Timing with the top's feedthroughs | setup and hold at least 0 with a wire on every reserved M7 track | flow's extraction: setup +11.6 ps at the slow corner, hold +6.0 ps at the fast corner (0.1 ps of setup lost to the wires) | r12, `make feedthrough-timing` | `c2be69d` |
| Instances | about 50,000 planned, 150,000 allowed by the size check | 87,493 synthesized cells; 104,167 standard cells in the final layout | r12 | `c2be69d` |
| Ingest lanes | 4 to 8, nearest 50,000 instances | 4 | r01 | `521a02e` |
| Outline | W = 1.25 H, 46% starting utilization | die 231.525 x 185.220 um (frozen; sign-off die_area_um2 42,883, die_aspect 1.25), 46% after global placement, 49.06% final | r12 | `c2be69d` |
| Layers | M1 to M7, reserved M7 tracks free | routed DEF, GDS and abstract clean on every reserved track and above M7 | r12, `make checks` | `c2be69d` |
| Vt | SLVT at most 32% of instances | 9.9% of the routed instances | r12, `make checks` | `c2be69d` |
| Routing, DRC and LVS | no violation; no DRC class beyond a stock block's | sign-off routing, drc and lvs clean; the router had no violation after its 8th pass | r12 | `c2be69d` |
| Data slew | at most 320 ps | 259 ps at worst (sign-off electrical check) | r12 | `c2be69d` |
| Supply drop | at most 3% (locked limit), fed at the die-edge strap ends | 2.85% on VDD (20.0 mV), 2.96% on VSS (20.7 mV) | r12 | `c2be69d` |
| Clock-pin slew and port skew | at most 60 ps at TT; port registers within 50 ps of the mean | clock-pin slew 49.2 ps at TT; port skew 36.4 ps on clk at SS (0 of 1,079 port registers over 50 ps), 6.0 ps on hclk | r12 | `c2be69d` |
| Power | (estimate) | 85.77 mW at TT | r12 | `c2be69d` |
| Ingest | 518,400 lane-cycles per 960x540 frame | 129,600 cycles x 4 lanes = 518,400 | r14 sign-off bench (`test=workload`) | `0ba150c` |
| Solve | 3,500 cycles or fewer | 3,476 (upper bound, includes the pipeline after the last beat) | r14 sign-off bench (`test=workload`) | `0ba150c` |
| Solve of the largest frame (1,024x512, 2,048 blocks) | 3,500 cycles or fewer | 3,489 (counted as the solve above) | r14 sign-off bench (`test=largest`) | `0ba150c` |
| Sustained frame | ingest plus at most 3,500, from the cycle after the previous frame's last beat | ingest plus 2 (129,602 cycles) | r14 sign-off bench (`test=workload`) | `0ba150c` |

Figures from the bench come from the bench check of r14's sign-off on the
RTL, which measured release 1.0 again with the bench of release 1.0.1. Layout and timing figures come from the sign-off runs of the runs named
and from `make checks`, as their records in `runs/` give them;
`runs/signoff.csv` holds r12's recorded figures.

## Release 1.0

| Item | Value |
|---|---|
| Flow, views and checks | run r12, `make signoff THREADS=12` from a clean clone at `c2be69d` |
| Sign-off of the release | `signoff run signoff/paq.toml --release` at `d864b46` on r12's results: `SIGNOFF PASS paq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| Repeat from a clean clone | run r13: `make flow`, `make views` and `make checks` from a clean clone at `d864b46` (THREADS=12), the same final DEF, netlist and abstract as r12; `signoff run signoff/paq.toml --release` on its results: `SIGNOFF PASS`, 29 passed, figures equal to r12's record |
| Commits between | `c2be69d` to `d864b46` changed no input of the flow, the views or the checks (pending rows removed, recorded figures, documents, the port probe, the proof of the contrast denominator); the commits after `d864b46` change documents, runs/, CI's set-up and add `make compare-models`, a report that no stage runs |
| Views | `make views` on r12's final database, listed in the integration notes |
| Misses | none in sign-off; the weaknesses that stay are listed under Status |

## Release 1.0.1

Release 1.0.1 keeps the layout of release 1.0 and measures it with a bench
that also counts the sustained frame from the end of the frame before and
solves the largest frame (1,024x512). It adds the lane count as a define
for the derivative `paq8`, the supply current of each pin edge from the
sign-off drop analysis, and the size by unit of the release RTL.

| Item | Value |
|---|---|
| Layout | release 1.0's (runs r12 and r13); the synthesized netlist is unchanged, `1_2_yosys.v` has the same MD5 before and after the define was added |
| Whole sign-off | run r14 at `0ba150c` on run r13's results: every check passed but the record, which lacked the two new figures; the run with `--record` then gave `SIGNOFF PASS paq: 28 passed` |
| Release sign-off | run r15, `signoff run signoff/paq.toml -j 8 --release` at `862e58e` on run r13's results: `SIGNOFF PASS paq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, record 25 of 25, `"release": true` |
| Commits after | the README and the run records only |
| Bench at eight lanes | every run passes on the RTL; coverage 99.65% of lines and 99.69% of branches, mutants 30 of 30 and 17 of 20 (trials outside CI, run r14 record) |
| Misses | none at level `paq` |

## Status

Closed: the specification, the bit-exact reference model, the full RTL at
LANES = 4, the top-level bench (all runs pass on the RTL, the mutant check
catches 30 of 30 over all modules and 17 of 20 in control logic, and
coverage reaches 99.65% of lines and 99.70% of branches in r12's sign-off), the seven-layer technology set-up, the
floorplan, scan insertion in eight chains, the clock trees, global and
detailed routing without violation, the power grid within the drop limit,
the ECO stages, the hand-off views (with and without the top's feedthrough
wires) and the project's own checks, all in run r12, and the whole sign-off.

Left open, none of them a sign-off miss:

- Three control-logic mutants survive (95, 99 and 105); the Hasselt-PAQ Verification Plan, section 6.1, gives the reason for each.
- Sign-off's rtl check rests 63 of its 43,910 compare points on 20,000 random cycles instead of a proof, and both equivalence checks compare only with `scan_en` and `test_mode` at 0. The scan flush simulation of `make checks` shifts patterns through each of the eight chains of the final netlist; scan capture is not compared.
- Sign-off's DRC deck ran on 92 of the die's 456 windows, and 142,659 markers lie in 13 rules that stock blocks break too, which it does not judge.
- The macros have typical timing and power views only, so every macro path and the power, supply current and drop are estimates (integration notes, section 9). The drop on VSS, 2.96%, is 0.04% of the supply under its limit.
- At eight lanes (the derivative `paq8`, tried on the RTL only) ingest takes 64,802 cycles, 16 lane-cycles over the 518,400 of the requirements, because the join spends two cycles at each frame's start; four lanes hide them (specification section 4.1, run r14).
- Hold at FF, +3.9 ps, is the smallest margin; the flow's extraction reads hold 1.9 ps better than sign-off (run r12 record, section 7).

## RTL freeze

The RTL is frozen for closure. The last RTL change is commit "Contrast
denominator by carry-save and carry-select" (`3fe85dc`), whose reason was
run r11's sign-off setup miss of 20.6 ps at the contrast denominator's
ripple carry; it is written up in `runs/r12_signoff_pass.rst` and proven
by `make test-equiv`. The change before it, "RTL: carry-select halves for
the moment differences and the sum of squares", was called for by runs r05
and r06. The outline is frozen in `flow/config.mk` with the figures of run
r05. Sign-off measures it as `die_area_um2` = 42,883 and `core_area_um2` =
41,973 (runs r07 to r12). The locked limits hold the outline as two goals,
`die_area_um2` (42,880 to 42,886) and `die_aspect` (1.2495 to 1.2505).
Every goal is judged by the whole sign-off run of `make signoff` only. CI's
bench run leaves the `goals` check out, since it measures no layout figure
and a goal without its figure fails; so the bench goals (cycle counts) are
judged in the whole run as well.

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
| `signoff/` | sign-off configuration and locked limits (no item is pending since run r12) |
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
| `make test` | the test command: model tests, the proof of the carry-save contrast denominator (`make test-equiv`: the RTL block against its one-line reference, and a seeded fault that it must reject), the four-state reset simulation on the RTL and on two seeded reset faults that it must reject (`make test-reset`), the physical checks on their own cases, then `signoff run signoff/paq.toml --only lock,design,bench,mutants,coverage` (goals are judged by the whole run only) beside the flow through global placement (without the placer's timing-driven passes, to keep CI near 20 minutes), `signoff run --early` on that database and the floorplan check |
| `make signoff` | every result from the committed files (`make flow`, then `make views`), the project's own checks (`make checks`) and the whole sign-off run into `build/signoff/paq`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` and `SIGNOFF_ARGS=--release` judges the release bars (the two can't be given together: a release compares its figures with the record) |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, the threshold-voltage ECO, the hold ECO, fill, final report and GDS, each stage from the saved database of the one before |
| `make eco` | threshold-voltage swaps on the routed block for the last slew, setup and hold misses, with the flow's extraction at both corners; no cell moves and no wire changes (part of `make flow`) |
| `make eco-hold` | delay buffers at the hold misses that the swaps leave, legalized with every other cell locked and routed incrementally (part of `make flow` from the commit after run r11) |
| `make synth floorplan place cts route eco eco-hold finish` | the same stages one at a time |
| `make views` | the hand-off views with and without a wire on every reserved M7 track: one extraction for each set, then one session a mode, corner and set, and a check that every view was written (see the integration notes) |
| `make pin-currents` | the supply current of each pin edge and the largest pin of each rail, from the drop analysis of the whole sign-off run (a report; `make signoff` writes it to `build/signoff/pin_currents.txt`) |
| `make unit-sizes` | cells, flip-flops and area of each unit in the synthesized netlist (specification section 1.1) |
| `signoff run signoff/paq.toml --only design,bench -D design=designs/paq8.json --out build/signoff/paq8-bench` | the bench at eight lanes on the RTL of the derivative `paq8`, a trial outside CI |
| `make compare-models` | the worst clock-to-output, input setup and input hold of the timing models with the feedthrough wires against the set without them (a report) |
| `make checks` | the layer and M7 reservation check on the final DEF, GDS and abstract, the SLVT share, the outline and utilization, the scan flush on the final netlist, the four-state reset simulation and the feedthrough timing |
| `make feedthrough-timing` | setup and hold with a wire on every reserved M7 track, against the same layout without them, one session a corner; fails on a negative setup or hold slack with the wires at either corner (part of `make checks`) |
| `make test-feedthrough` | the feedthrough timing on the final layout with a 900 ps `clk`, which must fail at the slow corner (needs the final database, so CI does not run it) |
| `make check-floorplan` | floorplan, pin, layer, keep-out and M7 reservation targets on the placed database |
| `make timing-summary STAGE=3_place` | failing endpoints by unit at a stage |
| `make image` | the layout picture of the final database |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/expected.hex` from `tests/cases/frames.lst` |

`build/` holds every result and is not committed. The thread count of the
flow is pinned by `THREADS`, 8 by default, so runs repeat exactly at a given
count. Every release was built with `THREADS=12`.
