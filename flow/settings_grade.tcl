# ------------------------------------------------------------------
# settings_grade.tcl  Layout settings of the 1 GHz speed grade
# ------------------------------------------------------------------
# Read after the part's settings. Outline, pins, grid, floorplan and the
# clock tree are the part's.

# ------------------------------------------------------------------
# Repair after stitching
# ------------------------------------------------------------------
# At 1.000 ns placement's setup repair rebuilt 277 cones of logic and
# sized 3,159 cells up to reach +41 ps, which put the grade's placed
# cells at 60.1% of the free core, over the band of 50% to 60%. The
# repair is held to the band: 76.5% of the core with its taps and
# macros is 59.7% of the free core.
set place_max_utilization 76.5
