# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed block, with extracted parasitics
# ----------------------------------------------------------------------------

# Run by 'make eco' between the route and the finish. It reads the routed and
# filled database that the router left (kept as 5_route_pre_eco.odb), times
# it with parasitics extracted at both corners, repairs the hold and setup
# endpoints that miss by the margins, places the new and resized cells,
# takes the wires off every net whose pins changed or moved, routes those
# nets again, fills the rows and writes 5_route.odb for the finish.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set eco_hold_margin  [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]
set eco_spef         $::env(RESULTS_DIR)/5_4_eco.spef

# Each corner reads the one extraction on its own, so that the fast corner
# is not left without annotation.
proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report { label } {
  puts "eco: $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -max -digits 2
  report_tns -min -digits 2
}

# Pins of every net and place of every instance, to find what changed
proc eco_snapshot {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return [list $nets $places]
}

eco_extract $eco_spef
eco_report before

lassign [eco_snapshot] nets_before places_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement
check_placement -verbose

# Nets whose pins changed, and nets of instances that moved or changed
lassign [eco_snapshot] nets_after places_after
set touched {}
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set touched $name 1
  }
}
dict for {name place} $places_after {
  if { [dict exists $places_before $name] && [dict get $places_before $name] eq $place } {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
set rewired 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 970 "eco: [dict size $touched] nets touched, $rewired wires taken off"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, fill, time again
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect

eco_extract $eco_spef
eco_report after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
