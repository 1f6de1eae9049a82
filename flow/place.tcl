# ------------------------------------------------------------------
# place.tcl  Placement, scan stitching, repair and legalization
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

# Clock wires are estimated on M5, which carries the trunks at about a
# third of the resistance that the platform's average gives.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Standard cells without taps: count and area in um2
proc logic_cells {} {
  set count 0
  set area  0.0
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $::tap_master} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $count $area]
}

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

lassign [logic_cells] cells_placed area_placed
puts [format "Before repair: %d cells, %.1f um2" $cells_placed $area_placed]
report_design_area

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
buffer_ports -buffer_cell $port_buffer

# A setup repair that takes a port buffer out leaves logic on the pin,
# as it did for rst_n on the netlist of the restart credit, so the
# buffers and the nets between them and their pins are kept.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] getName] eq $port_buffer} {
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------
# The leaf nets of the scan_en tree keep the flops that stitching grouped
# by location. The levels above span half the core and are left to repair
# for slew. scan_mode is held by case analysis in both modes, so repair
# leaves it alone, and stitching has built its tree.
foreach net [$block getNets] {
  if {[string match scan_en_0_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin \
  -cap_margin $cap_margin

# ------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------
estimate_parasitics -placement
set area_limit {}
if {$place_max_utilization ne ""} {
  set area_limit [list -max_utilization $place_max_utilization]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent {*}$area_limit

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------
detailed_placement
check_placement -verbose

lassign [logic_cells] cells_repaired area_repaired
puts [format "After repair: %d cells, %.1f um2; %+d cells (%+.1f%%), %+.1f um2 (%+.1f%%)" \
  $cells_repaired $area_repaired [expr {$cells_repaired - $cells_placed}] \
  [expr {100.0 * ($cells_repaired - $cells_placed) / $cells_placed}] \
  [expr {$area_repaired - $area_placed}] [expr {100.0 * ($area_repaired - $area_placed) / $area_placed}]]
report_design_area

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
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $layout_dir/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $layout_dir/4_place_electrical.rpt

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/4_place_congestion.rpt

# Setup again on the global routes, as a check of the placement estimate
estimate_parasitics -global_routing
puts "On global routes:"
report_tns
report_wns
report_worst_slack -max
