# ------------------------------------------------------------------
# views_corner.tcl  Parasitics and timing model of one corner
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner    [setting_from_env VIEWS_CORNER slow]
set views_dir [setting_from_env VIEWS_DIR build/views/base]

# ------------------------------------------------------------------
# Libraries of this corner alone
# ------------------------------------------------------------------
# With several corners loaded, a model of the fast corner took the slow
# corner's clock-to-output, which hides hold misses at the top. The SRAMs
# have a typical view only, read at every corner.
set typical_libs {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
  lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
set corner_libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/7_route.odb

# ------------------------------------------------------------------
# Functional constraints without port drivers
# ------------------------------------------------------------------
# A port's driving cell must not enter the model's arcs, so
# set_driving_cell does nothing while the SDC and the files that it
# sources are read. The top times its drivers through the model's input
# tables. The derates stay. The model's setup and hold checks take them,
# and its clock-to-output and clock-tree tables are written without them.
rename set_driving_cell port_driver_command
proc set_driving_cell {args} {
  puts "Model constraints: set_driving_cell left out on [llength [lindex $args end]] ports"
}

set ::clock_tree_built 1
read_sdc $sdc_file

rename set_driving_cell {}
rename port_driver_command set_driving_cell

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/${design_name}_$corner.spef
read_spef $views_dir/${design_name}_$corner.spef

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------
puts "Corner $corner on extracted wires:"
report_corner_slacks
foreach clock {clk pclk} {
  report_clock_latency -clocks $clock -digits 1
}

write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib
