# ----------------------------------------------------------------------------
# cts_post.tcl : macro clock pins onto the register tree, constraints again,
#                timing repair with the built tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Each macro clock pin gets a buffer of its own, driven from the input of the
# leaf buffer of the nearest register that shared its clock net before the
# tree. A macro clock pin loads as much as fifty register clock pins, so it is
# kept off the leaf nets, where it would slow every register on the leaf.
if { ![info exists ::paq_sram_clock] } {
  utl::error FLW 940 "cts_post: cts_pre.tcl did not run"
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::paq_sram_clock {
  lassign $entry inst_name pin net_name registers
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_d 0
  foreach reg_name $registers {
    set reg [$block findInst $reg_name]
    if { $reg == "NULL" } {
      continue
    }
    lassign [$reg getLocation] rx ry
    set d [expr { abs($rx - $px) + abs($ry - $py) }]
    if { $best eq "" || $d < $best_d } {
      set best $reg
      set best_d $d
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "cts_post: no register left for $inst_name/$pin"
  }

  # Leaf buffer of that register and the net that feeds it
  set leaf [[$best findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if { $driver == "NULL" } {
    utl::error FLW 944 "cts_post: [$leaf getName] has no driver"
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  if { $feed == "NULL" } {
    utl::error FLW 945 "cts_post: leaf buffer [[$driver getInst] getName] has no input net"
  }

  # Own buffer beside the macro pin
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "cts_post: $inst_name/$pin on clkbuf_macro_$index from [$feed getName] (register [$best getName])"
  incr index
}
detailed_placement
global_connect

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again (SDC_FILE is unset in this stage).
set ::clock_tree_built 1
if { ![info exists ::env(PAQ_SDC)] || ![file exists $::env(PAQ_SDC)] } {
  utl::error FLW 943 "cts_post: PAQ_SDC does not name the constraints"
}
source $::env(PAQ_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
