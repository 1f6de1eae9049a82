# ------------------------------------------------------------------
# report_clock_units.tcl  Mean register clock arrival by unit
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set design [setting_from_env UNITS_DESIGN $layout_dir/final.def]
set spef   [setting_from_env UNITS_SPEF $layout_dir/final.spef]
set gate   [setting_from_env UNITS_GATE_CELL ""]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
set ::clock_tree_built 1
read_mode_constraints
read_spef $spef

# A what-if on the routed tree: the clock gates of the RTL in another
# size, with the tree left as it is
if {$gate ne ""} {
  foreach cell [get_cells -hierarchical {u_clock_control.g_gate*.u_gate.u_cell
                                         g_bank*.u_engine.u_request_gate.u_cell
                                         u_page_chain.u_walk_table.g_chain_gate*.u_gate.u_cell
                                         u_counters.g_count*.u_gate.u_cell}] {
    replace_cell $cell $gate
  }
}

# Late arrival at the slow corner, OCV included, by unit
set sums   [dict create]
set counts [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF|ASYNC)} [get_property $cell ref_name]]} {
    continue
  }
  # Spare flops have a tied clock and no arrival
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  if {![regexp {^(g_bank\[\d\]\.u_\w+|u_\w+)} [get_full_name $cell] unit]} {
    set unit top
  }
  regsub {g_bank\[\d\]} $unit {g_bank} unit
  dict incr counts $unit
  dict set sums $unit [expr {[dict exists $sums $unit] ? [dict get $sums $unit] + $arrival : $arrival}]
}
if {[dict size $counts] == 0} {
  error "no register clock pin has an arrival"
}
set total 0
set sum   0.0
dict for {unit count} $counts {
  puts [format "CLOCK_UNIT %-22s %6d %8.2f" $unit $count [expr {[dict get $sums $unit] / $count}]]
  incr total $count
  set sum [expr {$sum + [dict get $sums $unit]}]
}
puts [format "CLOCK_MEAN %d %.2f" $total [expr {$sum / $total}]]
