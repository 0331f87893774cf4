# ----------------------------------------------------------------------------
# eco_apply.tcl : the ECO's flavour swaps on the router's untouched database
# ----------------------------------------------------------------------------

# Run by 'make eco' after eco.tcl. The ECO's own session extracts parasitics,
# and extraction rewrites the routed wires in the database (on run r08 the
# router's patch rectangles were lost and sign-off's lvs found 12 wire ends
# missing from the GDS). This session therefore reads the router's database
# again, swaps the masters that eco.tcl listed in 5_4_eco_swaps.txt and
# writes 5_route.odb for the finish; no wire is read or written apart from
# the database as the router left it.

set results   $::env(RESULTS_DIR)
set swap_file [expr { [info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "$results/5_4_eco_swaps.txt" }]
if { ![file exists $swap_file] } {
  utl::error FLW 980 "eco_apply: no swap list $swap_file"
}

read_db $results/5_route_pre_eco.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Names come from the timer; the database escapes the brackets of buses.
proc eco_find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set channel [open $swap_file]
set count 0
while { [gets $channel line] >= 0 } {
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 3 } {
    utl::error FLW 981 "eco_apply: unparsed line in $swap_file: $line"
  }
  lassign $line name from to
  set inst [eco_find_inst $block $name]
  if { $inst eq "NULL" } {
    utl::error FLW 982 "eco_apply: no instance $name"
  }
  set master [$inst getMaster]
  if { [$master getName] ne $from } {
    utl::error FLW 983 "eco_apply: $name is [$master getName], the list says $from"
  }
  set twin [$db findMaster $to]
  if { $twin eq "NULL" } {
    utl::error FLW 984 "eco_apply: no master $to"
  }
  if { ![$inst swapMaster $twin] } {
    utl::error FLW 985 "eco_apply: $name could not take $to"
  }
  incr count
}
close $channel

utl::info FLW 986 "eco_apply: $count instances swapped on 5_route_pre_eco.odb"
write_db $results/5_route.odb
file copy -force $results/5_route_pre_eco.sdc $results/5_route.sdc
