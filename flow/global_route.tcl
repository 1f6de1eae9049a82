# ------------------------------------------------------------------
# global_route.tcl  Global routing and repair on its wires
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $layout_dir/5_cts.odb
set ::clock_tree_built 1
read_mode_constraints

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
# Without -allow_congestion an overflow stops the stage here, before any
# detailed routing.
global_route -verbose -congestion_report_file $layout_dir/6_global_route_congestion.rpt
estimate_parasitics -global_routing
puts "On global routes, before repair:"
report_corner_slacks

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/6_global_route_congestion.rpt
check_placement -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
# The platform has no diode cell and its LEF states no antenna rules, so
# this normally finds nothing; anything found is bridged on upper metal.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $layout_dir/6_global_route_antennas.rpt
}

estimate_parasitics -global_routing
puts "On global routes, after repair:"
report_clock_tree_figures
report_corner_slacks
report_cell_count
report_design_area

write_db $layout_dir/6_global_route.odb

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $layout_dir/6_global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $layout_dir/6_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $layout_dir/6_global_route_electrical.rpt
