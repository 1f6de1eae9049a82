# ------------------------------------------------------------------
# spares_settings.tcl  Spare settings of the small spare cases
# ------------------------------------------------------------------
set cell_lefs          {}
set spare_mix {
  inv    INVx2     1  low
  nand2  NAND2x1   1  high
  sdfh   SDFHx1    1  low
}
set spare_tie_high     TIEHIx1
set spare_tie_low      TIELOx1
set spare_prefix       spare_c
set spare_distance     20.0
set spare_units {
  north  {u_north.}
  south  {u_south.}
}
