# ----------------------------------------------------------------------------
# ir_drop.tcl : static drop fed at the supply pins, as in sign-off
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# Typical corner, as in sign-off's power and drop checks
source_env_var_if_exists PLATFORM_TCL
define_corners typical
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $library
}
read_db $::env(IR_ODB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]

# A global placement is legalized first, so that every cell sits on a rail.
if { [info exists ::env(IR_LEGALIZE)] && $::env(IR_LEGALIZE) } {
  detailed_placement
}

# Activity
# A global toggle rate that gives the cells the power that sign-off
# measured, less the macros' fixed share.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
estimate_parasitics -placement
report_power

# Macros
# Sign-off adds the specification's power to each macro instance.
set macro_mw [dict create fakeram_256x64 2.0 fakeregfile_64x64 1.5]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_mw $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { [dict get $macro_mw $master] * 1e-3 }]
  }
}

# Drop
foreach {net volts} {VDD 0.70 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -error_file $::env(IR_DIR)/$net.rpt \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
