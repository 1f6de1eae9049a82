# ------------------------------------------------------------------
# views_read.tcl  Read the hand-off views back
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set views_dir [setting_from_env VIEWS_DIR build/views/base]

# ------------------------------------------------------------------
# Logical netlist
# ------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $views_dir/$design_name.v
link_design $design_name
set port_count [llength [get_ports *]]
puts "Read back: netlist [llength [get_cells *]] cells, $port_count ports"

# ------------------------------------------------------------------
# Abstract and timing models
# ------------------------------------------------------------------
# Read after the link, so that the netlist's top is not taken for the
# block's macro or model.
read_lef $views_dir/$design_name.lef
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "the abstract holds no macro $design_name"
}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
puts [format "Read back: abstract %.3f x %.3f um, %d signal pins" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signal_pins]
if {$signal_pins != $port_count} {
  error "the abstract has $signal_pins signal pins and the netlist $port_count ports"
}

foreach corner {slow typical fast} {
  read_liberty $views_dir/${design_name}_$corner.lib
  set pins [llength [get_lib_pins ${design_name}_$corner/$design_name/*]]
  puts "Read back: model $corner, $pins ports"
  if {$pins != $port_count} {
    error "the $corner model has $pins ports and the netlist $port_count"
  }
}
