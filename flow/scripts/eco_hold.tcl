# ----------------------------------------------------------------------------
# eco_hold.tcl : delay buffers at the last hold misses, on the routed block
# ----------------------------------------------------------------------------

# Run by 'make eco-hold' after 'make eco'. The flavour swaps of eco.tcl can't
# slow a register-to-register path that has no data cell: run r09's staged
# trial left two such endpoints 9.6 ps short of hold at FF in sign-off, and
# the flow's global-route estimate had read them 10 ps above the margin.
#
# This session reads the database that eco_apply.tcl wrote (kept as
# 5_route_pre_hold.odb by the Makefile) and the ECO's
# extraction (5_4_eco.spef) at both corners, and puts a chain of delay
# buffers in front of each endpoint that still misses hold by the margin at
# either corner, where setup can pay for it. The new cells are legalized with
# every other cell locked, the nets whose pins changed lose their wires, and
# the global and detailed routers route them again incrementally. The fill
# cells are removed first and placed again at the end.

set ::eco_database 5_route_pre_hold
source [file join [file dirname [info script]] eco_session.tcl]

# Margins in the SDC's unit (ps)
set hold_margin   [env_or ECO_HOLD_MARGIN 6]
set setup_margin  [env_or ECO_SETUP_MARGIN 2]
set max_chain     [env_or ECO_HOLD_CHAIN 4]
set max_endpoints [env_or ECO_HOLD_ENDPOINTS 200]
set buffer_cell   [env_or ECO_HOLD_CELL BUFx2_ASAP7_75t_L]

set spef $::env(RESULTS_DIR)/5_4_eco.spef
if { ![file exists $spef] } {
  utl::error FLW 974 "eco_hold: no extraction $spef; run make eco first"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_hold_slack { pin kind } {
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_hold_worst { kind } {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set block [ord::get_db_block]
set setup_before [eco_hold_worst max]
set hold_before  [eco_hold_worst min]
puts [format "eco_hold: before, worst setup %.2f ps, worst hold %.2f ps" $setup_before $hold_before]

# Endpoints under the margin, worst first. Output ports are left out: their
# hold is the top's budget, not a wire inside the block.
set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count $max_endpoints -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { [get_property $pin is_port] } {
    continue
  }
  lappend ends [list $pin [get_property $path_end slack]]
}
utl::info FLW 975 "eco_hold: [llength $ends] endpoints under $hold_margin ps of hold"

# Every other cell keeps its place; the fill cells go and come back.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

set index 0
set touched {}
set new_insts {}
set skipped 0
foreach entry $ends {
  lassign $entry pin slack
  set pin_name [get_full_name $pin]
  set setup [eco_hold_slack $pin max]
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] ok px py
  set x [expr { double($px) / [$block getDbUnitsPerMicron] }]
  set y [expr { double($py) / [$block getDbUnitsPerMicron] }]
  set load $pin
  set chain 0
  while { $slack < $hold_margin && $chain < $max_chain } {
    set net [get_nets -of_objects $load]
    set old_net [[sta::sta_to_db_pin $load] getNet]
    # insert_buffer may append a number to the names that it is given; the
    # new instance is found by its output net, which drives the load.
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [list $load] \
      -location [list $x $y] -buffer_name "eco_hold_$index" -net_name "eco_hold_net_$index"
    incr index
    set db_load [sta::sta_to_db_pin $load]
    set out_net [$db_load getNet]
    set driver [$out_net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell } {
      utl::error FLW 978 "eco_hold: no $buffer_cell drives $pin_name's chain after insert_buffer"
    }
    set buffer_name [[$driver getInst] getName]
    set out_net_name [$out_net getName]
    set new_setup [eco_hold_slack $pin max]
    if { $new_setup < $setup_margin } {
      # Undo: the load goes back to the net, and the buffer and its net go.
      set inst [$block findInst $buffer_name]
      $db_load disconnect
      $db_load connect $old_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      puts [format "eco_hold: %s, a buffer would leave setup at %.2f ps, undone" $pin_name $new_setup]
      incr skipped
      break
    }
    dict set touched [$old_net getName] 1
    dict set touched $out_net_name 1
    lappend new_insts $buffer_name
    set load [get_pins $buffer_name/A]
    set slack [eco_hold_slack $pin min]
    set setup $new_setup
    incr chain
  }
  puts [format "eco_hold: %s, %d buffers, hold %.2f ps, setup %.2f ps" $pin_name $chain $slack $setup]
}
utl::info FLW 976 "eco_hold: [llength $new_insts] delay buffers at [llength $ends] endpoints, $skipped left for setup"
puts [format "eco_hold: after the buffers (their own nets unextracted), worst setup %.2f ps, worst hold %.2f ps" \
  [eco_hold_worst max] [eco_hold_worst min]]

# Legalize the new cells only, a site apart from their neighbours
if { [llength $new_insts] > 0 } {
  set_placement_padding -instances $new_insts -left 1 -right 1
}
foreach inst [$block getInsts] {
  if { [$inst getName] ni $new_insts && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# The nets whose pins changed lose their wires and are routed again
dict for {net_name _} $touched {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drt_args {}
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that was not touched (run r11's side trial: the scan enable pin of a
# register 7 um from the nearest new buffer). The wires of those nets are
# taken off too, and the router runs again; the pins are read from this
# stage's log.
set log_file [file join $::env(LOG_DIR) 5_6_eco_hold.log]
set seen_pins {}
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt -verbose 1 {*}$drt_args } message] } {
    break
  }
  if { ![string match *DRT-1231* $message] || $attempt >= 4 } {
    utl::error FLW 979 "eco_hold: the detailed router stopped: $message"
  }
  if { ![file exists $log_file] } {
    utl::error FLW 979 "eco_hold: the detailed router stopped with DRT-1231 and $log_file, which names the pins, is missing"
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  set new_pins 0
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if { $pin_name in $seen_pins } {
      continue
    }
    lappend seen_pins $pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 979 "eco_hold: no instance for the pin $pin_name that DRT-1231 names"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr new_pins
    utl::warn FLW 988 "eco_hold: $pin_name had no access point; the wires of [expr { $net eq "NULL" ? "no net" : [$net getName] }] go too"
  }
  if { $new_pins == 0 } {
    utl::error FLW 979 "eco_hold: the detailed router stopped with DRT-1231 on pins already handled"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_6_eco_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_hold.sdc
utl::info FLW 977 "eco_hold: 5_6_eco_hold.odb written"
