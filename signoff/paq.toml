# ----------------------------------------------------------------------------
# paq.toml : sign-off configuration of level paq
# ----------------------------------------------------------------------------

include = ["signoff/paq.limits.toml", "signoff/paq_sources.toml"]
design  = "design.json"
patience = 4

# The flow's work folder and final stage; a trial is judged with -D work=FOLDER
# or -D final=STAGE
[vars]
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
