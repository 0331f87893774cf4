# ----------------------------------------------------------------------------
# global_place.tcl : scan chains after global placement
# ----------------------------------------------------------------------------

set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if { ![file exists $scan_stitch] } {
  utl::error FLW 920 "global_place: $scan_stitch not found"
}
source $scan_stitch

# Scan and placement buffers are new since the grid was built
global_connect
