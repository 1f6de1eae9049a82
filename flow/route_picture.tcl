# ------------------------------------------------------------------
# route_picture.tcl  Picture of the routed layout
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/final.def

# Supply straps would hide the routes, so this session's copy drops them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

set picture [setting_from_env ROUTE_PICTURE doc/images/quirpon_rts_route.png]
file mkdir [file dirname $picture]
save_image -resolution 0.5 $picture
