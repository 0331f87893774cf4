# ----------------------------------------------------------------------------
# outline.tcl : die and core outline from the synthesized area
# ----------------------------------------------------------------------------

# ORFS sources hooks inside a procedure, so shared names are declared.
global dbu

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/floorplan_outline.txt

set target_utilization 0.46
set aspect_ratio       1.25
set tap_distance       25.0

# The core sits four rows in from the die edge, and its width is a
# multiple of both the 54 nm site and the 36 nm M1 pitch.
set row_height         0.270
set core_step_x        0.108
set margin_x           1.080
set margin_y           1.080

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  puts "outline: frozen die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

# ----------------------------------------------------------------------------
# Area at placement
# ----------------------------------------------------------------------------

# Scan flops, port buffers and taps all land before placement, so the
# core is sized for them and not for the bare netlist.
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  if { [regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $twin != "NULL" } {
      set scan_extra [expr { $scan_extra + [master_area $twin] - [master_area $master] }]
      incr flop_count
    }
  }
}

# Port buffers are the smallest buffer of the first Vt, as is HOLD_BUF_CELL.
set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]
set port_count    [llength [$block getBTerms]]
set buffer_area   [expr { $port_count * [master_area $buffer_master] }]
set tap_area      [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Taps depend on the outline, so size twice.
set tap_total 0.0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set core_target [expr { ($cell_area + $scan_extra + $buffer_area + $tap_total + $macro_area) / $target_utilization }]

  # (aspect * H - 2 mx) (H - 2 my) = core area, solved for the die height H
  set b [expr { 2.0 * $margin_x + 2.0 * $aspect_ratio * $margin_y }]
  set c [expr { 4.0 * $margin_x * $margin_y - $core_target }]
  set die_height_estimate [expr { ($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio) }]

  set rows        [expr { round(($die_height_estimate - 2.0 * $margin_y) / $row_height) }]
  set core_height [expr { $rows * $row_height }]
  set die_height  [expr { $core_height + 2.0 * $margin_y }]
  set die_width   [expr { round($aspect_ratio * $die_height * 1000.0) / 1000.0 }]
  set core_width  [expr { floor(($die_width - 2.0 * $margin_x) / $core_step_x + 1e-6) * $core_step_x }]

  set taps_per_row [expr { 2 + floor($core_width / (2.0 * $tap_distance)) }]
  set tap_total    [expr { $rows * $taps_per_row * $tap_area }]
}

set core_x2 [expr { $margin_x + $core_width }]
set core_y2 [expr { $margin_y + $core_height }]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x2 $core_y2]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list \
  [format "# outline of paq from the synthesized netlist"] \
  [format "# cell_area_um2      %10.1f" $cell_area] \
  [format "# scan_extra_um2     %10.1f  (%d flops)" $scan_extra $flop_count] \
  [format "# port_buffers_um2   %10.1f  (%d ports)" $buffer_area $port_count] \
  [format "# taps_um2           %10.1f" $tap_total] \
  [format "# macro_area_um2     %10.1f" $macro_area] \
  [format "# core_target_um2    %10.1f  at %.0f%%" $core_target [expr { 100 * $target_utilization }]] \
  [format "# core_um            %10.3f x %.3f  (%d rows)" $core_width $core_height $rows] \
  [format "# die_um             %10.3f x %.3f" $die_width $die_height] \
  [format "export DIE_AREA  = %s" $::env(DIE_AREA)] \
  [format "export CORE_AREA = %s" $::env(CORE_AREA)]]

set handle [open $report_file w]
foreach line $lines {
  puts "outline: $line"
  puts $handle $line
}
close $handle
