# ------------------------------------------------------------------
# settings_compact.tcl  Layout settings of the compact derivative
# ------------------------------------------------------------------
# Read after the part's settings. Only the outline, the halos and what
# follows from them differ from the part.

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The NIC's slot is 151.77 um wide and the die keeps the part's height.
# The west and east margins are halved and the channels narrowed in
# proportion to the cell area that each holds once placed. The halos keep
# the part's width, because every halo that faces a channel lies on the
# SRAM pins, and with halved halos global routing was tightest there. The
# trial's other floorplans stay selectable for comparison: halos and
# margins halved, and channels narrowed alone.
set floorplan_variant  [setting_from_env LAYOUT_VARIANT margins]

switch -- $floorplan_variant {
  halos {
    set core_width     149.580
    set core_margin_x  1.08
    set macro_halo_x   1.08
  }
  margins {
    set core_width     149.580
    set core_margin_x  1.08
    set channel_widths {
      west   15.5
      engine 11.8
      page   20.0
    }
  }
  channels {
    set core_width     147.420
    set channel_widths {
      west   14.8
      engine 11.3
      page   19.1
    }
  }
  default {
    error "unknown compact floorplan $floorplan_variant"
  }
}

# Start from the scan netlist in the free core, and the band accepted
# after placement with the scan_en tree, repair cells and spares in: two
# points under the start and eight over it. The start is that of the
# netlist with the repairs of pin order, crossing data and wheel stalls
# (64.3%); the first layouts started at 59.1% (specification 15.3).
set utilization_target 0.64
set utilization_band   {0.62 0.72}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# Six by six windows. Across the narrower core every second column lies
# on a macro column, and six lines put a window on each of the rows above
# and below those columns, so 24 windows hold logic, as in the part.
set spare_pitch_x      [expr {$core_width / 6}]
set spare_pitch_y      [expr {$core_height / 6}]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# Repair leaves the constant scan_mode tree alone. In the narrower core
# a net of its second level spans 123 um, and a BUFx4 gave its far pins
# 0.328 ns of slew against the 0.32 ns limit.
set scan_mode_upper_buffer BUFx8_ASAP7_75t_R
