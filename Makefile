# ----------------------------------------------------------------------------
# Makefile : build targets of Hasselt-PAQ
# ----------------------------------------------------------------------------

THREADS       ?= 8
PYTHON        ?= python3

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

FLOW_WORK     := $(CURDIR)/build/flow
PLATFORM_COPY := $(CURDIR)/build/platform/asap7
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/paq/base
FLOW_OBJECTS  := $(FLOW_WORK)/objects/asap7/paq/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/paq/base

# The platform sets DONT_USE_CELLS after the design settings, so the
# list is given on the command line. DFFHQx4 is added because it has no
# scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Flow steps run one at a time even under make -j, because the step
# targets of the flow carry no dependencies between them.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(FLOW_WORK) \
        NUM_CORES=$(THREADS) \
        DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: flow-home tech synth floorplan place place-global check-floorplan

tech: flow-home $(PLATFORM_COPY)/config.mk

flow-home:
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME must point at the OpenROAD-flow-scripts flow directory"; exit 1; }

$(PLATFORM_COPY)/config.mk: flow/tech/make_tech.py
	$(PYTHON) flow/tech/make_tech.py --source $(FLOW_HOME)/platforms/asap7 --output $(PLATFORM_COPY)

synth: tech
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: tech
	@test -f $(FLOW_RESULTS)/1_synth.odb || { echo "floorplan: no 1_synth.odb, run make synth first"; exit 1; }
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

place: tech
	@test -f $(FLOW_RESULTS)/2_floorplan.odb || { echo "place: no 2_floorplan.odb, run make floorplan first"; exit 1; }
	$(ORFS) clean_place
	$(ORFS) do-place

# Global placement alone, with the scan chains stitched, as CI runs it
place-global: tech
	@test -f $(FLOW_RESULTS)/2_floorplan.odb || { echo "place-global: no 2_floorplan.odb, run make floorplan first"; exit 1; }
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: cts route eco eco-hold finish gds flow

cts: tech
	@test -f $(FLOW_RESULTS)/3_place.odb || { echo "cts: no 3_place.odb, run make place first"; exit 1; }
	$(ORFS) clean_cts
	$(ORFS) do-cts

route: tech
	@test -f $(FLOW_RESULTS)/4_cts.odb || { echo "route: no 4_cts.odb, run make cts first"; exit 1; }
	$(ORFS) clean_route
	rm -f $(FLOW_RESULTS)/5_route_pre_eco.*
	$(ORFS) do-route

# Threshold-voltage ECO on the routed block (flow/scripts/eco.tcl): the last
# slew, setup and hold misses are mended by swapping cells between their LVT
# and SLVT flavours, which share footprint and pins, so that the routing
# stays. The router's own database is kept as 5_route_pre_eco.odb; eco.tcl
# lists the swaps, and eco_apply.tcl makes them on that database and writes
# 5_route.odb for the finish, since the ECO session's extraction rewrites
# the wires it holds.
eco: tech
	@test -f $(FLOW_RESULTS)/5_route.odb || { echo "eco: no 5_route.odb, run make route first"; exit 1; }
	test -f $(FLOW_RESULTS)/5_route_pre_eco.odb || { \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_pre_eco.sdc; }
	rm -f $(FLOW_RESULTS)/5_4_eco_swaps.txt $(FLOW_RESULTS)/5_route_pre_hold.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply

# Delay buffers at the hold misses that the swaps leave (flow/scripts/
# eco_hold.tcl), legalized and routed incrementally on the routed block.
# The swapped database is kept as 5_route_pre_hold.odb, so that the stage
# can run again from it.
eco-hold: tech
	@test -f $(FLOW_RESULTS)/5_route.odb || { echo "eco-hold: no 5_route.odb, run make eco first"; exit 1; }
	test -f $(FLOW_RESULTS)/5_route_pre_hold.odb || { \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_hold.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_pre_hold.sdc; }
	rm -f $(FLOW_RESULTS)/5_6_eco_hold.*
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold
	cp $(FLOW_RESULTS)/5_6_eco_hold.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_6_eco_hold.sdc $(FLOW_RESULTS)/5_route.sdc

finish: tech
	@test -f $(FLOW_RESULTS)/5_route.odb || { echo "finish: no 5_route.odb, run make route first"; exit 1; }
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

# Every stage from the RTL to the GDS, in order
flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) eco-hold
	$(MAKE) finish

.PHONY: views check-views

# Hand-off views. The main Liberty models and paq.spef carry a wire on every
# reserved M7 track, as the top's feedthroughs will be, and the _nofeed set
# leaves the tracks empty. Each set is extracted once, then timed in one
# session for each mode and corner.
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DIR     ?= $(FLOW_RESULTS)/views
VIEWS_MODES   := func shift
VIEWS_CORNERS := slow fast typical
VIEWS_FILES   := paq.lef paq.v paq_phys.v paq.spef paq_nofeed.spef \
                 $(foreach mode,$(VIEWS_MODES),paq_$(mode).sdc \
                   $(foreach corner,$(VIEWS_CORNERS),paq_$(mode)_$(corner).lib paq_$(mode)_$(corner)_nofeed.lib))

# Old views are removed first, so that check-views sees this run's files
# only. The nofeed set comes first, because the feed extraction compares its
# capacitance with the nofeed one.
views: flow-home
	@test -f $(VIEWS_ODB) || { echo "views: no $(VIEWS_ODB)"; exit 1; }
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(FLOW_REPORTS)/views_spef_*.rpt
	for feed in nofeed feed; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_spef.tcl CORNERS=slow VIEWS_FEED=$$feed \
	    VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	    RUN_LOG_NAME_STEM=views_spef_$$feed || exit 1; \
	  for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	        CORNERS=$$corner VIEWS_MODE=$$mode VIEWS_FEED=$$feed \
	        VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	        RUN_LOG_NAME_STEM=views_$${mode}_$${corner}_$$feed || exit 1; \
	    done; \
	  done; \
	done
	cat $(FLOW_REPORTS)/views_spef_nofeed.rpt $(FLOW_REPORTS)/views_spef_feed.rpt
	$(MAKE) --no-print-directory check-views

check-views:
	@missing=0; \
	for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "check-views: no $$file in $(VIEWS_DIR)"; missing=$$((missing + 1)); }; \
	done; \
	echo "check-views: $$missing of $(words $(VIEWS_FILES)) views missing or empty"; \
	test $$missing = 0

.PHONY: compare-models

# Worst clock-to-output, input setup and input hold of the timing models with
# the feedthrough wires against the nofeed set (a report, run after views)
compare-models:
	$(PYTHON) flow/scripts/compare_models.py $(VIEWS_DIR)

.PHONY: pin-currents

# Supply current of each pin edge from the whole sign-off's drop analysis
# (a report, written by make signoff)
PIN_IR_DIR ?= $(SIGNOFF_OUT)/paq/ir

pin-currents:
	$(PYTHON) flow/scripts/pin_currents.py signoff/paq_sources.toml $(PIN_IR_DIR)

.PHONY: unit-sizes

# Cells, flip-flops and area of each unit in the synthesized netlist
unit-sizes: tech
	$(PYTHON) flow/scripts/unit_sizes.py $(FLOW_RESULTS)/1_2_yosys.v $(PLATFORM_COPY)/lib/NLDM \
	    $(PLATFORM_COPY)/lef/fakeram_256x64.lef $(PLATFORM_COPY)/lef/fakeregfile_64x64.lef

.PHONY: image

# Layout picture of the final database for the run records
IMAGE_PNG ?= runs/paq_routed.png

image: flow-home
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(FINAL_ODB) IMAGE_PNG=$(IMAGE_PNG) IMAGE_WIDTH=900 \
	    openroad -gui -no_splash flow/scripts/layout_image.tcl

.PHONY: ir-drop

# The flow's static drop analysis at the typical corner, fed at the supply
# pins as sign-off feeds it. IR_ACTIVITY is the global toggle rate.
IR_ODB      ?= $(FLOW_RESULTS)/3_place.odb
IR_DIR      ?= $(FLOW_REPORTS)/ir
IR_ACTIVITY ?= 0.1
# Sign-off's power of each instance (power/instances.tsv), in place of the
# global toggle rate
IR_POWER_TSV ?=

ir-drop: flow-home
	@test -f $(IR_ODB) || { echo "ir-drop: no $(IR_ODB)"; exit 1; }
	mkdir -p $(IR_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_drop.tcl CORNERS=typical \
	  IR_ODB=$(abspath $(IR_ODB)) IR_DIR=$(abspath $(IR_DIR)) IR_ACTIVITY=$(IR_ACTIVITY) IR_POWER_TSV=$(if $(IR_POWER_TSV),$(abspath $(IR_POWER_TSV))) \
	  RUN_LOG_NAME_STEM=ir_drop

.PHONY: feedthrough-timing test-feedthrough

# Timing with the top's wires on the reserved M7 tracks, one session a
# corner. A corner fails on a negative setup or hold slack with the wires.
FEED_ODB  ?= $(FLOW_RESULTS)/6_final.odb
FEED_SDC  ?=
FEED_NAME ?= feedthrough_timing

feedthrough-timing: flow-home
	@test -f $(FEED_ODB) || { echo "feedthrough-timing: no $(FEED_ODB)"; exit 1; }
	status=0; \
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/feedthrough_timing.tcl \
	    CORNERS=$$corner FEED_ODB=$(abspath $(FEED_ODB)) FEED_SDC=$(FEED_SDC) FEED_NAME=$(FEED_NAME) \
	    RUN_LOG_NAME_STEM=$(FEED_NAME)_$$corner || status=1; \
	  cat $(FLOW_REPORTS)/$(FEED_NAME)_$$corner.rpt || status=1; \
	done; \
	exit $$status

# The feedthrough check on the final layout against a clk period of 900 ps,
# which must fail at the slow corner
FEED_BAD := build/feedthrough-bad

test-feedthrough: flow-home
	mkdir -p $(FEED_BAD)
	sed 's/-period 1000 /-period 900 /' constraints/func.sdc > $(FEED_BAD)/func.sdc
	grep -q -- '-period 900 ' $(FEED_BAD)/func.sdc
	@if $(MAKE) --no-print-directory feedthrough-timing FEED_SDC=$(abspath $(FEED_BAD))/func.sdc \
	      FEED_NAME=feedthrough_bad > $(FEED_BAD)/run.log 2>&1; then \
	  echo "test-feedthrough: the 900 ps clock passed"; exit 1; \
	else grep -h 'FLW-0967\|feedthrough: PASS' $(FEED_BAD)/run.log; \
	  grep -q 'FLW-0967' $(FEED_BAD)/run.log && echo "test-feedthrough: the 900 ps clock was rejected"; fi

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan: flow-home
	$(ORFS) vars
	openroad -python -no_init -exit flow/scripts/check_floorplan.py \
	    --odb $(PLACED_ODB) --vars $(FLOW_OBJECTS)/vars.sh \
	    --chains $(FLOW_REPORTS)/scan_chains.txt

# Feed points of the drop analysis at the supply pins of the floorplan
supply-sources: flow-home
	SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/paq_sources.toml \
	    openroad -no_splash -exit flow/scripts/supply_sources.tcl

timing-summary: flow-home
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_summary.tcl \
	    SUMMARY_STAGE=$(STAGE) RUN_LOG_NAME_STEM=timing_summary_$(STAGE) \
	    $(if $(SDC),SUMMARY_SDC=$(SDC))

# ----------------------------------------------------------------------------
# Tests and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/paq.toml
SIGNOFF_OUT    := build/signoff

.PHONY: test test-model test-bench test-flow test-checks test-equiv test-reset test-retimed early

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_pin_currents.py

# The project's physical checks against their clean and bad cases
test-checks: tech
	flow/checks/run_cases.sh build/checks

# The carry-save contrast denominator against its one-line reference, and
# the seeded fault of tests/cases/cden_bad.v, which the proof must reject
test-equiv:
	tests/equiv/run_cden.sh build/equiv/rtl
	@if tests/equiv/run_cden.sh build/equiv/bad tests/cases/cden_bad.v; then \
	  echo "test-equiv: the seeded fault passed the proof"; exit 1; \
	else echo "test-equiv: the seeded fault was rejected"; fi

# The reset simulation on the RTL and on two copies that it must reject:
# tests/cases/reset_sync_bad.v stretches the core reset path to 32 stages,
# and tests/cases/host_wait_bad.patch drops the reset of the host's wait flag.
# A rejection is a verdict of FAIL (exit 1), so a copy that fails to compile
# or run fails the target.
RESET_BAD := build/reset-bad

test-reset:
	tests/reset/run_reset.sh rtl build/reset/rtl
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)
	cp -r rtl $(RESET_BAD)/sync
	cp tests/cases/reset_sync_bad.v $(RESET_BAD)/sync/paq_reset_sync.v
	cp -r rtl $(RESET_BAD)/host
	patch -s -p1 -d $(RESET_BAD)/host < tests/cases/host_wait_bad.patch
	@status=0; \
	for fault in sync host; do \
	  tests/reset/run_reset.sh $(RESET_BAD)/$$fault $(RESET_BAD)/$$fault-work > $(RESET_BAD)/$$fault.log 2>&1; \
	  code=$$?; \
	  grep -E 'off its reset level|samples off|^reset: ' $(RESET_BAD)/$$fault.log; \
	  if [ $$code -eq 1 ]; then echo "test-reset: the $$fault fault was rejected"; \
	  else echo "test-reset: the $$fault fault gave exit $$code, not 1"; status=1; fi; \
	done; \
	exit $$status

# The solver's read masks, whose bit 0 synthesis replaces by a constant 1,
# checked in the bench's workload, largest and framing runs on the RTL, and
# on a copy (tests/cases/retimed_mask_bad.patch) that loads bit 0 of the
# last mask with 0, which the check must reject with exit 1
RETIMED_BAD := build/retimed-bad

test-retimed:
	tests/retimed/run_retimed.sh rtl build/retimed/rtl
	rm -rf $(RETIMED_BAD)
	mkdir -p $(RETIMED_BAD)
	cp -r rtl $(RETIMED_BAD)/rtl
	patch -s -p1 -d $(RETIMED_BAD)/rtl < tests/cases/retimed_mask_bad.patch
	@tests/retimed/run_retimed.sh $(RETIMED_BAD)/rtl $(RETIMED_BAD)/work > $(RETIMED_BAD)/run.log 2>&1; \
	code=$$?; \
	grep -E '^retimed: |^RETIMED (PASS|FAIL|ERROR)$$' $(RETIMED_BAD)/run.log; \
	if [ $$code -eq 1 ]; then echo "test-retimed: the mask fault was rejected"; \
	else echo "test-retimed: the mask fault gave exit $$code, not 1"; exit 1; fi

# Goals are left to the whole run: the locked outline goals need layout
# figures, which this run does not measure, and a goal without its figure
# fails. The faults check plants each [[fault]] of the sign-off
# configuration in a copy and runs the bench run that must reject it.
test-bench:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,mutants,coverage,faults \
	    --out $(SIGNOFF_OUT)/paq-bench

early:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) \
	    --out $(SIGNOFF_OUT)/paq-early

# The flow through global placement, then the constraints and taps in
# every mode and the floorplan targets on that database. CI places without
# the placer's timing-driven passes, which took 10 of its 24 minutes; the
# flow's own placement (make place) keeps them.
test-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place-global GPL_TIMING_DRIVEN=0
	$(MAKE) early PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Project checks on the final layout, and the full sign-off
# ----------------------------------------------------------------------------

FINAL_ODB   := $(FLOW_RESULTS)/6_final.odb
ODB_PYTHON  := openroad -python -no_init -no_splash -exit
PYTHON_EXE  ?= python3

# The outline is frozen (see the README). The final utilization bound leaves
# the tree, hold buffers and repair about 12 points above the 46% start.
DIE_WIDTH   := 231.525
DIE_HEIGHT  := 185.220
MAX_UTIL    := 58

.PHONY: checks check-layers check-vt check-outline check-scan check-reset signoff

checks:
	$(MAKE) -k check-layers check-vt check-outline check-scan check-reset feedthrough-timing

check-layers:
	$(PYTHON_EXE) flow/checks/layer_check.py --def $(FLOW_RESULTS)/6_final.def \
	    --gds $(FLOW_RESULTS)/6_final.gds --lef $(VIEWS_DIR)/paq.lef

check-vt:
	$(ODB_PYTHON) flow/checks/vt_share.py $(FINAL_ODB)

check-outline:
	$(ODB_PYTHON) flow/checks/outline.py $(FINAL_ODB) \
	    --die-width $(DIE_WIDTH) --die-height $(DIE_HEIGHT) --max-util $(MAX_UTIL)

check-scan:
	tests/scan/run_flush.sh $(FLOW_RESULTS)/6_final.v $(FLOW_REPORTS)/scan_chains.txt build/scan/flush

check-reset:
	tests/reset/run_reset.sh

# Every result from the committed files, then the project's checks and the
# whole sign-off run. Both run whatever the other gives. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) flow
	$(MAKE) views
	status=0; \
	$(MAKE) checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/paq || status=1; \
	$(MAKE) --no-print-directory pin-currents > $(SIGNOFF_OUT)/pin_currents.txt || status=1; \
	exit $$status

# Bench, flow and mask check run side by side; each fails the target on its own.
test:
	$(MAKE) test-model
	$(MAKE) test-equiv
	$(MAKE) test-reset
	$(MAKE) test-checks
	$(MAKE) -j3 test-bench test-flow test-retimed
