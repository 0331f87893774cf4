# ----------------------------------------------------------------------------
# global_place.tcl : scan chains after global placement
# ----------------------------------------------------------------------------

set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if { [file exists $scan_stitch] } {
  source $scan_stitch
} else {
  puts "global_place: $scan_stitch not found, scan chains are left unstitched"
}
