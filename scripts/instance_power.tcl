# ------------------------------------------------------------------
# instance_power.tcl  Typical-corner power of every instance
# ------------------------------------------------------------------
# The groups come from the idle check's own analysis, so that both
# reports rest on the same libraries, constraints and activity.
if {[info exists ::env(POWER_PROPAGATED)] && $::env(POWER_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] activity_power.tcl]

set instance_file [setting_from_env POWER_INSTANCES "[file rootname $saif_file]_instances.txt"]
set cells [get_cells *]
report_power -instances $cells -digits 9 > $instance_file
puts "POWER_INSTANCES [llength $cells] $instance_file"
