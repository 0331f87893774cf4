# Hasselt-PAQ

Hasselt-PAQ is the perceptual quality lookahead engine of a broadcast encoder.
For every 16x16 block of a frame it measures the structural similarity of two
trial encodes against the source and returns one signed QP offset per block, so
that every block reaches one quality target while the frame's mean offset stays
rate neutral. The engine is one flat hard block, level `paq`, on ASAP7 with
seven metal layers (M1 to M7) and a 1.0 GHz core clock, with twelve SRAM macros.

![Routed layout of paq, run r17](runs/paq_routed.png)

The current layout is that of run r17, made with `make flow THREADS=12`
from commit `b06eb81`, whose join takes a clean frame's first beat in the
cycle in which it finds the three starts of frame and discards a frame
broken on its first beat. Its sign-off is **open on one item**: `signoff
run signoff/paq.toml` gives `SIGNOFF OPEN`, every check but `rtl` passing
in both modes (`func` and `shift`) at every corner. The `rtl` check ends
undecided, because its random cycles move nothing behind the two solver
registers that synthesis replaces by a constant. The sign-off command
cannot serve the design there, so the item stands in `signoff/pending`
with a reason that starts with `tool:`, and `make test-retimed` stands in
for it (see Status). Release 1.0 and release 1.0.1 (runs r12 to r15) were
signed off with `SIGNOFF PASS` on the layout before the join's mend, and
`runs/README.rst` lists every run. The block is one flat level, so its
sign-off timing is flat timing.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`) and the
commit at which that run's flow started. Run r17 is `make flow` at
`b06eb81`, then `make views`, `make checks` and the whole sign-off run with
`--record` on its results.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock `clk` at SS (0.63 V, 100 C) | 1.0 GHz | sign-off setup +7.8 ps at SS (+184.9 ps at TT, +242.4 ps at FF) | r17 | `b06eb81` |
| Fabric clock `hclk` | 400 MHz | met in sign-off timing | r17 | `b06eb81` |
| Hold, every mode and corner | 0 ps or more | sign-off hold +5.4 ps at FF (+7.1 ps at TT, +11.0 ps at SS) | r17 | `b06eb81` |
| Timing with the top's feedthroughs | setup and hold at least 0 with a wire on every reserved M7 track | flow's extraction: setup +1.4 ps at the slow corner, hold +6.1 ps at the fast corner (0.4 ps of setup lost to the wires); `make checks` fails on a negative slack | r17, `make feedthrough-timing` | `b06eb81` |
| Instances | about 50,000 planned, 150,000 allowed by the size check | 87,337 synthesized cells | r17 | `b06eb81` |
| Ingest lanes | 4 to 8, nearest 50,000 instances | 4 | r01 | `521a02e` |
| Outline | W = 1.25 H, 46% starting utilization | die 231.525 x 185.220 um (frozen; sign-off die_area_um2 42,883, die_aspect 1.25) | r17 | `b06eb81` |
| Layers | M1 to M7, reserved M7 tracks free | routed DEF, GDS and abstract clean on every reserved track and above M7 | r17, `make checks` | `b06eb81` |
| Vt | SLVT at most 32% of instances | 10.8% of the routed instances | r17, `make checks` | `b06eb81` |
| Routing, DRC and LVS | no violation; no DRC class beyond a stock block's | sign-off routing, drc and lvs clean | r17 | `b06eb81` |
| Data slew | at most 320 ps | 288 ps at worst (sign-off electrical check) | r17 | `b06eb81` |
| Supply drop | at most 3% (locked limit), fed at the die-edge strap ends | 2.85% on VDD (19.9 mV), 2.96% on VSS (20.7 mV) | r17 | `b06eb81` |
| Clock-pin slew and port skew | at most 60 ps at TT; port registers within 50 ps of the mean | clock-pin slew 27.1 ps at TT; port skew 35.1 ps on clk at SS (0 of 1,079 port registers over 50 ps), 7.4 ps on hclk | r17 | `b06eb81` |
| Power | (estimate) | 85.69 mW at TT | r17 | `b06eb81` |
| Ingest | 518,400 lane-cycles per 960x540 frame | 129,598 cycles x 4 lanes = 518,392; every frame sent back to back with a free map at most 129,600 (bench check) | r17 sign-off bench (`test=workload`) | `b06eb81` |
| Solve | 3,500 cycles or fewer | 3,476 (upper bound, includes the pipeline after the last beat) | r17 sign-off bench (`test=workload`) | `b06eb81` |
| Solve of the largest frame (1,024x512, 2,048 blocks) | 3,500 cycles or fewer | 3,489 (counted as the solve above) | r17 sign-off bench (`test=largest`) | `b06eb81` |
| Sustained frame | ingest plus at most 3,500, from the cycle after the previous frame's last beat | 129,600 cycles, the ingest time | r17 sign-off bench (`test=workload`) | `b06eb81` |

Layout, timing and bench figures come from run r17's whole sign-off and
from `make checks` on its results, as its record in `runs/` gives them;
`runs/signoff.csv` holds r17's recorded figures.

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
coverage reaches 99.66% of lines and 99.70% of branches in r17's sign-off;
the sign-off's faults check plants two seeded one-line RTL faults, which the
context and geometry runs reject, run r18),
the seven-layer technology set-up, the floorplan, scan insertion in eight
chains, the clock trees, global and detailed routing, the power grid within
the drop limit, the ECO stages, the hand-off views (with and without the
top's feedthrough wires) and the project's own checks, all in run r17.

Open:

- Sign-off's `rtl` check is undecided on the points behind the solver's two mask bits that synthesis replaces by a constant 1, since its random cycles never make the solver read (runs r17 and its repeat). The row `paq:rtl:run` in `signoff/pending` holds it, with a reason that starts with `tool:`, so the verdict is `SIGNOFF OPEN`, not `SIGNOFF PASS`. `make test-retimed` (part of `make test`) stands in: it checks on the RTL, over the bench's workload, largest and framing runs, that both bits are 1 wherever they are read, and it rejects a copy that loads bit 0 of the last mask with 0 (run r17 record, section 6).
- Three control-logic mutants survive (95, 99 and 106); the Hasselt-PAQ Verification Plan, section 6.1, gives the reason for each.
- Both equivalence checks compare only with `scan_en` and `test_mode` at 0. The scan flush simulation of `make checks` shifts patterns through each of the eight chains of the final netlist; scan capture is not compared.
- Sign-off's DRC deck ran on 92 of the die's 456 windows, and 142,663 markers lie in 14 rules that stock blocks break too, which it does not judge.
- The ECO hold stage's router ended with 217 markers of the clock trees' double-spacing rule on M1 and M2 (gaps of 18 to 27 nm to the rails, at or above the LEF's spacing); sign-off's routing check holds such nets to the LEF's spacing and found none (run r17 record, section 7).
- The macros have typical timing and power views only, so every macro path and the power, supply current and drop are estimates (integration notes, section 9). The drop on VSS, 2.96%, is 0.04% of the supply under its limit.
- Setup at SS, +7.8 ps, and the flow's +1.4 ps with the feedthrough wires are the smallest margins; the worst paths are the solver lanes' multiplies under their gated clock tree (run r17 record, section 4).

## RTL freeze

The RTL is frozen for closure. The last RTL change is commit "Join: pop
the start-of-frame heads on a break at the first beat, and start a clean
frame in the hunt cycle" (`b06eb81`), whose reasons and runs are written up
in `runs/r17_join_mend.rst`. The change before it, "Contrast denominator by
carry-save and carry-select" (`3fe85dc`), was called for by run r11's
sign-off setup miss and is proven by `make test-equiv`. The outline is frozen in `flow/config.mk` with the figures of run
r05. Sign-off measures it as `die_area_um2` = 42,883 and `core_area_um2` =
41,973 (runs r07 to r17). The locked limits hold the outline as two goals,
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
| `tb/`, `tests/` | top-level testbench, model tests, the case generator and its generated cases, scan flush and four-state reset simulations, the solver mask check, the seeded RTL faults (patches in `tests/cases`) of the sign-off's faults check |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, seven-layer technology generator, floorplan check, physical checks (`flow/checks/`) |
| `signoff/` | sign-off configuration, locked limits and the pending list (`signoff/pending`, one row since run r17) |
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
| `make test` | the test command: model tests, the proof of the carry-save contrast denominator (`make test-equiv`: the RTL block against its one-line reference, and a seeded fault that it must reject), the four-state reset simulation on the RTL and on two seeded reset faults that it must reject (`make test-reset`), the physical checks on their own cases, then `signoff run signoff/paq.toml --only lock,design,bench,mutants,coverage,faults` (goals are judged by the whole run only; the faults check plants the two seeded RTL faults of the sign-off configuration, each of which a named bench run must reject) beside the solver mask check (`make test-retimed`) and the flow through global placement (without the placer's timing-driven passes, to keep CI near 20 minutes), `signoff run --early` on that database and the floorplan check |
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
| `make test-retimed` | the solver's two mask bits that synthesis replaces by a constant, checked on the RTL over the bench's workload, largest and framing runs, and a seeded fault that the check must reject (part of `make test`; it stands in for the undecided points of sign-off's rtl check) |
| `make test-feedthrough` | the feedthrough timing on the final layout with a 900 ps `clk`, which must fail at the slow corner (needs the final database, so CI does not run it) |
| `make check-floorplan` | floorplan, pin, layer, keep-out and M7 reservation targets on the placed database |
| `make timing-summary STAGE=3_place` | failing endpoints by unit at a stage |
| `make image` | the layout picture of the final database |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/expected.hex` from `tests/cases/frames.lst` |

`build/` holds every result and is not committed. The thread count of the
flow is pinned by `THREADS`, 8 by default, so runs repeat exactly at a given
count. Every release was built with `THREADS=12`.
