# ----------------------------------------------------------------------------
# top_interface.tcl : supply pins and M7 reservation for the top
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set tech       [[ord::get_db] getTech]
set die        [$block getDieArea]

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { units } {
  return [expr { double($units) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# The top level owns M7 tracks x = 0.016 + 0.064 i with i divisible by 3
# across the whole block. Each gets an obstruction one track wide over
# the full die height. This runs after pdngen, which keeps its straps a
# full pitch away from any obstruction and would lose every M7 strap.
set m7           [$tech findLayer M7]
set m7_tracks    [[$block findTrackGrid $m7] getGridX]
set m7_origin    [to_dbu 0.016]
set m7_pitch     [to_dbu 0.064]
set m7_half      [expr { [$m7 getWidth] / 2 }]
set reserved     0

# Only tracks whose wire fits inside the die exist.
for { set x $m7_origin } { $x + $m7_half <= [$die xMax] } { incr x [expr { 3 * $m7_pitch }] } {
  if { $x ni $m7_tracks } {
    utl::error FLW 907 "top_interface: reserved M7 x = [to_um $x] um is not on an M7 track"
  }
  odb::dbObstruction_create $block $m7 [expr { $x - $m7_half }] 0 [expr { $x + $m7_half }] [$die yMax]
  incr reserved
}
puts "top_interface: $reserved reserved M7 tracks obstructed"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The top reaches the grid only at the die edges, so each net gets pins
# at the ends of its M7 straps (north, south) and M6 straps (east, west)
# and nowhere else.
set pin_length [to_dbu 0.5]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 911 "top_interface: no net $net_name"
  }

  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  # pdngen leaves a square pin at every extended strap end. They are
  # replaced by pins of a set length.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set ends {north 0 south 0 east 0 west 0}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      set boxes {}
      if { $layer == "M7" } {
        if { $y2 == [$die yMax] } {
          lappend boxes north [list $x1 [expr { $y2 - $pin_length }] $x2 $y2]
        }
        if { $y1 == [$die yMin] } {
          lappend boxes south [list $x1 $y1 $x2 [expr { $y1 + $pin_length }]]
        }
      } elseif { $layer == "M6" } {
        if { $x2 == [$die xMax] } {
          lappend boxes east [list [expr { $x2 - $pin_length }] $y1 $x2 $y2]
        }
        if { $x1 == [$die xMin] } {
          lappend boxes west [list $x1 $y1 [expr { $x1 + $pin_length }] $y2]
        }
      }
      foreach {edge box} $boxes {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        $bpin setPlacementStatus FIRM
        dict incr ends $edge
      }
    }
  }

  puts "top_interface: $net_name pins [dict get $ends north] north,\
    [dict get $ends south] south, [dict get $ends east] east, [dict get $ends west] west"
  dict for {edge count} $ends {
    if { $count == 0 } {
      utl::error FLW 912 "top_interface: $net_name has no strap end on the $edge edge"
    }
  }
}
