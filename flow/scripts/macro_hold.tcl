# ----------------------------------------------------------------------------
# macro_hold.tcl : extra hold margin at the macros' inputs
# ----------------------------------------------------------------------------

# Run r08 met hold with 10 ps of margin at global route, and its flow
# extraction after detailed routing then read -7.1 ps at the map banks'
# address inputs, where sign-off read -5.6 ps. The macros' clock pins
# therefore carry extra hold uncertainty in the flow, so that the repairs
# after the tree and after global route leave those inputs that much more
# margin. Sign-off reads the constraints without it.
proc paq_macro_hold { extra_ps } {
  set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
  set pins {}
  foreach name {clk rclk wclk} {
    foreach pin [get_pins -quiet -of_objects $macros -filter "lib_pin_name == $name"] {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 990 "macro_hold: no macro clock pin found"
  }
  set_clock_uncertainty -hold [expr { $::paq_hold_uncertainty + $extra_ps }] $pins
  utl::info FLW 991 [format "macro_hold: %d macro clock pins of %d macros with %.1f ps of extra hold margin" \
    [llength $pins] [llength $macros] $extra_ps]
}

# The constraints' own hold uncertainty
set ::paq_hold_uncertainty 8

if { ![info exists ::env(MACRO_HOLD_MARGIN)] } {
  utl::error FLW 992 "macro_hold: MACRO_HOLD_MARGIN is not set"
}
paq_macro_hold $::env(MACRO_HOLD_MARGIN)
