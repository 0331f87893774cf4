# ----------------------------------------------------------------------------
# feedthrough_wires.tcl : the top's wires on the reserved M7 tracks
# ----------------------------------------------------------------------------

# Signal and clock nets, and how many of them lack a detailed route
proc signal_nets_routed { block } {
  set signal_nets {}
  set unrouted    0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    lappend signal_nets $net
    if { [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
      incr unrouted
    }
  }
  return [list $signal_nets $unrouted]
}

# Centres of the reserved M7 tracks in DBU. Each must lie on the M7 grid and
# under a floorplan obstruction.
proc reserved_m7_tracks { block } {
  set m7     [[[ord::get_db] getTech] findLayer M7]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set half   [expr { [$m7 getWidth] / 2 }]

  # Track positions
  set origin [expr { round(0.016 * $dbu) }]
  set step   [expr { 3 * round(0.064 * $dbu) }]
  set tracks {}
  for { set x $origin } { $x + $half <= [$die xMax] } { incr x $step } {
    lappend tracks $x
  }

  # Floorplan obstructions
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $m7 && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax] } {
      lappend obstructed [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }

  # Every reserved track on the grid and obstructed
  set grid    [[$block findTrackGrid $m7] getGridX]
  set missing 0
  foreach x $tracks {
    if { $x ni $grid || $x ni $obstructed } {
      incr missing
    }
  }
  if { $missing > 0 } {
    utl::error FLW 963 "feedthrough: $missing of [llength $tracks] reserved M7 tracks are off the grid or not obstructed"
  }
  return $tracks
}

# A minimum-width M7 wire on every reserved track over the die height.
# openrcx takes the special wiring of a ground net as ground capacitance of
# its neighbours and skips that of a signal net, so the wires go on a special
# ground net of their own and VSS stays as routed.
proc add_feedthrough_wires { block } {
  set m7    [[[ord::get_db] getTech] findLayer M7]
  set die   [$block getDieArea]
  set half  [expr { [$m7 getWidth] / 2 }]

  set net   [odb::dbNet_create $block feedthrough_top]
  $net setSigType GROUND
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach x [reserved_m7_tracks $block] {
    odb::dbSBox_create $swire $m7 [expr { $x - $half }] [$die yMin] [expr { $x + $half }] [$die yMax] STRIPE
  }
  return $net
}
