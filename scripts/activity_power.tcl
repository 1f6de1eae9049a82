# ------------------------------------------------------------------
# activity_power.tcl  Typical-corner power from simulated activity
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(POWER_DESIGN)
set saif_file   $::env(POWER_SAIF)
set saif_scope  $::env(POWER_SCOPE)
set spef_file   [setting_from_env POWER_SPEF ""]
set sdc_file    [setting_from_env POWER_SDC $sdc_file]

# ------------------------------------------------------------------
# Libraries at the typical corner
# ------------------------------------------------------------------
# The cell libraries come first so that the SDC reads in their units.
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $design_file
}
read_sdc $sdc_file

if {$spef_file ne ""} {
  read_spef $spef_file
  puts "POWER_PARASITICS extracted $spef_file"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "POWER_PARASITICS estimated from placement"
}

# ------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------
read_saif -scope $saif_scope $saif_file
report_power -digits 6
