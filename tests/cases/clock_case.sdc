# ------------------------------------------------------------------
# clock_case.sdc  Clocks of the small clock-tree cases
# ------------------------------------------------------------------
create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
