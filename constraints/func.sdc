# ----------------------------------------------------------------------------
# func.sdc : paq constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports HCLK]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The map banks and accumulators have a typical view only, so their arcs carry
# twice the standard derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ============================================================================
# Test pins
# ============================================================================

# The flow (PAQ_FLOW set) leaves the test pins free, so that their nets are
# buffered and the shift paths get hold repair. Sign-off holds them.
if { ![info exists ::env(PAQ_FLOW)] } {
  # Functional mode holds test_mode and scan_en low.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written without the driving cell, because
# write_timing_model would add it to every arc from a clock port.
if { ![info exists ::paq_views] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The flow splits nets of more than 32 loads, since the kit's libraries set
# no fanout limit. Run r08 routed an 84-load data net whose far pins
# sign-off read at 331.6 ps at the fast corner.
if { [info exists ::env(PAQ_FLOW)] } {
  set_max_fanout 32 [current_design]
}

# ============================================================================
# Reference edges
# ============================================================================

# Port budgets count from the mean clock arrival at the registers. That is the
# clock edge before the tree is built and a register pin near the mean after.
source /opt/signoff/sdc.tcl

set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# ============================================================================
# clk : source stream
# ============================================================================

set src_in  [get_ports -filter "direction == input"  s_src_*]
set src_out [get_ports -filter "direction == output" s_src_*]

set_input_delay  {*}$clk_edge -max 400 $src_in
set_input_delay  {*}$clk_edge -min 0   $src_in
set_output_delay {*}$clk_edge -max 400 $src_out
set_output_delay {*}$clk_edge -min 0   $src_out

# ============================================================================
# clk : trial streams
# ============================================================================

set rec_in  [get_ports -filter "direction == input"  {s_rec0_* s_rec1_*}]
set rec_out [get_ports -filter "direction == output" {s_rec0_* s_rec1_*}]

set_input_delay  {*}$clk_edge -max 500 $rec_in
set_input_delay  {*}$clk_edge -min 0   $rec_in
set_output_delay {*}$clk_edge -max 500 $rec_out
set_output_delay {*}$clk_edge -min 0   $rec_out

# ============================================================================
# clk : offset stream
# ============================================================================

set ofs_in  [get_ports -filter "direction == input"  m_ofs_*]
set ofs_out [get_ports -filter "direction == output" m_ofs_*]

set_input_delay  {*}$clk_edge -max 450 $ofs_in
set_input_delay  {*}$clk_edge -min 0   $ofs_in
set_output_delay {*}$clk_edge -max 450 $ofs_out
set_output_delay {*}$clk_edge -min 0   $ofs_out

# ============================================================================
# hclk : AHB-Lite
# ============================================================================

set ahb_in  [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY HRESETn}]
set ahb_out [get_ports {HRDATA* HREADYOUT HRESP irq}]

set_input_delay  {*}$hclk_edge -max 1000 $ahb_in
set_input_delay  {*}$hclk_edge -min 0    $ahb_in
set_output_delay {*}$hclk_edge -max 1000 $ahb_out
set_output_delay {*}$hclk_edge -min 0    $ahb_out

# ============================================================================
# Scan chains
# ============================================================================

# The stitch puts chain 7 in hclk and chains 0 to 6 in clk.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_in  [get_ports {scan_in[7]}]
set hclk_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$clk_edge  -max 500 $clk_scan_in
set_input_delay  {*}$clk_edge  -min 0   $clk_scan_in
set_output_delay {*}$clk_edge  -max 500 $clk_scan_out
set_output_delay {*}$clk_edge  -min 0   $clk_scan_out
set_input_delay  {*}$hclk_edge -max 500 $hclk_scan_in
set_input_delay  {*}$hclk_edge -min 0   $hclk_scan_in
set_output_delay {*}$hclk_edge -max 500 $hclk_scan_out
set_output_delay {*}$hclk_edge -min 0   $hclk_scan_out

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# Every clk to hclk crossing is a level handshake through a two-stage
# synchronizer, with its data held from request to acknowledge. The bound of one
# clk period keeps the data ahead of the request it travels with.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Every hclk to clk crossing, HRESETn into the core included, is held at the
# same one-period bound for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous clocks, as above.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and enters a two-stage synchronizer (bypassed in test
# mode). One clk period bounds its skew across the synchronizer and bypass.
# The zero input delay only gives the bound a start point.
set_input_delay  {*}$clk_edge 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
