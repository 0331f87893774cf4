# ----------------------------------------------------------------------------
# pdn.tcl : power grid of paq, M1 to M7
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# Metal share of the two rails together: a fifth of M5, about half of M6
# and every free M7 track. Run r08's grid (a quarter of M6 in 0.288 um
# straps at 2.304 um, a third of the free M7 tracks) dropped 5.0% at
# sign-off against the 3% limit. Run r10's half of M6 in 0.288 um straps at
# 1.152 um left signal channels of 0.288 um between the straps, and the
# detailed router did not converge over the accumulator column. The M6
# straps are therefore 0.544 um wide (a width of the layer's width table) at
# r08's 2.304 um pitch: the same number of straps and crossings as r08, with
# channels of 0.608 um. The flow's drop analysis at global placement (run
# r11's grid trials) read the dome of VDD at 0.56 of r08's grid, against
# 0.54 for r10's grid and 0.74 for r08's M6 with every free M7 track.
set m5_width   0.216
set m5_pitch   2.160
set m6_width   0.544
set m6_pitch   2.304

# M7 straps are single-track wires on the free tracks only. VDD and VSS
# take the two free tracks of every reserved period.
set m7_origin  0.016
set m7_track   0.064
set m7_width   0.032
set m7_pitch   [expr { 3 * $m7_track }]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_x1    [expr { double([[$block getCoreArea] xMin]) / $dbu }]

# VDD takes the first free track (i mod 3 = 1) inside the core and VSS
# the next one. pdngen counts the offset from the core edge to the center
# of the first strap.
set first_free [expr { int(ceil(($core_x1 - $m7_origin) / (3 * $m7_track))) * 3 + 1 }]
set m7_offset  [expr { $m7_origin + $first_free * $m7_track - $core_x1 }]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr { $m5_pitch / 2 - $m5_width }] -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr { $m6_pitch / 2 - $m6_width }] -offset 0.5 -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr { $m7_track - $m7_width }] -offset $m7_offset -starts_with POWER \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The macros' supply rails run along M4. M5 straps over each macro
# cross them and meet the core M6 straps.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $macro_masters } {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters \
  -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macro -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr { $m5_pitch / 2 - $m5_width }] -offset 0.5 -snap_to_grid

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
