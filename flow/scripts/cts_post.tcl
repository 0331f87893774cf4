# ----------------------------------------------------------------------------
# cts_post.tcl : macro clock pins onto the register tree, constraints again,
#                timing repair with the built tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Each macro clock pin gets a buffer of its own, driven from the feed net of
# a leaf buffer of the registers that shared its clock net before the tree,
# the one whose driver is nearest the pin. A macro clock pin loads as much as fifty register clock pins, so it is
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
  # Feed nets: the input nets of the leaf buffers of the registers that
  # shared the macro's clock net before the tree, each with its driver.
  set candidates {}
  foreach reg_name $registers {
    set reg [$block findInst $reg_name]
    if { $reg == "NULL" } {
      continue
    }
    set leaf [[$reg findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 944 "cts_post: [$leaf getName] has no driver"
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      continue
    }
    set candidate [$input getNet]
    if { $candidate == "NULL" } {
      utl::error FLW 945 "cts_post: leaf buffer [[$driver getInst] getName] has no input net"
    }
    set feed_driver [$candidate getFirstOutput]
    if { $feed_driver == "NULL" || [info exists seen([$candidate getName])] } {
      continue
    }
    set seen([$candidate getName]) 1
    lassign [[$feed_driver getInst] getLocation] fx fy
    lappend candidates [list [expr { abs($fx - $px) + abs($fy - $py) }] $candidate $reg]
  }
  array unset seen
  if { $candidates == {} } {
    utl::error FLW 941 "cts_post: no feed net left for $inst_name/$pin"
  }

  # The feed net whose driver is nearest the macro pin and has no macro
  # buffer yet. In run r05 six banks' buffers hung on one feed net. In run
  # r06, each on the feed of the nearest register, five banks were clocked
  # 49 to 150 ps after the registers' mean (SS, placement parasitics).
  set best ""
  set feed ""
  foreach entry [lsort -integer -index 0 $candidates] {
    lassign $entry distance candidate reg
    if { $feed eq "" } {
      set best $reg
      set feed $candidate
    }
    if { ![info exists used_feed([$candidate getName])] } {
      set best $reg
      set feed $candidate
      break
    }
  }
  set used_feed([$feed getName]) 1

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

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 50 ps of their clock's
# mean arrival at every corner. A port register further out than
# port_limit_ps at either corner gets a leaf buffer of its own beside it,
# fed from the feed net of the nearest leaf buffer whose registers arrive
# within port_target_ps of the mean, at most port_net_moves registers to a
# buffer. The latencies are those of ::clock_arrival, which the constraints
# source, with placement parasitics.
set port_limit_ps  35.0
set port_target_ps 10.0
set port_net_moves 8

# Each new buffer's input wire loads the feed net of the on-time leaf
# buffers, and slows every leaf under it. A feed takes at most
# port_feed_buffers of them, none further than port_feed_distance um. On the
# first trial of run r09, without these bounds, 15 buffers hung on one feed
# net with wires of 66 to 105 um.
set ::port_feed_buffers  3
set ::port_feed_distance 50.0

# A late register joins a port leaf buffer of its root within
# port_join_distance um, up to port_net_moves registers a buffer, as a leaf
# buffer of the tree drives 9 to 12. Run r10's tree stage, at three a buffer
# within 10 um, moved 11 of 50 late registers; a tree-stage trial on r10's
# placement with these bounds and the buffer one level up (port_balance.tcl)
# moved 20. The other 30 have no on-time leaf buffer and no upper tree
# buffer within port_feed_distance.
set ::port_join_distance 30.0

# Where the buffer one level up lies further than port_feed_distance, the
# new port buffer (a BUFx8) stands beside it, at most port_beside_buffers
# to an upper net, and drives a wire of up to port_beside_distance um. Such
# a buffer adds only its input pin to the upper net.
set ::port_beside_buffers  4
set ::port_beside_distance 120.0

source [file join [file dirname [info script]] port_balance.tcl]

if { ![info exists ::env(PAQ_SDC)] || ![file exists $::env(PAQ_SDC)] } {
  utl::error FLW 943 "cts_post: PAQ_SDC does not name the constraints"
}
# The stage's constraints were written by the flow and load no clock arrival
# procedures, so the constraints are read once as before the tree.
source $::env(PAQ_SDC)
if { [info commands ::clock_arrival::latencies] eq "" } {
  utl::error FLW 946 "cts_post: the constraints did not source the clock arrival procedures"
}
paq_balance_ports $port_limit_ps $port_target_ps $port_net_moves
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again (SDC_FILE is unset in this stage).
set ::clock_tree_built 1
source $::env(PAQ_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] macro_hold.tcl]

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
