# ------------------------------------------------------------------
# path_classes.tcl  Worst setup paths of a layout as JSON
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(PATHS_DESIGN)
set spef_file   [setting_from_env PATHS_SPEF ""]
set out_file    $::env(PATHS_OUT)
set path_count  [setting_from_env PATHS_COUNT 2000]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
if {[string match *.odb $design_file]} {
  read_db $design_file
} else {
  read_def $design_file
}
read_sdc $sdc_file

# Wires from extraction when given, else from global routes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Unit prefixes go out with the paths, so that both use one table
set channel [open $out_file.units w]
foreach {unit prefixes} $spare_units {
  puts $channel "$unit $prefixes"
}
close $channel

# Every group, clock-gate enables included; the reader keeps those that
# clk captures.
report_checks -path_delay max -format json -group_path_count $path_count \
  -endpoint_path_count 1 > $out_file
