# ----------------------------------------------------------------------------
# config.mk : flow settings of level paq
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME         = paq
export DESIGN_NICKNAME     = paq
export PLATFORM            = asap7
export PLATFORM_DIR        = $(PROJECT_DIR)/build/platform/asap7

export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/func.sdc

# The constraints leave test_mode and scan_en free in the flow
export PAQ_FLOW            = 1

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first Vt gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT        = LVT SLVT

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# The macros have a typical view only, so it stands in at both corners.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER              = WC

# The stock adder map and the inner ABC pass leave multipliers too slow
# for 1 GHz at this size, so both are turned off.
export SYNTH_ARGS          = -noabc
export ADDER_MAP_FILE     :=

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL (see the README). The outline hook
# sized it from the synthesized netlist of run r05 (46% of the core at the
# first placement) and now only notes that the outline is frozen.
export DIE_AREA            = 0 0 231.525 185.220
export CORE_AREA           = 1.080 1.080 230.364 184.140
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/floorplan.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0

export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/top_interface.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl

# Repair margins in ps, for the difference between the flow's parasitics and
# sign-off extraction. Most hold endpoints are scan shift paths between
# neighbours, and each picosecond of hold margin there costs about a thousand
# buffers, so hold keeps the same 10 ps as setup.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# Extra hold margin in ps at the macros' inputs (macro_hold.tcl), for the
# 17 ps that run r08's hold at the map banks lost from global route to the
# routed extraction. Repair design aims 20% under the slew limit.
export MACRO_HOLD_MARGIN      = 15
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock plan is in the specification's floorplan section: one tree for
# clk and one for hclk, built by the tree builder from LVT buffers, with the
# macro clock pins taken off before the tree and hung on the register tree
# after it (cts_pre.tcl, cts_post.tcl). The tree's root nets keep the tree
# builder's default non-default rule (double spacing).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl

# Timing repair waits for the constraints to be read again with the built
# tree, in POST_CTS_TCL. SDC_FILE is unset by then, so the path is passed
# under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PAQ_SDC                = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router runs to its own end. Its violations in runs r04 and r05 stood
# at the pins of the two middle accumulator macros, which lay off the M4
# track grid; the floorplan now stacks the column on the grid.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/macro_hold.tcl

# With every free M7 track and half of M6 in the grid, the global router's
# layer assignment left long nets on M2 and M3: the first global route of
# run r10 read -271 ps of setup at 0.2 to 0.8 ns of wire delay on single
# nets. Resistance-aware assignment read -68 ps on the same database, and
# higher M2 and M3 adjustments alone -379 ps.
export ENABLE_RESISTANCE_AWARE = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The detailed router stops after 30 passes, a bound on the run's time. Run
# r09's router (r08's grid) had no violation left after its 9th pass; run
# r10's, which did not converge, held 142 to 1,301 violations from its 16th
# pass to its 64th and took 2 h 12 min.
export DETAILED_ROUTE_END_ITERATION = 30
export SKIP_REPORT_METRICS    = 1
