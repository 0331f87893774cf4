# ----------------------------------------------------------------------------
# paq.toml : sign-off configuration of level paq
# ----------------------------------------------------------------------------

include = "signoff/paq.limits.toml"
design  = "design.json"
patience = 4

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/flow/results/asap7/paq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/paq/base/6_final.odb"
gds   = "build/flow/results/asap7/paq/base/6_final.gds"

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
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis"
