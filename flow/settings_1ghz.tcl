# ------------------------------------------------------------------
# settings_1ghz.tcl  Layout settings of the 1 GHz grade
# ------------------------------------------------------------------
# Read after the part's settings, whose values these replace.
