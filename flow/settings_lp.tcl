# ------------------------------------------------------------------
# settings_lp.tcl  Layout settings of the low-power revision
# ------------------------------------------------------------------
# Read after the part's settings. Outline, pins, grid, floorplan and the
# clock tree's buffers are the part's.

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The fine gates put one more level between the coarse gates and the
# registers that write the SRAMs, so a tap two levels above the register
# leaves came 2 to 11 ps after those registers at FF at three engine
# SRAMs, and 1,064 hold buffers sat on SRAM inputs against the metal
# revision's 310. The taps hang one level higher.
set macro_tap_levels   3

# A trial variant aims the leaves at a slower edge. It moved the mean
# insertion delay at SS up by about 28 ps, past the bound of 10 ps, and
# is not used.
set lp_variant [setting_from_env LAYOUT_VARIANT ""]
switch -- $lp_variant {
  slow-leaves {
    set macro_tap_levels 2
    set clock_max_slew   55
  }
  leaves-42 {
    set clock_max_slew   42
  }
}
