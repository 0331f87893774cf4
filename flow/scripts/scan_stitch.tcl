# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch the scan chains by placement
# ----------------------------------------------------------------------------

# ============================================================================
# Cell helpers
# ============================================================================

# buffer, inverter or other, from the Liberty function of a master
proc scan_cell_kind {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL"} { return other }
    if {[$cell is_buffer]}   { return buffer }
    if {[$cell is_inverter]} { return inverter }
    return other
}

proc scan_input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# ============================================================================
# Clock domain of a register
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates, and
# returns the clock port with the number of inversions on the way.
proc scan_clock_source {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return {} }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^ICG} [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            switch [scan_cell_kind $master] {
                buffer   { set iterm [scan_input_pin $inst] }
                inverter { set iterm [scan_input_pin $inst]; incr inversions }
                default  { return [list "" $inversions [$master getName]] }
            }
        }
        if {$iterm eq "NULL"} { return {} }
    }
    return {}
}

# ============================================================================
# Placement order
# ============================================================================

# Splits the registers into strips of equal count from west to east, one strip
# a chain. Each strip is run as a U: up its west half and down its east half in
# bands of four rows, so that both ends of every chain lie at the south edge
# where the scan pins are.
proc scan_order {flops chains band} {
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]

        set order {}
        foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] \
                direction {up down} {
            set keyed {}
            foreach flop $part {
                lassign $flop inst x y
                set row [expr {$y / $band}]
                set rank [expr {$direction eq "up" ? $row : -$row}]
                set along [expr {$rank % 2 ? -$x : $x}]
                lappend keyed [list $rank $along $inst]
            }
            set keyed [lsort -integer -index 1 $keyed]
            set keyed [lsort -integer -index 0 $keyed]
            foreach item $keyed { lappend order [lindex $item 2] }
        }
        lappend result $order
    }
    return $result
}

# Finds one bit of a scan bus, whose name the database may keep escaped.
proc scan_port {block bus index} {
    foreach name [list "$bus\\\[$index\\\]" "$bus\[$index\]"] {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} { return $bterm }
    }
    error "scan_stitch: the design has no port $bus\[$index\]"
}

# Puts a new port buffer inside the core next to its pin. Detailed placement
# legalizes it later.
proc scan_place_near {inst bterm core} {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Scan flip-flops by domain
# ============================================================================

if {![info exists ::env(REPORTS_DIR)] || $::env(REPORTS_DIR) eq ""} {
    error "scan_stitch: REPORTS_DIR is not set"
}

set block [ord::get_db_block]
set db    [ord::get_db]

set domains {clk clk HCLK hclk}
set flops   {clk {} hclk {}}
set errors  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF[HL]x\d+_ASAP7_75t_} $master]} continue
    if {![$inst isPlaced]} {
        lappend errors "[$inst getName] is not placed"
        continue
    }
    lassign [scan_clock_source [$inst findITerm CLK]] port inversions stop
    if {$port eq "" || ![dict exists $domains $port]} {
        set where [expr {$port eq "" && $stop ne "" ? "stops at a $stop" : "reaches [list $port]"}]
        lappend errors "[$inst getName]: its clock $where"
        continue
    }
    if {$inversions % 2} {
        lappend errors "[$inst getName]: its clock is inverted on the way from $port"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops [dict get $domains $port] [list $inst $x $y]
}
if {[llength $errors]} {
    foreach line [lrange $errors 0 19] { puts "scan_stitch: $line" }
    error "scan_stitch: [llength $errors] scan flip-flops can't be placed in a chain"
}

set clk_count  [llength [dict get $flops clk]]
set hclk_count [llength [dict get $flops hclk]]
if {!$clk_count || !$hclk_count} {
    error "scan_stitch: found $clk_count clk and $hclk_count hclk scan flip-flops, so scan_swap has not run"
}

# ============================================================================
# Split between domains
# ============================================================================

# The constraints give scan_in[7] and scan_out[7] to hclk and the other seven
# to clk, so that split is kept. Flip-flop counts that call for another split
# only lengthen the shift, and are reported, because the constraints and this
# script must change together.
set chain_count 8
set hclk_chains 1

set best_split 0
set best_length 0
for {set split 1} {$split < $chain_count} {incr split} {
    set longest [expr {max(($clk_count + $chain_count - $split - 1) / ($chain_count - $split),
                           ($hclk_count + $split - 1) / $split)}]
    if {!$best_split || $longest < $best_length} {
        set best_split  $split
        set best_length $longest
    }
}
puts "scan_stitch: $clk_count clk and $hclk_count hclk flip-flops, best split [expr {$chain_count - $best_split}] + $best_split chains"
if {$best_split != $hclk_chains} {
    puts "scan_stitch: warning: the counts call for $best_split hclk chains, but the constraints give hclk $hclk_chains"
}

# ============================================================================
# Chains
# ============================================================================

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]

set chains [concat \
    [scan_order [dict get $flops clk]  [expr {$chain_count - $hclk_chains}] $band] \
    [scan_order [dict get $flops hclk] $hclk_chains $band]]

# A chain may not end on a synchronizer stage, since its output would then
# feed the scan_out port as well as the next stage. The nearest other register
# is moved to the end.
set synchronizer {stage[0-9]+_q}
set ordered {}
foreach chain $chains {
    set last [lindex $chain end]
    if {[regexp $synchronizer [$last getName]]} {
        set index [llength $chain]
        while {[incr index -1] >= 0 && [regexp $synchronizer [[lindex $chain $index] getName]]} {}
        if {$index < 0} {
            error "scan_stitch: a chain holds only synchronizer stages"
        }
        set moved [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $moved]]
    }
    lappend ordered $chain
}

# ============================================================================
# Scan ports
# ============================================================================

regexp {_ASAP7_75t_(\w+)$} [[[lindex $ordered 0 0] getMaster] getName] -> flavour
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
if {$buffer_master eq "NULL"} {
    error "scan_stitch: BUFx2_ASAP7_75t_$flavour is not in the libraries"
}

set core [$block getCoreArea]

set tie_net [$block findNet scan_si_tie]
if {$tie_net eq "NULL"} {
    error "scan_stitch: scan_si_tie is missing, so the flip-flops were not swapped or are stitched already"
}

for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $ordered $index]

    # scan_in, through the port buffer of the flow or one of its own
    set port [scan_port $block scan_in $index]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $port connect $net
    }
    set loads [$net getITerms]
    set load_kind [expr {[llength $loads] == 1 ? [scan_cell_kind [[[lindex $loads 0] getInst] getMaster]] : ""}]
    if {$load_kind eq "buffer"} {
        set head [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    } elseif {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
        set head [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $head
        scan_place_near $buffer $port $core
    } else {
        error "scan_stitch: scan_in\[$index\] already drives [llength $loads] pins"
    }

    # links
    set previous $head
    foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $tie_net} {
            error "scan_stitch: SI of [$flop getName] is not on scan_si_tie"
        }
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "scan_link_[$flop getId]"]
        }
        set previous [$qn getNet]
    }

    # scan_out, taken off its constant driver
    set port [scan_port $block scan_out $index]
    set sink ""
    set net [$port getNet]
    if {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver ne "" && [scan_cell_kind [[$driver getInst] getMaster]] eq "buffer"} {
            set sink [scan_input_pin [$driver getInst]]
            set net [$sink getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} { set driver $candidate }
                }
            }
        }
        if {$driver ne ""} {
            set tie [$driver getInst]
            if {![regexp {^TIE} [[$tie getMaster] getName]]} {
                error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not by a constant"
            }
            if {$sink ne ""} {
                $sink disconnect
            } elseif {[$net getITermCount] > 1 || [$net getBTermCount] > 1} {
                $port disconnect
            } else {
                $driver disconnect
            }
            set tie_out [$driver getNet]
            if {$tie_out eq "NULL"} {
                odb::dbInst_destroy $tie
            } elseif {[$tie_out getITermCount] == 1 && [$tie_out getBTermCount] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_out
            }
        }
    }
    if {$sink eq ""} {
        set out [$port getNet]
        if {$out eq "NULL"} {
            set out [odb::dbNet_create $block "scan_out_$index"]
            $port connect $out
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $out
        set sink [$buffer findITerm A]
        scan_place_near $buffer $port $core
    }
    $sink connect $previous
}

set left [expr {[$tie_net getITermCount] - 1}]
if {$left} {
    error "scan_stitch: $left SI pins are still tied, so some scan flip-flops are in no chain"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net

# ============================================================================
# Report
# ============================================================================

# Every SDFH inverts (it has QN only), so a chain of odd length inverts the
# pattern on its way from scan_in to scan_out.
set path $::env(REPORTS_DIR)/scan_chains.txt
set report [open $path w]
puts $report "# chain  domain  length  parity"
for {set index 0} {$index < $chain_count} {incr index} {
    set chain  [lindex $ordered $index]
    set domain [expr {$index < $chain_count - $hclk_chains ? "clk" : "hclk"}]
    set line [format "chain  %-5d  %-6s  %6d  %d" $index $domain [llength $chain] [expr {[llength $chain] % 2}]]
    puts $report $line
    puts "scan_stitch: $line"
}
puts $report "# chain  position  flip-flop"
for {set index 0} {$index < $chain_count} {incr index} {
    set position 0
    foreach flop [lindex $ordered $index] {
        puts $report [format "flop   %-5d  %6d  %s" $index $position [$flop getName]]
        incr position
    }
}
close $report
puts "scan_stitch: chains written to $path"
