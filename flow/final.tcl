# ------------------------------------------------------------------
# final.tcl  Final DEF, netlist, parasitics and reports
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $layout_dir/7_route.odb
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches from the
# database.
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v

# ------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

puts "On extracted wires:"
report_clock_tree_figures
report_corner_slacks
report_cell_count
report_design_area

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $layout_dir/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $layout_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $layout_dir/final_electrical.rpt

# ------------------------------------------------------------------
# Supply drop
# ------------------------------------------------------------------
# A rough figure from default activity, fed over the M8 straps. The
# platform gives M8 and M9 no resistance, without which the analysis
# stops.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach {net voltage} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
  analyze_power_grid -net $net -corner slow -voltage_file $layout_dir/final_ir_$net.csv
}
