# Hasselt-PAQ

Hasselt-PAQ is the perceptual quality lookahead engine of a broadcast encoder.
For every 16x16 block of a frame it measures the structural similarity of two
trial encodes against the source and returns one signed QP offset per block, so
that every block reaches one quality target while the frame's mean offset stays
rate neutral. The engine is one flat hard block, level `paq`, on ASAP7 with
seven metal layers (M1 to M7) and a 1.0 GHz core clock, with twelve SRAM macros.

![Routed layout of paq](runs/paq_routed.png)

The block is **not signed off**. The first full pass, run r05, took the full
design from the RTL through clock trees, routing and GDS to the hand-off views
and a whole sign-off run in both modes (`func` and `shift`) at every corner.
Every item that fails there stands in `signoff/pending` with its figure and
cause. The block is one flat level, so its sign-off timing is flat timing.

## Targets and results

Each figure names the run that gave it (see `runs/README.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` at SS (0.63 V, 100 C) | 1.0 GHz | setup -0.98 ps at one endpoint in sign-off timing (mode func), every other endpoint met | r05 |
| Fabric clock `hclk` | 400 MHz | met in sign-off timing | r05 |
| Hold, every mode and corner | 0 ps or more | -6.0 ps at one scan path at FF (func and shift), every other endpoint met | r05 |
| Instances | about 50,000 planned, 150,000 allowed by the size check | 86,886 synthesized cells, 103,526 routed (taps included, fill aside) | r05 |
| Ingest lanes | 4 to 8, nearest 50,000 instances | 4 | r01 |
| Outline | W = 1.25 H, 46% starting utilization | die 231.525 x 185.220 um, 46.32% at placement, 48.87% routed | r05 |
| Layers | M1 to M7, reserved M7 tracks free | routed DEF and GDS clean on every reserved track and above M7 | r05, `make checks` |
| Vt | SLVT at most 32% of instances | 10.6% of the routed instances | r05, `make checks` |
| Routing | no violation | 7,888 router violations and 183 shorts at the accumulator column's pins | r05 |
| Ingest | 518,400 lane-cycles per 960x540 frame | 129,600 cycles x 4 lanes = 518,400 | bench `test=workload` |
| Solve | 3,500 cycles or fewer | 3,476 (upper bound, includes the pipeline after the last beat) | bench `test=workload` |
| Sustained frame | ingest plus at most 3,500 | ingest plus 1 | bench `test=workload` |

Figures from the bench come from the bench check of the sign-off on the RTL.
Layout and timing figures come from the sign-off run of run r05 and from
`make checks` on its final database, and are described in
`runs/r05_first_full_pass.rst`.

## Status

Closed: the specification, the bit-exact reference model, the full RTL at
LANES = 4, the top-level bench (all eleven runs pass on the RTL, the mutant
check catches 30 of 30 over all modules and 17 of 20 in control logic, and
coverage reaches 99.7% of lines and 99.7% of branches), the seven-layer
technology set-up, the floorplan, scan insertion in eight chains, the clock
trees, global routing without overflow, the hand-off views and the project's
own checks.

Open, from run r05 (see `runs/r05_first_full_pass.rst` and `signoff/pending`):

- Sign-off timing misses at two places: setup by 0.98 ps at one endpoint (`u_similarity.moment_cov[31]`, a 33-bit subtraction that the netlist holds as a chain of majority cells) and hold by 6.0 ps at one scan path at FF in both modes.
- The detailed router was stopped after two passes and left 7,888 violations, nearly all at the pins of the abutted accumulator column. LVS finds 183 shorts there. The column needs a wider pin channel without core straps.
- Timing with the top's feedthroughs on the reserved M7 tracks has a script (`make feedthrough-timing`) but no figure in the record yet.
- Eight port registers of the offset packer sit on a late clk branch, 74 ps after the mean at SS (bound 50 ps).
- The sign-off items still running when this README was written are named in the run record.

RTL freeze is not declared. The first full pass calls for RTL changes on the
slowest carry chains and for a new floorplan around the accumulator column,
so the outline below is the one measured in this pass and not yet frozen:

| Item | Value | Run |
|---|---|---|
| die | 231.525 x 185.220 um | r05 |
| die area | 42,883.06 um2 | r05 |
| core area | 41,972.73 um2 | r05 |
| utilization at the first placement | 46.32% (standard cells and macros over the core) | r05 |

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
| `make test` | the test command: model tests, the physical checks on their own cases, then `signoff run signoff/paq.toml --only lock,design,bench,goals,mutants,coverage` beside the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make signoff` | every result from the committed files (`make flow`, then `make views`), the project's own checks (`make checks`) and the whole sign-off run into `build/signoff/paq`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make flow` | synthesis, floorplan, placement, clock trees, routing, fill, final report and GDS, each stage from the saved database of the one before |
| `make synth floorplan place cts route finish` | the same stages one at a time |
| `make views` | the hand-off views, one session a mode and corner (see the integration notes) |
| `make checks` | the layer and M7 reservation check on the final DEF, GDS and abstract, the SLVT share, the outline and utilization, the scan flush on the final netlist and the four-state reset simulation |
| `make feedthrough-timing` | setup and hold with a wire on every reserved M7 track, against the same layout without them |
| `make check-floorplan` | floorplan, pin, layer, keep-out and M7 reservation targets on the placed database |
| `make timing-summary STAGE=3_place` | failing endpoints by unit at a stage |
| `make image` | the layout picture of the final database |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/expected.hex` from `tests/cases/frames.lst` |

`build/` holds every result and is not committed. The thread count of the
flow is pinned by `THREADS` (8), so runs repeat exactly.
