# ------------------------------------------------------------------
# quirpon_rts_scan.sdc  Scan shift timing constraints
# ------------------------------------------------------------------
# Times in ps, capacitance in fF.

set shift_period 10000

# The crossings keep their functional bound. A speed grade sets
# crossing_bound before it reads this file.
if {![info exists crossing_bound]} {
    set crossing_bound 1100
}
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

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
# Test mode opens every clock gate and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

proc port_budget {direction reference budget ports} {
    set_${direction}_delay {*}$reference -max $budget $ports
    set_${direction}_delay {*}$reference -min 0       $ports
}

# Core side, chains 0 to 7 and the tester's reset
port_budget input  $core 2500 [get_ports {rst_n scan_mode scan_en tx_valid tx_data[*] ack_valid ack_data[*] rfd_valid rfd_page[*] rtx_ready rel_ready}]
port_budget input  $core 2500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
port_budget output $core 2500 [get_ports {tx_ready ack_ready rfd_ready rtx_valid rtx_data[*] rel_valid rel_page[*]}]
port_budget output $core 2500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# APB side and chain 8
port_budget input  $apb 2500 [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[8]}]
port_budget output $apb 2500 [get_ports {prdata[*] pready pslverr scan_out[8]}]

# ------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------
# No chain mixes the clocks, so the only paths between them are the
# functional crossings, which keep their functional bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held data and synchronised handshakes make hold between the clocks moot.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The functional bound holds from the APB side into the core as well.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held data and synchronised handshakes make hold between the clocks moot.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
