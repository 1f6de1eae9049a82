# ------------------------------------------------------------------
# route.tcl  Fill and detailed routing
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $layout_dir/6_global_route.odb
set ::clock_tree_built 1
read_mode_constraints

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Every row is filled ahead of routing, since decap added later can break
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
set drc_report $layout_dir/7_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} \
    [read [open $drc_report]]]]
}
puts "Router violations: $violations"

write_db $layout_dir/7_route.odb
