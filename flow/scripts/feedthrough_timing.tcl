# ----------------------------------------------------------------------------
# feedthrough_timing.tcl : timing with the top's wires on reserved M7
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

# read_liberty.tcl unsets any global named corner.
set corner_name $::env(CORNERS)
if { [llength $corner_name] != 1 } {
  utl::error FLW 960 "feedthrough: CORNERS must name one corner, not {$corner_name}"
}
if { ![env_var_exists_and_non_empty RCX_RULES] } {
  utl::error FLW 961 "feedthrough: the platform gives no RCX_RULES"
}

set odb_file [file normalize [env_or FEED_ODB $::env(RESULTS_DIR)/6_final.odb]]
set sdc_file [file normalize [env_or FEED_SDC [file dirname $::env(SDC_FILE)]/func.sdc]]
set name     [env_or FEED_NAME feedthrough_timing]
puts "feedthrough: corner $corner_name, $odb_file, $sdc_file"

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set m7    [$tech findLayer M7]

# ----------------------------------------------------------------------------
# Routed check
# ----------------------------------------------------------------------------

# Extraction sees detailed routes only.
lassign [signal_nets_routed $block] signal_nets unrouted
puts "feedthrough: $unrouted of [llength $signal_nets] signal nets without a detailed route"
if { [llength $signal_nets] == 0 || $unrouted > 0.01 * [llength $signal_nets] } {
  utl::error FLW 962 "feedthrough: $odb_file is not detail routed"
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Track positions, checked against the grid and the floorplan
set reserved  [reserved_m7_tracks $block]
set origin    [lindex $reserved 0]
set step      [expr { [lindex $reserved 1] - $origin }]
set half      [expr { [$m7 getWidth] / 2 }]
puts "feedthrough: [llength $reserved] reserved M7 tracks"

# ----------------------------------------------------------------------------
# Neighbour nets
# ----------------------------------------------------------------------------

# A wire counts as next to a reserved track when no other M7 wire fits in
# the gap, which on the track grid means the adjacent track.
set near_gap    [expr { 2 * [$m7 getSpacing] + [$m7 getWidth] }]
set m7_nets     0
set near_length 0
set neighbours  {}
set path        [odb::dbWirePath]
set shape       [odb::dbWirePathShape]

# One iterator serves every net. Deleting an iterator from Tcl corrupts the
# heap, and extraction aborts later in the session.
set paths       [odb::dbWirePathItr]

# M7 segments of every routed signal net
foreach net $signal_nets {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set on_m7 0
  set near  0
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set segment [$shape cget -shape]
      if { [$segment isVia] || [$segment getTechLayer] != $m7 } {
        continue
      }
      set on_m7 1
      set x1 [$segment xMin]
      set x2 [$segment xMax]
      set k  [expr { round(double(($x1 + $x2) / 2 - $origin) / $step) }]
      foreach track [list [expr { $k - 1 }] $k [expr { $k + 1 }]] {
        set center [expr { $origin + $track * $step }]
        set gap    [expr { max($center - $half - $x2, $x1 - $center - $half) }]
        if { $gap >= 0 && $gap < $near_gap } {
          set near 1
          incr near_length [expr { [$segment yMax] - [$segment yMin] }]
          break
        }
      }
    }
  }
  incr m7_nets $on_m7
  if { $near } {
    lappend neighbours $net
  }
}
puts "feedthrough: $m7_nets signal nets on M7, [llength $neighbours] next to a reserved track"

# Ground and coupling capacitance in pF
proc total_cap { nets } {
  set sum 0.0
  foreach net $nets {
    set sum [expr { $sum + [$net getTotalCapacitance] + [$net getTotalCouplingCap] }]
  }
  return [expr { $sum / 1000.0 }]
}

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# The constraints are read once, after the first extraction. Both cases then
# keep the same reference registers for the port budgets and differ in
# parasitics only.
define_process_corner -ext_model_index 0 X

set results {}
foreach case {base feed} {
  if { $case eq "feed" } {
    add_feedthrough_wires $block
  }

  # Extraction through SPEF
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file $::env(OBJECTS_DIR)/${name}_${corner_name}_$case.spef
  write_spef $spef_file
  read_spef $spef_file

  # PAQ_FLOW leaves the test pins free for the flow's repair, and the mode's
  # case analysis holds them only without it.
  if { $case eq "base" } {
    unset -nocomplain ::env(PAQ_FLOW)
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  }

  # Worst slack and TNS
  puts "feedthrough: case $case, corner $corner_name"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5

  dict set results $case [list \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [total_cap $neighbours] \
    [total_cap $signal_nets]]
}

# A change in the extractor that drops the wires would otherwise read as a
# block without any feedthrough penalty.
if { [llength $neighbours] > 0 && [lindex [dict get $results feed] 4] <= [lindex [dict get $results base] 4] } {
  utl::error FLW 964 "feedthrough: the wires on the reserved tracks added no capacitance to their neighbours"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Report table
set time_unit [sta::unit_scale_abbrev_suffix time]
set row       "%-8s %10.1f %12.1f %10.1f %12.1f %12.3f %12.3f"
set lines     {}
lappend lines "Feedthrough timing of [file tail $odb_file], mode func, corner $corner_name"
lappend lines [format "%-28s %8d" "reserved M7 tracks" [llength $reserved]]
lappend lines [format "%-28s %8d" "signal nets on M7" $m7_nets]
lappend lines [format "%-28s %8d" "next to a reserved track" [llength $neighbours]]
lappend lines [format "%-28s %8.1f" "M7 length next to one (um)" [expr { double($near_length) / $dbu }]]
lappend lines ""
lappend lines [format "%-8s %10s %12s %10s %12s %12s %12s" case "setup WNS" "setup TNS" "hold WNS" "hold TNS" "near pF" "signal pF"]
foreach case {base feed} {
  lappend lines [format $row $case {*}[dict get $results $case]]
}
set change [lmap after [dict get $results feed] before [dict get $results base] { expr { $after - $before } }]
lappend lines [format $row change {*}$change]
lappend lines "Slack in $time_unit. The capacitance columns add ground and coupling capacitance over the nets next to a reserved track and over all signal nets."

# Report file and log
set channel [open $::env(REPORTS_DIR)/${name}_$corner_name.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lassign [dict get $results feed] setup_wns setup_tns hold_wns hold_tns
if { $setup_wns < 0 || $hold_wns < 0 } {
  utl::error FLW 967 "feedthrough: negative slack with the wires at corner $corner_name (setup $setup_wns, hold $hold_wns $time_unit)"
}
puts "feedthrough: PASS at corner $corner_name (setup $setup_wns, hold $hold_wns $time_unit with the wires)"
