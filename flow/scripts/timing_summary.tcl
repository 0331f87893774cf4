# ----------------------------------------------------------------------------
# timing_summary.tcl : failing endpoints by unit at one stage
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set sdc_name $::env(SUMMARY_STAGE).sdc
if { [info exists ::env(SUMMARY_SDC)] } {
  set sdc_name $::env(SUMMARY_SDC)
}
load_design $::env(SUMMARY_STAGE).odb $sdc_name
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Failing endpoints grouped by the unit at the head of their names
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
array set count {}
array set worst {}
foreach path $paths {
  set pin   [get_full_name [get_property $path endpoint]]
  set unit  [lindex [split $pin "./"] 0]
  set slack [get_property $path slack]
  incr count($unit)
  if { ![info exists worst($unit)] || $slack < $worst($unit) } {
    set worst($unit) $slack
  }
}
puts [format "%-28s %8s %10s" unit endpoints worst_ps]
foreach unit [lsort [array names count]] {
  puts [format "%-28s %8d %10.1f" $unit $count($unit) $worst($unit)]
}

report_checks -path_delay max -group_path_count 5 -format end
