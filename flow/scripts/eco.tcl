# ----------------------------------------------------------------------------
# eco.tcl : threshold-voltage ECO on the routed block, with extracted parasitics
# ----------------------------------------------------------------------------

# Run by 'make eco' between the route and the finish. It reads the routed and
# filled database that the router left (kept as 5_route_pre_eco.odb), times
# it with parasitics extracted at both corners, and chooses swaps of cells
# between their LVT and SLVT flavours for the last slew, setup and hold
# misses; eco_apply.tcl then makes them on the router's database. The two
# flavours of a cell share footprint and pins, so no cell moves, no wire
# changes and the routing stays as the router left it; only the GDS of the
# finish is new.
#
#   slew:  the driver of an input pin near the slew limit becomes SLVT
#   setup: every LVT cell on a path that misses, the capture register
#          included, becomes SLVT
#   leaf:  where a missing path has no LVT cell left, the leaf clock buffer
#          of its launching register becomes SLVT or that of its capturing
#          register LVT, kept only if setup gains and hold holds
#   hold:  on a path that misses, the SLVT cell nearest the endpoint whose
#          setup slack can pay for it becomes LVT, one cell a path a round
#   macro: where a macro input still misses hold, the macro's own clock
#          buffer becomes SLVT, kept only if that input gains, hold elsewhere
#          does not fall and setup holds
#
# The flow's extraction read setup 1.6 ps worse and fast-corner hold 1.9 ps
# better than sign-off on run r07, hence the margins.

set ::eco_database 5_route_pre_eco
source [file join [file dirname [info script]] eco_session.tcl]

# Margins in the SDC's unit (ps)
set ::eco_setup_margin [env_or ECO_SETUP_MARGIN 2]
set ::eco_hold_margin  [env_or ECO_HOLD_MARGIN 6]
# Setup slack that a cell keeps after it is slowed for hold
set ::eco_hold_cost    [env_or ECO_HOLD_SETUP_RESERVE 20]
# Slew bound for the drivers' swap, under the kit's 320 ps
set ::eco_slew_limit   [env_or ECO_SLEW_LIMIT 300]
set ::eco_rounds       [env_or ECO_ROUNDS 8]
set ::eco_paths        [env_or ECO_PATHS 500]
set eco_spef           $::env(RESULTS_DIR)/5_4_eco.spef

# Each corner reads the one extraction on its own, so that the fast corner
# is not left without annotation.
proc eco_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_annotate $spef
}

# The extraction is read again after each round of swaps: on run r07 the
# session's timing after replace_cell read -1,628 ps where a new session
# with the same database and SPEF read -1.66 ps.
proc eco_annotate { spef } {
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

# The other flavour of a standard cell, or "" when the kit has none
proc eco_twin { master from to } {
  if { ![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin] } {
    return ""
  }
  if { [[ord::get_db] findMaster $twin] eq "NULL" } {
    return ""
  }
  if { [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}

# Instances of a path's pins in path order, each once, ports left out
proc eco_path_insts { path_end } {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if { [get_property $pin is_port] || [llength $cell] == 0 } {
      continue
    }
    set inst [get_full_name $cell]
    if { [lsearch -exact $insts $inst] < 0 } {
      lappend insts $inst
    }
  }
  return $insts
}

# Worst setup slack at an instance's outputs
proc eco_setup_slack { inst_name } {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# First and last master of every swapped instance, for eco_apply.tcl
set ::eco_first {}
set ::eco_last  {}

proc eco_swap { inst_name twin } {
  set from [get_property [get_cells $inst_name] ref_name]
  if { ![dict exists $::eco_first $inst_name] } {
    dict set ::eco_first $inst_name $from
  }
  dict set ::eco_last $inst_name $twin
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin] 0]
  puts "eco: $inst_name $from -> $twin"
}

proc eco_misses { kind margin } {
  return [find_timing_paths -path_delay $kind -sort_by_slack \
    -group_path_count $::eco_paths -endpoint_path_count 1 -slack_max $margin]
}

# ----------------------------------------------------------------------------
# Timing before the ECO
# ----------------------------------------------------------------------------

eco_extract $eco_spef
eco_report before

# ----------------------------------------------------------------------------
# Slew: the drivers of input pins near the limit become SLVT
# ----------------------------------------------------------------------------

# Sign-off found three pins 0.3 to 1.4 ps over the kit's 320 ps at the slow
# corner on run r07; the flow checks them against a lower bound.
set slew_swaps 0
set drivers {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $::eco_slew_limit } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
  }
}
# A swap is kept only if no pin of the net gets a worse slew at either
# corner. On run r08 a driver made SLVT here for the slow corner left 18
# pins at 331.6 ps at the fast one in sign-off.
proc eco_net_slews { inst } {
  set slews {}
  foreach driver [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
      dict set slews [get_full_name $pin] [get_property $pin slew_max]
    }
  }
  return $slews
}

dict for {inst slew} $drivers {
  set master [get_property [get_cells $inst] ref_name]
  set twin [eco_twin $master L SL]
  if { $twin eq "" } {
    continue
  }
  set before [eco_net_slews $inst]
  eco_swap $inst $twin
  eco_annotate $eco_spef
  set worse ""
  foreach {pin new} [eco_net_slews $inst] {
    if { $new eq "" || ![dict exists $before $pin] || [dict get $before $pin] eq "" } {
      continue
    }
    if { $new > [dict get $before $pin] } {
      set worse $pin
      break
    }
  }
  if { $worse ne "" } {
    puts [format "eco: %s back to %s, %s slower" $inst $master $worse]
    eco_swap $inst $master
    eco_annotate $eco_spef
    continue
  }
  puts [format "eco: %s drives a pin at %.1f ps" $inst $slew]
  incr slew_swaps
}
puts "eco: [dict size $drivers] drivers of pins over $::eco_slew_limit ps, $slew_swaps cells to SLVT"

# ----------------------------------------------------------------------------
# Setup: LVT cells on missing paths become SLVT
# ----------------------------------------------------------------------------

set setup_swaps 0
for { set round 1 } { $round <= $::eco_rounds } { incr round } {
  # The paths are read out before any swap, since a swap drops them.
  set misses [eco_misses max $::eco_setup_margin]
  if { [llength $misses] == 0 } {
    break
  }
  set path_count [llength $misses]
  set candidates {}
  foreach path_end $misses {
    foreach inst [eco_path_insts $path_end] {
      if { [lsearch -exact $candidates $inst] < 0 } {
        lappend candidates $inst
      }
    }
  }
  set swapped 0
  foreach inst $candidates {
    set twin [eco_twin [get_property [get_cells $inst] ref_name] L SL]
    if { $twin ne "" } {
      eco_swap $inst $twin
      incr swapped
    }
  }
  eco_annotate $eco_spef
  puts "eco: setup round $round, $path_count endpoints under $::eco_setup_margin ps, $swapped cells to SLVT"
  incr setup_swaps $swapped
  if { $swapped == 0 } {
    utl::warn FLW 971 "eco: setup misses left with no LVT cell on their paths"
    break
  }
}

# ----------------------------------------------------------------------------
# Setup, where every data cell is SLVT: the leaf clock buffers
# ----------------------------------------------------------------------------

# The leaf buffer of the launching register becomes SLVT, so that it
# launches earlier, or that of the capturing register LVT, so that it
# captures later. Each trial also moves the other registers of that leaf, so
# it is kept only if the worst setup slack rises and the worst hold slack
# stays at or above the lower of its old value and the hold margin.

proc eco_worst { kind } {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The cell that drives a register's clock pin
proc eco_leaf_buffer { pin } {
  set cell [get_cells -quiet -of_objects $pin]
  if { [llength $cell] == 0 } {
    return ""
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { [llength $clock_pin] == 0 } {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

set leaf_swaps 0
set tried {}
for { set trial 1 } { $trial <= $::eco_rounds } { incr trial } {
  set misses [eco_misses max $::eco_setup_margin]
  if { [llength $misses] == 0 } {
    break
  }
  set path_end [lindex $misses 0]
  set candidates {}
  set launch [eco_leaf_buffer [get_property $path_end startpoint]]
  if { $launch ne "" } {
    lappend candidates [list $launch L SL]
  }
  set capture [eco_leaf_buffer [get_property $path_end endpoint]]
  if { $capture ne "" } {
    lappend candidates [list $capture SL L]
  }
  set setup_before [eco_worst max]
  set hold_before  [eco_worst min]
  set hold_floor   [expr { min($hold_before, $::eco_hold_margin) }]
  set kept 0
  foreach candidate $candidates {
    lassign $candidate inst from to
    if { [lsearch -exact $tried $inst] >= 0 } {
      continue
    }
    lappend tried $inst
    set master [get_property [get_cells $inst] ref_name]
    set twin [eco_twin $master $from $to]
    if { $twin eq "" } {
      continue
    }
    eco_swap $inst $twin
    eco_annotate $eco_spef
    set setup_after [eco_worst max]
    set hold_after  [eco_worst min]
    if { $setup_after > $setup_before && $hold_after >= $hold_floor } {
      puts [format "eco: leaf %s kept, setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
        $inst $setup_before $setup_after $hold_before $hold_after]
      incr leaf_swaps
      set kept 1
      break
    }
    puts [format "eco: leaf %s undone, setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
      $inst $setup_before $setup_after $hold_before $hold_after]
    eco_swap $inst $master
    eco_annotate $eco_spef
  }
  if { !$kept } {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold: one SLVT cell a missing path becomes LVT, where setup can pay
# ----------------------------------------------------------------------------

set hold_swaps 0
for { set round 1 } { $round <= $::eco_rounds } { incr round } {
  set misses [eco_misses min $::eco_hold_margin]
  if { [llength $misses] == 0 } {
    break
  }
  set path_count [llength $misses]
  # Each path's cells after the launching register, nearest the endpoint
  # first, read out before any swap
  set paths {}
  foreach path_end $misses {
    lappend paths [lreverse [lrange [eco_path_insts $path_end] 1 end]]
  }
  set swapped 0
  set done {}
  foreach insts $paths {
    foreach inst $insts {
      if { [lsearch -exact $done $inst] >= 0 } {
        break
      }
      set twin [eco_twin [get_property [get_cells $inst] ref_name] SL L]
      if { $twin eq "" } {
        continue
      }
      set setup_slack [eco_setup_slack $inst]
      if { $setup_slack eq "" || $setup_slack < $::eco_setup_margin + $::eco_hold_cost } {
        continue
      }
      eco_swap $inst $twin
      lappend done $inst
      incr swapped
      break
    }
  }
  eco_annotate $eco_spef
  puts "eco: hold round $round, $path_count endpoints under $::eco_hold_margin ps, $swapped cells to LVT"
  incr hold_swaps $swapped
  if { $swapped == 0 } {
    utl::warn FLW 972 "eco: hold misses left with no SLVT cell that setup can pay for"
    break
  }
}

# ----------------------------------------------------------------------------
# Hold at a macro input: the macro's own clock buffer
# ----------------------------------------------------------------------------

# Each macro has a clock buffer of its own (cts_post.tcl). Where a macro
# input misses hold and no data cell can be slowed, that buffer becomes
# SLVT, so that the macro is clocked earlier. The swap is kept only if the
# input's hold slack rises, the worst hold slack does not fall, and the
# worst setup slack stays at or above the lower of its old value and the
# setup margin.

proc eco_endpoint_hold { pin } {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set macro_swaps 0
set tried_macros {}
for { set trial 1 } { $trial <= $::eco_rounds } { incr trial } {
  set target ""
  foreach path_end [eco_misses min $::eco_hold_margin] {
    set pin  [get_property $path_end endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] == 0 } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/clk]
    if { [llength $clock_pin] == 0 } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set buffer [get_full_name [get_cells -of_objects $driver]]
    if { [lsearch -exact $tried_macros $buffer] >= 0 } {
      continue
    }
    set target [list $buffer [get_full_name $pin]]
    break
  }
  if { $target eq "" } {
    break
  }
  lassign $target buffer pin_name
  lappend tried_macros $buffer
  set master [get_property [get_cells $buffer] ref_name]
  set twin [eco_twin $master L SL]
  if { $twin eq "" } {
    continue
  }
  set pin          [get_pins $pin_name]
  set input_before [eco_endpoint_hold $pin]
  set hold_before  [eco_worst min]
  set setup_before [eco_worst max]
  set setup_floor  [expr { min($setup_before, $::eco_setup_margin) }]
  eco_swap $buffer $twin
  eco_annotate $eco_spef
  set input_after [eco_endpoint_hold $pin]
  set hold_after  [eco_worst min]
  set setup_after [eco_worst max]
  set line [format "%s for %s, input hold %.2f to %.2f ps, worst hold %.2f to %.2f ps, setup %.2f to %.2f ps" \
    $buffer $pin_name $input_before $input_after $hold_before $hold_after $setup_before $setup_after]
  if { $input_after > $input_before && $hold_after >= $hold_before && $setup_after >= $setup_floor } {
    puts "eco: macro clock $line kept"
    incr macro_swaps
    continue
  }
  puts "eco: macro clock $line undone"
  eco_swap $buffer $master
  eco_annotate $eco_spef
}

utl::info FLW 970 "eco: $slew_swaps cells to SLVT for slew, $setup_swaps cells to SLVT for setup, $leaf_swaps leaf clock buffers swapped, $hold_swaps cells to LVT for hold, $macro_swaps macro clock buffers to SLVT"
eco_report after
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# The swaps go to a list that eco_apply.tcl applies to the router's own
# database: extraction has rewritten this session's wires.
set channel [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
puts $channel "# instance first-master last-master, written by eco.tcl"
set listed 0
dict for {inst_name first} $::eco_first {
  set last [dict get $::eco_last $inst_name]
  if { $last ne $first } {
    puts $channel [list $inst_name $first $last]
    incr listed
  }
}
close $channel
utl::info FLW 973 "eco: $listed instances in 5_4_eco_swaps.txt"
