# ----------------------------------------------------------------------------
# port_probe.tcl : port registers' clock arrivals against their clock's mean
# ----------------------------------------------------------------------------

# A trial probe on a tree-stage database, with placement parasitics and the
# flow's corners: for each clock, the port registers (as port_balance.tcl
# picks them) furthest from the mean, by the largest distance at any corner.
# Run through ORFS's run target, e.g. from a checkout:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
#     run RUN_SCRIPT=$PWD/flow/scripts/port_probe.tcl RUN_LOG_NAME_STEM=port_probe
# Its figures read late against sign-off's (run r11's packer registers: about
# 90 ps here, 61.2 ps in sign-off at SS), so it ranks trials and is no limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_balance.tcl]

set ports [paq_port_registers]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set sums {}
  set count 0
  dict for {pin corners} $pins {
    incr count
    dict for {corner time} $corners {
      dict set sums $corner [expr { ([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time }]
    }
  }
  set rows {}
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if { ![dict exists $ports $name] } {
      continue
    }
    set worst 0.0
    dict for {corner time} $corners {
      set delta [expr { ($time - [dict get $sums $corner] / $count) * 1e12 }]
      if { abs($delta) > abs($worst) } {
        set worst $delta
      }
    }
    lappend rows [list $name $worst]
  }
  if { [llength $rows] == 0 } {
    utl::error FLW 966 "port_probe: no port register of $clock has a clock arrival"
  }
  set rows [lsort -real -decreasing -index 1 $rows]
  set over 0
  foreach row $rows {
    if { abs([lindex $row 1]) > 35.0 } {
      incr over
    }
  }
  puts "port_probe: $clock, [llength $rows] port registers, $over over 35 ps from the mean"
  foreach row [concat [lrange $rows 0 9] [lrange $rows end-2 end]] {
    puts [format "port_probe:   %-50s %6.1f ps" {*}$row]
  }
}
