# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one mode, corner and feed set
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

set started [clock seconds]

proc env_or { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}

proc file_lines { path } {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Lines under one layer in the OBS section of an abstract
proc layer_obstruction { lines layer_name } {
  set found {}
  set layer ""
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set layer OBS
      continue
    }
    if { $layer eq "" || [regexp {^\s*(?:LAYER\s+(\S+)|END)} $line -> layer] } {
      continue
    }
    if { $layer eq $layer_name } {
      lappend found $line
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Session settings
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 950 "views: CORNERS must name one corner, not {$corner}"
}

set feed [env_or VIEWS_FEED feed]
if { $feed ni {feed nofeed} } {
  utl::error FLW 954 "views: VIEWS_FEED must be feed or nofeed, not $feed"
}

set design     $::env(DESIGN_NAME)
set mode       [env_or VIEWS_MODE func]
set suffix     [expr { $feed eq "feed" ? "" : "_nofeed" }]
set odb_file   [file normalize [env_or VIEWS_ODB $::env(RESULTS_DIR)/6_final.odb]]
set views_dir  [file normalize [env_or VIEWS_DIR $::env(RESULTS_DIR)/views]]
set stage      [lindex [extract_stage $odb_file] 0]

# The mode's SDC comes from the main set's session of one corner, and in
# func mode the netlists and the abstract too.
set shared     [expr { $feed eq "feed" && $corner eq [env_or VIEWS_SHARED_CORNER slow] }]

file mkdir $views_dir
puts "views: $design mode $mode corner $corner, $feed set, from $odb_file (stage $stage)"

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# The macros have a typical view only, which stands in at every corner.
set kit_libraries [dict create \
  slow    WC_NLDM_LIB_FILES \
  fast    BC_NLDM_LIB_FILES \
  typical TC_NLDM_LIB_FILES]
if { ![dict exists $kit_libraries $corner] } {
  utl::error FLW 951 "views: no libraries for corner $corner, expected one of [dict keys $kit_libraries]"
}

source_env_var_if_exists PLATFORM_TCL
define_corners $corner
foreach library [concat $::env([dict get $kit_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $library
}

read_db $odb_file
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Parasitics come before the constraints, because the SDC picks its
# reference registers from the clock arrivals. views_spef.tcl has extracted
# the set's SPEF, with the feedthrough wires in the main set.
set spef_file $views_dir/$design$suffix.spef
if { ![file exists $spef_file] } {
  utl::error FLW 952 "views: no $spef_file, run views_spef.tcl first"
}
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC leaves out set_driving_cell when ::paq_views exists. OpenSTA has no
# command to take a driving cell back, and write_timing_model would add the
# driver's delay to every arc from a clock port.
set ::paq_views 1

# The flow's own sessions leave the test pins free. The views hold them as
# sign-off does, by the mode's case analysis.
unset -nocomplain ::env(PAQ_FLOW)

# Port budgets count from the registers' mean clock arrival once the tree is
# built, as in cts_post.tcl.
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
set sdc_file [file normalize [env_or VIEWS_SDC_DIR [file dirname $::env(SDC_FILE)]]/$mode.sdc]
read_sdc $sdc_file

if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set sdc_written $::env(OBJECTS_DIR)/views_${mode}_$corner$suffix.sdc
write_sdc -no_timestamp $sdc_written
if { [lsearch -regexp [file_lines $sdc_written] {^set_driving_cell}] >= 0 } {
  utl::error FLW 953 "views: $sdc_file still sets a driving cell with ::paq_views set"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_${mode}_$corner$suffix -cell_name $design \
  $views_dir/${design}_${mode}_$corner$suffix.lib

# ----------------------------------------------------------------------------
# Corner-independent views
# ----------------------------------------------------------------------------

if { $shared } {
  file copy -force $sdc_written $views_dir/${design}_$mode.sdc
}

if { $shared && $mode eq "func" } {
  # Netlists
  write_verilog -remove_cells [find_physical_only_masters] $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_phys.v

  # The floorplan obstructs the reserved M7 tracks, and those obstructions
  # would go into the abstract as OBS.
  deleteRoutingObstructions

  # -bloat_occupied_layers covers every used layer from edge to edge, which
  # on M7 would take the reserved tracks too. M7 is taken instead from a
  # second abstract without bloat, because any bloat widens a signal wire on
  # the track beside a reserved one across that track.
  set lef_file  $views_dir/$design.lef
  set lef_drawn $::env(OBJECTS_DIR)/views_drawn.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  write_abstract_lef -bloat_factor 0 $lef_drawn

  set m7_shapes [layer_obstruction [file_lines $lef_drawn] M7]
  file delete $lef_drawn

  set merged {}
  set layer ""
  foreach line [file_lines $lef_file] {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set layer OBS
    } elseif { $layer ne "" && [regexp {^\s*(?:LAYER\s+(\S+)|END)} $line -> layer] } {
      if { $layer eq "M7" } {
        lappend merged $line {*}$m7_shapes
        continue
      }
    } elseif { $layer eq "M7" } {
      continue
    }
    lappend merged $line
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $merged "\n"]
  close $channel
  puts "views: [llength $m7_shapes] M7 obstruction lines in $lef_file"
}

puts "views: $mode $corner $feed done in [expr { [clock seconds] - $started }] s"
