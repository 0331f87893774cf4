# ----------------------------------------------------------------------------
# views_spef.tcl : hand-off parasitics with or without feedthroughs
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] feedthrough_wires.tcl]

proc env_or { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Session settings
# ----------------------------------------------------------------------------

set feed [env_or VIEWS_FEED feed]
if { $feed ni {feed nofeed} } {
  utl::error FLW 954 "views: VIEWS_FEED must be feed or nofeed, not $feed"
}
if { ![env_var_exists_and_non_empty RCX_RULES] } {
  utl::error FLW 955 "views: the platform gives no RCX_RULES"
}

set design    $::env(DESIGN_NAME)
set odb_file  [file normalize [env_or VIEWS_ODB $::env(RESULTS_DIR)/6_final.odb]]
set views_dir [file normalize [env_or VIEWS_DIR $::env(RESULTS_DIR)/views]]
set suffix    [expr { $feed eq "feed" ? "" : "_nofeed" }]
set spef_file $views_dir/$design$suffix.spef

file mkdir $views_dir
puts "views: $spef_file from $odb_file"

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# The extraction needs no libraries, the placement estimate does.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Routed check
lassign [signal_nets_routed $block] signal_nets unrouted
set routed [expr { $unrouted <= 0.01 * [llength $signal_nets] }]

# ----------------------------------------------------------------------------
# Feedthrough wires
# ----------------------------------------------------------------------------

# The wires live in this session only. No database, DEF or abstract is
# written here.
set track_count [llength [reserved_m7_tracks $block]]
if { $feed eq "feed" } {
  add_feedthrough_wires $block
  puts "views: feedthrough wires on $track_count reserved M7 tracks"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Below detailed routing the extractor finds no signal wires and writes no
# SPEF. The placement estimate stands in, which cannot see the feedthrough
# wires, so such views serve to try the scripts only.
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  set parasitics extraction
} else {
  utl::warn FLW 956 "views: $unrouted of [llength $signal_nets] signal nets in $odb_file have no detailed route, $spef_file is a placement estimate"
  estimate_parasitics -placement -spef_file $spef_file
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Capacitance summary
# ----------------------------------------------------------------------------

set ground   0.0
set coupling 0.0
foreach net $signal_nets {
  set ground   [expr { $ground + [$net getTotalCapacitance] }]
  set coupling [expr { $coupling + [$net getTotalCouplingCap] }]
}
set ground   [expr { $ground / 1000.0 }]
set coupling [expr { $coupling / 1000.0 }]
set total    [expr { $ground + $coupling }]

# Report table
set lines {}
lappend lines "Parasitics [file tail $spef_file] of [file tail $odb_file]"
lappend lines [format "%-28s %20s" "parasitics" $parasitics]
lappend lines [format "%-28s %20s" "feedthrough wires" [expr { $feed eq "feed" ? "$track_count tracks" : "none" }]]
lappend lines [format "%-28s %20d" "signal nets" [llength $signal_nets]]
lappend lines [format "%-28s %20d" "without a detailed route" $unrouted]
if { $routed } {
  lappend lines [format "%-28s %20.3f" "ground capacitance (pF)" $ground]
  lappend lines [format "%-28s %20.3f" "coupling capacitance (pF)" $coupling]
  lappend lines [format "%-28s %20.3f" "total capacitance (pF)" $total]
}

# Report file and log
set channel [open $::env(REPORTS_DIR)/views_spef_$feed.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# ----------------------------------------------------------------------------
# Feedthrough check
# ----------------------------------------------------------------------------

# The nofeed set is extracted first. An extractor that dropped the wires
# would otherwise leave the main views equal to the nofeed set unnoticed.
set nofeed_report $::env(REPORTS_DIR)/views_spef_nofeed.rpt
if { $feed eq "feed" && $routed && [file exists $nofeed_report] } {
  set channel [open $nofeed_report]
  set nofeed_total 0.0
  regexp {total capacitance \(pF\)\s+(\S+)} [read $channel] -> nofeed_total
  close $channel
  puts [format "views: total capacitance %.3f pF with the feedthrough wires, %.3f pF without" $total $nofeed_total]
  if { $total <= $nofeed_total } {
    utl::error FLW 957 "views: the feedthrough wires added no capacitance to $spef_file"
  }
}
