# ------------------------------------------------------------------
# settings_lp.tcl  Layout settings of the low-power revision
# ------------------------------------------------------------------
# Read after the part's settings. Outline, pins, grid, floorplan and the
# clock tree's buffers are the part's.

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# With the part's taps two levels above the register leaves, the macro
# clocks of three engine SRAMs and of wheel SRAM 0 came 2 to 56 ps after
# their writing registers at FF, and 1,064 hold buffers sat on SRAM
# inputs against the metal revision's 310. The taps hang one level
# higher, which leaves 160 to 326.
set macro_tap_levels   3

# Taps on a clock gate's output are fed through one buffer beside the gate,
# since the wheel's four taps loaded its ICGx1 and made its registers 50 ps late.
set macro_tap_feed     1

# Trial variants, none used: the part's taps (part-taps), and leaves
# aimed at a slower edge (slow-leaves at 55 ps, leaves-42 at 42 ps),
# which moved the mean insertion delay at SS up.
set lp_variant [setting_from_env LAYOUT_VARIANT ""]
switch -- $lp_variant {
  part-taps {
    set macro_tap_levels 2
  }
  slow-leaves {
    set macro_tap_levels 2
    set clock_max_slew   55
  }
  leaves-42 {
    set clock_max_slew   42
  }
}
