# ------------------------------------------------------------------
# corners.tcl  Corners, modes and their reports
# ------------------------------------------------------------------
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Functional constraints time the corners slow and fast, and scan shift
# its own two scenes, so that repair also sees the paths that only shift
# times (the raw resets through the bypassed synchronizers).
proc read_mode_constraints {} {
  set_mode func
  read_sdc $::sdc_file
  set_mode scan
  define_scene scan_slow -mode scan -liberty [concat $::slow_libs $::macro_libs]
  define_scene scan_fast -mode scan -liberty [concat $::fast_libs $::macro_libs]
  read_sdc $::scan_sdc_file
  set_mode func
}

# The timer returns seconds; reports are in ps.
proc report_corner_slacks {} {
  foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts [format "Slack %-9s %-5s WNS %8.1f TNS %10.1f" [$scene name] $check $worst $total]
    }
  }
}

proc report_clock_tree_figures {} {
  foreach clock {clk pclk} {
    foreach corner {slow fast} {
      puts "Clock $clock at the $corner corner:"
      report_clock_latency -clocks $clock -scenes $corner -digits 1
      report_clock_skew -clocks $clock -scenes $corner -digits 1
    }
  }
}

# Logic cells and area, without taps, fill and macros
proc report_cell_count {} {
  set count 0
  set area  0.0
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "Cells: %d logic cells, %.1f um2" $count $area]
}
