# ------------------------------------------------------------------
# place.tcl  Global placement, scan stitching and legalization
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/3_scan_swap.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
# scan_en gets its own tree after stitching, so repair leaves it alone.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets scan_en]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------
detailed_placement
check_placement -verbose

write_db      $layout_dir/4_place.odb
write_def     $layout_dir/4_place.def
write_verilog $layout_dir/4_place.v

# ------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $layout_dir/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $layout_dir/4_place_electrical.rpt

# Second figure without the scan_en paths, which the SDC times against
# pclk and the crossing bound at once, for this report only.
set_false_path -from [get_ports scan_en]
puts "Without scan_en paths:"
report_tns
report_wns

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/4_place_congestion.rpt
