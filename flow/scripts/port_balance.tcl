# ----------------------------------------------------------------------------
# port_balance.tcl : own leaf buffers for port registers off the mean
# ----------------------------------------------------------------------------

# Sourced by cts_post.tcl once the tree is built, with the clocks defined and
# ::clock_arrival loaded by the constraints.

# Registers on port paths: startpoints of paths to outputs and endpoints of
# paths from inputs. The clocks and the test-mode controls, which sign-off
# holds by case analysis, are no port paths.
proc paq_port_registers {} {
  set names {}
  foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {clk hclk scan_en test_mode} } {
      lappend inputs $port
    }
  }
  foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# The gate a clock net hangs from: the first cell above it that is not a
# buffer or an inverter (a clock gate), or the port, with the number of
# inverters on the way. A register may only change to a leaf net of the same
# root, since another root would change its enable: run r07's move of 36
# port registers across gates failed sign-off's equivalence check.
proc paq_clock_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 1 } {
        return "port [[lindex $bterms 0] getName] $inverted"
      }
      return "net [$net getName] $inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      return "inst [$inst getName] $inverted"
    }
    if { [string match INV* $master] } {
      set inverted [expr { 1 - $inverted }]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" || $input == "NULL" } {
      return "inst [$inst getName] $inverted"
    }
    set net $input
  }
  utl::error FLW 946 "cts_post: no clock root found above [$net getName]"
}

# The net one level above a leaf net's feed: the input net of the buffer
# that drives the feed net of the leaf buffer, with that buffer's location,
# or "" where either driver is not a buffer
proc paq_feed_above { leaf_net } {
  set net $leaf_net
  for { set level 0 } { $level < 2 } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  lassign [$inst getLocation] x y
  return [list $net $x $y]
}

proc paq_balance_ports { limit_ps target_ps net_moves } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set beside_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set ports [paq_port_registers]
  set moved 0
  set index 0
  set buffers {}
  dict for {clock pins} $latencies {
    set leaf {}
    set leaf_nets {}
    # Mean at each corner, and each leaf net's mean at each corner
    set sums {}
    set count 0
    dict for {pin corners} $pins {
      incr count
      set net [[sta::sta_to_db_pin $pin] getNet]
      set net_name [$net getName]
      dict for {corner time} $corners {
        set sum [expr { [dict exists $sums $corner] ? [dict get $sums $corner] : 0.0 }]
        dict set sums $corner [expr { $sum + $time }]
        dict lappend leaf $net_name,$corner $time
      }
      dict set leaf_nets $net_name $net
    }
    set corner_names [dict keys $sums]
    foreach corner $corner_names {
      set mean($corner) [expr { [dict get $sums $corner] / $count }]
    }

    # On-time leaf nets driven by a buffer, whose feed net a new leaf
    # buffer can share with the same clock phase
    set on_time {}
    dict for {net_name net} $leaf_nets {
      set off 0.0
      foreach corner $corner_names {
        set times [dict get $leaf $net_name,$corner]
        set net_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
        set off [expr { max($off, abs($net_mean - $mean($corner)) * 1e12) }]
      }
      set driver [$net getFirstOutput]
      if { $off > $target_ps || $driver == "NULL" } {
        continue
      }
      set driver_inst [$driver getInst]
      if { ![string match BUF* [[$driver_inst getMaster] getName]] } {
        continue
      }
      set feed [[$driver_inst findITerm A] getNet]
      if { $feed == "NULL" } {
        continue
      }
      lassign [$driver_inst getLocation] dx dy
      lappend on_time [list $feed $dx $dy [paq_clock_root $net]]
    }

    # Port registers off the mean, the furthest first, so that the few
    # buffers that an upper net may take serve the worst registers
    set off_mean {}
    dict for {pin corners} $pins {
      set inst_name [get_full_name [$pin instance]]
      if { ![dict exists $ports $inst_name] } {
        continue
      }
      set off 0.0
      set after 0.0
      foreach corner $corner_names {
        set delta [expr { ([dict get $corners $corner] - $mean($corner)) * 1e12 }]
        set off [expr { max($off, abs($delta)) }]
        set after [expr { max($after, $delta) }]
      }
      if { $off > $limit_ps } {
        lappend off_mean [list $pin $inst_name $off $after]
      }
    }

    set late 0
    foreach port_entry [lsort -real -decreasing -index 2 $off_mean] {
      lassign $port_entry pin inst_name off after
      set is_late [expr { $after > $limit_ps }]
      incr late
      set iterm [sta::sta_to_db_pin $pin]
      set inst  [$iterm getInst]
      lassign [$inst getLocation] rx ry
      set root [paq_clock_root [$iterm getNet]]

      # A buffer of this root already placed near the register
      set target ""
      foreach entry $buffers {
        lassign $entry buffer bx by buffer_root
        set d [expr { abs($bx - $rx) + abs($by - $ry) }]
        if { $buffer_root eq $root && $d <= $::port_join_distance * 1000 && $loads($buffer) < $net_moves
             && ($is_late || $kind($buffer) ne "up") } {
          set target $buffer
          break
        }
      }

      # Else a new one, fed like the nearest on-time leaf buffer
      if { $target eq "" } {
        set feed ""
        foreach entry $on_time {
          lassign $entry candidate dx dy net_root
          if { $net_root ne $root } {
            continue
          }
          set feed_name [$candidate getName]
          if { [info exists feed_loads($feed_name)] && $feed_loads($feed_name) >= $::port_feed_buffers } {
            continue
          }
          set d [expr { abs($dx - $rx) + abs($dy - $ry) }]
          if { $d > $::port_feed_distance * 1000 } {
            continue
          }
          if { $feed eq "" || $d < $feed_d } {
            set feed $candidate
            set feed_d $d
          }
        }
        # A late register with no on-time leaf buffer in reach: a buffer fed
        # one level above its own leaf buffer, from the input net of the
        # buffer that drives the leaf buffer's feed, which skips one stage of
        # the tree. In run r10, 39 of 50 late port registers of the solver
        # had no leaf buffer within 10 ps of the mean within 50 um.
        # Further than port_feed_distance from that buffer, the new buffer
        # stands beside it instead, where the upper net already runs, and
        # drives the long wire to the registers itself: run r11's tree stage
        # left 15 late solver port registers whose upper buffer lay 47 to
        # 82 um away, and 8 of them ended 51 to 61 ps after the mean at SS.
        set kind_new ""
        set bx $rx
        set by $ry
        set master $buffer_master
        if { $feed eq "" && $is_late } {
          set up [paq_feed_above [$iterm getNet]]
          if { $up ne "" } {
            lassign $up candidate ux uy
            set feed_name [$candidate getName]
            set d [expr { abs($ux - $rx) + abs($uy - $ry) }]
            if { (![info exists feed_loads($feed_name)] || $feed_loads($feed_name) < $::port_feed_buffers)
                 && $d <= $::port_feed_distance * 1000 } {
              set feed $candidate
              set feed_d $d
              set kind_new "up"
            } elseif { (![info exists beside_loads($feed_name)] || $beside_loads($feed_name) < $::port_beside_buffers)
                       && $d <= $::port_beside_distance * 1000 } {
              set feed $candidate
              set feed_d $d
              set kind_new "up"
              set bx $ux
              set by $uy
              set master $beside_master
              incr beside_loads($feed_name)
            }
          }
        }
        if { $feed eq "" } {
          utl::warn FLW 947 [format "cts_post: no on-time leaf buffer under %s within %.0f um with a free feed for %s" \
            $root $::port_feed_distance $inst_name]
          continue
        }
        if { $bx == $rx && $by == $ry } {
          incr feed_loads([$feed getName])
        }
        set target "clkbuf_port_$index"
        set buffer [odb::dbInst_create $block $master $target]
        set net [odb::dbNet_create $block "clknet_port_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        set loads($target) 0
        set kind($target) $kind_new
        lappend buffers [list $target $rx $ry $root]
        incr index
        if { $kind_new eq "up" && ($bx != $rx || $by != $ry) } {
          utl::info FLW 965 [format "cts_post: %s from %s, beside the buffer one level above the leaf buffer (%.1f um to the register)" \
            $target [$feed getName] [expr { $feed_d / 1000.0 }]]
        } elseif { $kind_new eq "up" } {
          utl::info FLW 959 [format "cts_post: %s from %s, one level above the leaf buffer (%.1f um to its driver)" \
            $target [$feed getName] [expr { $feed_d / 1000.0 }]]
        } else {
          utl::info FLW 958 [format "cts_post: %s from %s (%.1f um to its nearest on-time leaf buffer)" \
            $target [$feed getName] [expr { $feed_d / 1000.0 }]]
        }
      }

      set from [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [[[$block findInst $target] findITerm Y] getNet]
      incr loads($target)
      incr moved
      utl::info FLW 948 [format "cts_post: %s %.1f ps off the %s mean, from %s to %s" \
        $inst_name $off $clock $from $target]
    }
    utl::info FLW 949 "cts_post: $clock has $late port registers over $limit_ps ps from its mean"
  }
  return $moved
}
