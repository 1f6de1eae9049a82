# ------------------------------------------------------------------
# eco_report.tcl  Worst paths through the ECO's cells
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set report_dir [setting_from_env ECO_REPORT_DIR build/eco/layout]
set edit_file  [setting_from_env ECO_EDIT build/eco/edit/eco_edit.tcl]
set output     [setting_from_env ECO_REPORT_OUT build/eco/layout/eco_after]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $report_dir/7_route.odb
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
read_spef $report_dir/final.spef

# ------------------------------------------------------------------
# Cells of the change
# ------------------------------------------------------------------
# The rewired base cells and the arbiters' flops, with the new cells
# where the database holds them.
source $edit_file
set names {}
foreach rewire $eco_rewires {
  lappend names [lindex $rewire 0]
}
foreach cell $eco_new_cells {
  lappend names [lindex $cell 0]
}
foreach flop $eco_new_flops {
  lappend names [lindex $flop 0] [lindex $flop 4]
}
set cells {}
foreach name [lsort -unique $names] {
  lappend cells {*}[get_cells -quiet $name]
}
puts "Paths through [llength $cells] cells of the change"

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
report_checks -path_delay max -scenes slow -through $cells -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $output.setup.rpt
report_checks -path_delay min -scenes fast -through $cells -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $output.hold.rpt
report_corner_slacks
