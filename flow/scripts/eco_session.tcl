# ----------------------------------------------------------------------------
# eco_session.tcl : the session that the ECO stages share
# ----------------------------------------------------------------------------

# Sourced by eco.tcl and eco_hold.tcl with ::eco_database set to the stage's
# input database (its SDC has the same name). It loads the design at the
# flow's corners, propagates the clocks and puts sign-off's own hold
# uncertainty on the macro clock pins, without the repairs' extra margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::eco_database.odb $::eco_database.sdc
set_propagated_clock [all_clocks]

set ::env(MACRO_HOLD_MARGIN) 0
source [file join [file dirname [info script]] macro_hold.tcl]

# A setting from the environment, or its default where it is unset or empty
proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
