# ------------------------------------------------------------------
# quirpon_rts_func.sdc  Functional mode timing constraints
# ------------------------------------------------------------------
# Times in ps, capacitance in fF.

# A speed grade sets clk_period and crossing_bound before it reads this
# file. The 900 MHz part takes the values below.
if {![info exists clk_period]} {
    set clk_period 1111
}
if {![info exists crossing_bound]} {
    set crossing_bound 1100
}
set pclk_period 5000
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAM views are characterised at the typical corner only, so their
# delays carry a 10% derate in place of the cells' 5%.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late  1.10 $srams

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Test mode is off in functional operation. scan_en stays free, so that
# shift paths are timed and repaired in this mode too.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Budgets are the time taken outside the block, counted from the mean
# clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

proc port_budget {direction reference budget ports} {
    set_${direction}_delay {*}$reference -max $budget $ports
    set_${direction}_delay {*}$reference -min 0       $ports
}

# TX arm events, west edge
port_budget input  $core 445 [get_ports {tx_valid tx_data[*]}]
port_budget output $core 445 [get_ports tx_ready]

# ACK events, west edge
port_budget input  $core 555 [get_ports {ack_valid ack_data[*]}]
port_budget output $core 555 [get_ports ack_ready]

# Refetch-done returns, west edge
port_budget input  $core 445 [get_ports {rfd_valid rfd_page[*]}]
port_budget output $core 445 [get_ports rfd_ready]

# Retransmit requests, east edge
port_budget output $core 500 [get_ports {rtx_valid rtx_data[*]}]
port_budget input  $core 500 [get_ports rtx_ready]

# Page releases, east edge
port_budget output $core 445 [get_ports {rel_valid rel_page[*]}]
port_budget input  $core 445 [get_ports rel_ready]

# APB, south edge
port_budget input  $apb 2250 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
port_budget output $apb 2250 [get_ports {prdata[*] pready pslverr}]

# Scan ports carry no function here. Chains 0 to 7 run on clk and chain 8
# on pclk. scan_en is timed on clk alone: a second budget on pclk would
# also launch it into the clk registers under the crossing bound, which it
# cannot meet. Its path to the pclk registers is held by that bound.
set scan_core [expr {0.40 * $clk_period}]
set scan_apb  [expr {0.40 * $pclk_period}]
port_budget input  $core $scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
port_budget output $core $scan_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
port_budget input  $apb  $scan_apb  [get_ports scan_in[8]]
port_budget output $apb  $scan_apb  [get_ports scan_out[8]]
port_budget input  $core $scan_core [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# rst_n asserts asynchronously and is released through a synchroniser on
# clk, so its paths need a bound but no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n releases through a synchroniser, so hold has no meaning here.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts asynchronously and is released through a synchroniser
# on pclk, so its paths need a bound but no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]
# presetn releases through a synchroniser, so hold has no meaning here.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------
# clk and pclk are asynchronous. Configuration and counter values cross
# as held data behind a synchronised request or acknowledge, so a path
# needs only a bound under one core cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held data and synchronised handshakes make hold between the clocks moot.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same bound holds from the APB side into the core, for the held
# configuration words and the request toggles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held data and synchronised handshakes make hold between the clocks moot.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
