# ------------------------------------------------------------------
# picture.tcl  Picture of the placed layout
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/4_place.def

# Display controls need the window, so the grid and the supply pins are
# taken out of this session's copy to let the cells show.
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

save_image -resolution 0.25 $layout_dir/quirpon_rts_place.png
