# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flip-flop by its scan twin
# ----------------------------------------------------------------------------

# ============================================================================
# Scan enable
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# ============================================================================
# Flip-flops and their twins
# ============================================================================

# DFFHQNxN has the function of SDFHxN with SE low (both give QN), so the twin
# keeps D, CLK and QN. Any other register master is an error.
set swaps   {}
set missing {}
set already 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} {
        incr already
        continue
    }
    if {![regexp {^(DFF|DHL|DLL)} $name]} continue
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $name -> drive flavour]} {
        lappend missing "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
        lappend missing "[$inst getName] ($name, SDFHx${drive}_$flavour not loaded)"
        continue
    }
    lappend swaps $inst $twin
}

if {[llength $missing]} {
    puts "scan_swap: [llength $missing] registers have no scan twin:"
    foreach line [lrange $missing 0 19] { puts "  $line" }
    error "scan_swap: registers without a scan twin"
}
if {$already} {
    error "scan_swap: $already scan flip-flops already stand in the design"
}

# ============================================================================
# Swap
# ============================================================================

# Every SI is held low by one tie cell until the chains are stitched, which
# removes it again.
if {![info exists ::env(TIELO_CELL_AND_PORT)]} {
    error "scan_swap: TIELO_CELL_AND_PORT is not set"
}
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
if {$tie_master eq "NULL"} {
    error "scan_swap: tie cell $tie_cell is not in the libraries"
}
if {[$block findInst scan_si_tie] ne "NULL" || [$block findNet scan_si_tie] ne "NULL"} {
    error "scan_swap: scan_si_tie already exists, so the flip-flops were swapped before"
}
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net  [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm $tie_pin] connect $tie_net

set counts {}
foreach {inst twin} $swaps {
    set name     [$inst getName]
    set module   [$inst getModule]
    set group    [$inst getGroup]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set dont     [$inst isDoNotTouch]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend pins [[$iterm getMTerm] getName] $net [$iterm getModNet]
    }
    dict incr counts "[[$inst getMaster] getName] -> [$twin getName]"

    if {$dont} { $inst setDoNotTouch 0 }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$module ne [$block getTopModule]} { $module addInst $scan }
    if {$group ne "NULL"} { $group addInst $scan }

    foreach {pin net modnet} $pins {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_swap: [$twin getName] has no pin $pin for $name"
        }
        if {$modnet ne "NULL"} {
            $iterm connect $net $modnet
        } else {
            $iterm connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    [$scan findITerm SI] connect $tie_net

    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    if {$dont} { $scan setDoNotTouch 1 }
}

# ============================================================================
# Report
# ============================================================================

puts "scan_swap: [expr {[llength $swaps] / 2}] flip-flops swapped, SE on [$scan_en_net getName], SI tied by scan_si_tie"
dict for {pair count} $counts {
    puts [format "  %-48s %6d" $pair $count]
}
if {![llength $swaps]} {
    error "scan_swap: the design has no flip-flop to swap"
}
