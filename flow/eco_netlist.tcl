# ------------------------------------------------------------------
# eco_netlist.tcl  Logical view edited to the ECO netlist
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set view_file   [setting_from_env ECO_VIEW build/eco/edit/view.v]
set eco_netlist [setting_from_env ECO_NETLIST build/eco/synth/quirpon_rts.v]
set edited_file [setting_from_env ECO_EDITED build/eco/edit/view_edited.v]
set edit_step   [setting_from_env ECO_NETLIST_EDIT ""]

if {$edit_step eq ""} {
  error "ECO: no netlist edit command is set"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

read_verilog $view_file
link_design $design_name
set_dont_use $dont_use_cells

# The edit keeps every gate of the view that still serves and adds only
# what the registers, macros and ports of the ECO netlist need.
{*}$edit_step $eco_netlist

write_verilog $edited_file
