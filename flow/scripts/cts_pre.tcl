# ----------------------------------------------------------------------------
# cts_pre.tcl : clock wire model and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

# Clock wire model. The tree routes on M4 and above, mostly on M5 and M6, and
# the platform's default clock estimate (51 ohm/um) is that of the thin lower
# layers. M5's own resistance and capacitance are used instead, so that the
# tree builder sizes its buffers for the wires that it will get.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins are therefore
# taken off the clock nets here and hung on the leaf net of the nearest
# register of the same clock net after the tree (cts_post.tcl).
set ::paq_sram_clock {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin ni {clk rclk wclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 930 "cts_pre: [$inst getName]/$pin has no clock net"
    }
    # Registers on the same clock net, by name, to hang the pin on later
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if { [string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]] } {
        lappend registers [[$sink getInst] getName]
      }
    }
    if { [llength $registers] == 0 } {
      utl::error FLW 931 "cts_pre: no register shares [$net getName] with [$inst getName]/$pin"
    }
    lappend ::paq_sram_clock [list [$inst getName] $pin [$net getName] $registers]
    $iterm disconnect
  }
}
utl::info FLW 932 "cts_pre: [llength $::paq_sram_clock] macro clock pins taken off the tree"
