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

# Power of each instance
set macro_mw [dict create fakeram_256x64 2.0 fakeregfile_64x64 1.5]
# With IR_POWER_TSV, each instance takes the power that sign-off's power
# check wrote for it (power/instances.tsv), so that both analyses carry the
# same currents. Without it, a global toggle rate stands in, and the macros
# take the specification's power, as in sign-off.
if { [info exists ::env(IR_POWER_TSV)] && $::env(IR_POWER_TSV) ne "" } {
  set channel [open $::env(IR_POWER_TSV)]
  set header [split [string tolower [gets $channel]] "\t"]
  set name_column  [lsearch -regexp $header {^(instance|inst|name)$}]
  set power_column [lsearch -regexp $header {^total}]
  if { $name_column < 0 || $power_column < 0 } {
    utl::error FLW 993 "ir_drop: no instance or total power column in $::env(IR_POWER_TSV): $header"
  }
  set unit [expr { [string match *mw* [lindex $header $power_column]] ? 1e-3 : 1.0 }]
  set count 0
  set missing 0
  set total 0.0
  while { [gets $channel line] >= 0 } {
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    set power [expr { [lindex $fields $power_column] * $unit }]
    if { [$block findInst $name] == "NULL" } {
      # The database escapes the brackets of flattened names
      set name [string map {[ \\[ ] \\]} $name]
    }
    if { [$block findInst $name] == "NULL" } {
      incr missing
      continue
    }
    # Sign-off adds the specification's power to each macro's own
    set master [[[$block findInst $name] getMaster] getName]
    if { [dict exists $macro_mw $master] } {
      set power [expr { $power + [dict get $macro_mw $master] * 1e-3 }]
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr { $total + $power }]
    incr count
  }
  close $channel
  if { $count == 0 || $missing > 0 } {
    utl::error FLW 994 "ir_drop: $count instances read, $missing not in the database"
  }
  utl::info FLW 995 [format "ir_drop: %d instances from %s, %.2f mW" $count $::env(IR_POWER_TSV) [expr { $total * 1e3 }]]
} else {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
  set_power_activity -input -activity $::env(IR_ACTIVITY)
  estimate_parasitics -placement
  report_power

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $macro_mw $master] } {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr { [dict get $macro_mw $master] * 1e-3 }]
    }
  }
}

# Drop
foreach {net volts} {VDD 0.70 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -error_file $::env(IR_DIR)/$net.rpt \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
