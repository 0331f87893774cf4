# ----------------------------------------------------------------------------
# floorplan.tcl : macros, pins and scan flops of paq
# ----------------------------------------------------------------------------

# ORFS sources hooks inside a procedure, so shared names are declared.
global block tech dbu die_x2 die_y2

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu { microns } {
  global dbu
  return [expr { round($microns * $dbu) }]
}

proc to_um { units } {
  global dbu
  return [expr { double($units) / $dbu }]
}

set core     [$block getCoreArea]
set core_x1  [$core xMin]
set core_y1  [$core yMin]
set core_x2  [$core xMax]
set core_y2  [$core yMax]
set die      [$block getDieArea]
set die_x2   [$die xMax]
set die_y2   [$die yMax]

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------

# Instances are found by master and ordered by the first bracketed index
# in their name (bank_gen[K], acc_gen[K]), whatever the hierarchy above.
proc macros_by_index { master_name expected } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    if { ![regexp {\[(\d+)\\?\]} [$inst getName] -> index] } {
      utl::error FLW 901 "floorplan: no index in macro name [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  set found [lsort -integer -index 0 $found]
  set indexes [lmap entry $found { lindex $entry 0 }]
  set wanted {}
  for { set i 0 } { $i < $expected } { incr i } {
    lappend wanted $i
  }
  if { $indexes != $wanted } {
    utl::error FLW 902 "floorplan: $master_name indexes are {$indexes}, expected {$wanted}"
  }
  return [lmap entry $found { lindex $entry 1 }]
}

proc place_macro_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr { 2 * $x - [$box xMin] }] [expr { 2 * $y - [$box yMin] }]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-4s at %9.3f %9.3f" [$inst getName] $orient [to_um $x] [to_um $y]]
}

# Macro pins are 24 nm squares on M4, so every macro row sits on the M4
# track pitch to keep the pins on track.
set macro_grid [to_dbu 0.048]

proc snap_down { value grid } {
  return [expr { ($value / $grid) * $grid }]
}

proc snap_up { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}

# ----------------------------------------------------------------------------
# Map banks
# ----------------------------------------------------------------------------

set banks        [macros_by_index fakeram_256x64 8]
set bank_master  [[lindex $banks 0] getMaster]
set bank_width   [$bank_master getWidth]
set bank_height  [$bank_master getHeight]
set channel      [to_dbu 20.0]
set row_width    [expr { 4 * $bank_width + 2 * $channel }]
set bank_row_x   [expr { $core_x2 - $row_width }]

# Pins face the channel inside each pair, and the pairs abut back to back.
set bank_offsets [list 0 \
                       [expr { $bank_width + $channel }] \
                       [expr { 2 * $bank_width + $channel }] \
                       [expr { 3 * $bank_width + 2 * $channel }]]
set bank_orients {MY R0 MY R0}

set north_y [snap_down [expr { $core_y2 - $bank_height }] $macro_grid]
set south_y [snap_up $core_y1 $macro_grid]

foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr { $index % 4 }]
  set y      [expr { $index < 4 ? $north_y : $south_y }]
  set x      [expr { $bank_row_x + [lindex $bank_offsets $column] }]
  place_macro_at $inst $x $y [lindex $bank_orients $column]
}

# ----------------------------------------------------------------------------
# Accumulator column
# ----------------------------------------------------------------------------

# Shorter rows beside a macro get no taps, so gaps are 14 um or flush.
set macro_gap    [to_dbu 14.0]
set accums       [macros_by_index fakeregfile_64x64 4]
set accum_master [[lindex $accums 0] getMaster]
set accum_width  [$accum_master getWidth]
set accum_height [$accum_master getHeight]
# The pins sit on M4 tracks only where the macro's origin is on the 48 nm
# grid, and the 28 um height is not a multiple of it, so the column stacks
# at the next multiple of the grid, with 32 nm between the macros.
set accum_pitch   [snap_up $accum_height $macro_grid]
set column_height [expr { 3 * $accum_pitch + $accum_height }]

# Centered a third of the way in, or further west to clear the banks.
set third_x  [expr { $core_x1 + ($core_x2 - $core_x1) / 3 - $accum_width / 2 }]
set limit_x  [expr { $bank_row_x - $macro_gap - $accum_width }]
set accum_x  [expr { min($third_x, $limit_x) }]
set accum_y1 [snap_down [expr { ($core_y1 + $core_y2 - $column_height) / 2 }] $macro_grid]
set accum_y2 [expr { $accum_y1 + $column_height }]

if { $accum_x - $core_x1 < $macro_gap } {
  utl::error FLW 903 "floorplan: accumulator column is [to_um [expr { $accum_x - $core_x1 }]] um from the west core edge"
}
if { $accum_y1 - $core_y1 < $macro_gap || $core_y2 - $accum_y2 < $macro_gap } {
  utl::error FLW 904 "floorplan: core is too low for the accumulator column and its 14 um gaps"
}

foreach inst $accums index {0 1 2 3} {
  set y [expr { $accum_y1 + (3 - $index) * $accum_pitch }]
  place_macro_at $inst $accum_x $y MY
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a bus stay together and in order: sort on the base name, then
# on the bit index.
proc port_key { name } {
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
    return [list $base $bit]
  }
  return [list $name 0]
}

proc ports_matching { patterns } {
  global block
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [string match $pattern $name] && $name ni $names } {
        lappend matched [list {*}[port_key $name] $name]
      }
    }
    if { $matched == {} } {
      utl::error FLW 905 "floorplan: no port matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -integer -decreasing -index 1 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Pins go every pin_step tracks, with group_gap tracks between groups,
# centered on the given position along the edge.
proc place_edge { edge layer_name groups center pin_step group_gap } {
  global block tech die_x2 die_y2
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if { $edge in {west east} } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]

  set slots 0
  foreach group $groups {
    incr slots [expr { ([llength [ports_matching $group]] - 1) * $pin_step }]
  }
  incr slots [expr { ([llength $groups] - 1) * $group_gap }]

  set start [expr { $center - $slots * $pitch / 2 }]
  set first [lindex $tracks 0]
  set track [expr { round(double($start - $first) / $pitch) }]

  # Pins are one wire wide along the edge and run into the die.
  set width  [$layer getWidth]
  set length [expr { 8 * $width }]
  if { $edge in {west east} } {
    set size [list [to_um $length] [to_um $width]]
  } else {
    set size [list [to_um $width] [to_um $length]]
  }
  foreach group $groups {
    foreach name [ports_matching $group] {
      set along [expr { $first + $track * $pitch }]
      switch $edge {
        west  { set location [list 0 $along] }
        east  { set location [list $die_x2 $along] }
        north { set location [list $along $die_y2] }
        south { set location [list $along 0] }
      }
      place_pin -pin_name $name -layer $layer_name \
        -location [lmap value $location { to_um $value }] \
        -pin_size $size \
        -force_to_die_boundary
      incr track $pin_step
    }
    incr track [expr { $group_gap - $pin_step }]
  }
}

set west_center  [expr { $die_y2 / 2 }]
set east_center  [expr { $die_y2 / 2 }]
set host_center  [expr { ($core_x1 + $bank_row_x) / 2 }]

place_edge west M4 {
  {s_src_*} {s_rec0_*} {clk rst_n} {s_rec1_*}
} $west_center 4 16

place_edge east M4 {
  {m_ofs_*}
} $east_center 4 16

place_edge north M5 {
  {HCLK HRESETn}
  {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY}
  {HRDATA* HREADYOUT HRESP irq}
} $host_center 4 16

place_edge south M5 {
  {test_mode scan_en} {scan_in*} {scan_out*}
} $host_center 4 16

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 906 "floorplan: ports without an edge: $unplaced"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if { [file exists $scan_swap] } {
  source $scan_swap
} else {
  puts "floorplan: $scan_swap not found, flops are left without scan"
}
