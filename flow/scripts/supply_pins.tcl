# ----------------------------------------------------------------------------
# supply_pins.tcl : VDD and VSS pins at the strap ends
# ----------------------------------------------------------------------------

# The top reaches the grid only at the die edges, so each net gets pins
# at the ends of its M7 straps (north, south) and M6 straps (east, west)
# and nowhere else.
set block      [ord::get_db_block]
set tech       [[ord::get_db] getTech]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set pin_length [expr { round(0.5 * $dbu) }]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 911 "supply_pins: no net $net_name"
  }

  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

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

  puts "supply_pins: $net_name pins [dict get $ends north] north,\
    [dict get $ends south] south, [dict get $ends east] east, [dict get $ends west] west"
  dict for {edge count} $ends {
    if { $count == 0 } {
      utl::error FLW 912 "supply_pins: $net_name has no strap end on the $edge edge"
    }
  }
}
