# ----------------------------------------------------------------------------
# paq.toml : sign-off configuration of level paq
# ----------------------------------------------------------------------------

include = ["signoff/paq.limits.toml", "signoff/paq_sources.toml"]
design  = "$design"
patience = 4

# The flow's work folder and final stage; a trial is judged with -D work=FOLDER
# or -D final=STAGE. The design description is design.json; the bench at
# eight lanes is tried with -D design=designs/paq8.json (section 10 of the
# specification), with --only design,bench, since no other figure of this
# level holds at eight lanes.
[vars]
design = "design.json"
work = "build/flow"
final = "6_final"

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "$work/results/asap7/paq/base/1_2_yosys.v"
odb   = "$work/results/asap7/paq/base/$final.odb"
gds   = "$work/results/asap7/paq/base/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Port budgets of the test mode and the scan ports
# ============================================================================

# Mode shift keeps the functional budgets of every interface, so that a port
# is never left unconstrained while the chains shift.

[[timing.port]]
name = ["s_src_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_rec0_*", "s_rec1_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["m_ofs_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY", "HRDATA*", "HREADYOUT", "HRESP", "HRESETn", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_commit_source.req_q", "u_host.u_done_sink.ack_q", "u_host.u_status_source.req_q", "u_host.u_summary_source.req_q", "u_host_core.u_commit_sink.ack_q", "u_host_core.u_done_source.req_q", "u_host_core.u_status_sink.ack_q", "u_host_core.u_summary_sink.ack_q"]
reason = "four-phase handshake levels, each through a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q"]
reason = "asynchronous core reset into the two-stage reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["u_host.host_reset_state_q", "u_host_core.core_reset_state_q"]
reason = "each domain's reset state, synchronized into the other domain so that a reset of either side returns the handshakes to idle"

[[crossing]]
scheme = "qualified"
from = ["u_host.commit_data_q"]
to = ["u_host_core.settings_q"]
reason = "staged settings, held from the commit request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_host.commit_data_q"]
to = ["u_host_core.cols_check_q", "u_host_core.order_ok_q", "u_host_core.range_ok_q", "u_host_core.rows_q"]
reason = "settings check registers sample the held settings every cycle, and their result is read only three cycles after the synchronized request, when the settings have been stable since the request rose"

[[crossing]]
scheme = "qualified"
from = ["u_host.summary_index_q"]
to = ["u_host_core.summary_data_q"]
reason = "summary entry index, held from the read request until its acknowledge and used on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_core.summary_data_q"]
to = ["u_host.summary_capture_q"]
reason = "summary entry, held by the core until the request falls and captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_host_core.status_data_q"]
to = ["u_host.status_capture_q"]
reason = "core status, held by the core until the request falls and captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_host_core.done_number_q"]
to = ["u_host.irq_number_q"]
reason = "frame number, held from the done request until its acknowledge and captured on the synchronized request"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what = "unread_input"
names = ["HTRANS[0]", "HWDATA[31]"]
reason = "AHB-Lite: a slave tells transfers apart by HTRANS[1] alone, and no register field uses bit 31 of a write"

# ============================================================================
# Registers that synthesis removed
# ============================================================================

[[retimed]]
registers = ["u_solver.last_mask[0]", "u_solver.issue_mask[0]"]
reason = "bit 0 of both masks is 1 after every load (8'hff shifted right by at most 7), so synthesis replaced the two registers by the constant; they have no reset, and only their unloaded start state differs"

# ============================================================================
# Seeded faults
# ============================================================================
# One-line RTL faults that the mutant draw does not reach, each with the
# bench run that must reject it

[[fault]]
patch = "tests/cases/fault_commit_in_flight.patch"
fails = "bench:run/test=context"

[[fault]]
patch = "tests/cases/fault_all_positive.patch"
fails = "bench:run/test=geometry"
