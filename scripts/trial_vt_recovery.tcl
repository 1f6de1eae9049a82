# ------------------------------------------------------------------
# trial_vt_recovery.tcl  SLVT cells back to slower thresholds
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set design_file [setting_from_env VT_DESIGN $layout_dir/7_route.odb]
set spef_file   [setting_from_env VT_SPEF $layout_dir/final.spef]
set margin      [setting_from_env VT_MARGIN $route_setup_margin]
set swaps_file  [setting_from_env VT_SWAPS ""]
set out_file    [setting_from_env VT_OUT ""]

foreach file [list $design_file $spef_file] {
  if {![file exists $file]} {
    error "no such file $file"
  }
}
if {$out_file ne "" && [file normalize $out_file] eq [file normalize $design_file]} {
  error "VT_OUT must not overwrite the design it reads"
}

# ------------------------------------------------------------------
# Libraries, design and parasitics
# ------------------------------------------------------------------
# The corners of corners.tcl plus the typical one, which gives the
# leakage. The typical scene also times the functional mode, which only
# costs run time.
set typical_libs {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
  lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast typical
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty -corner typical $lib
}
read_db $design_file
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
read_spef $spef_file

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Figures of the whole layout
# ------------------------------------------------------------------
proc worst_slack {name side} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    }
  }
  error "no scene $name"
}

# Leakage of the standard cells and of the macros at TT, in uW
proc leakage {} {
  with_output_to_variable text {report_power -scene typical -format json -digits 6}
  set watts [dict create]
  foreach group {Sequential Combinational Clock Macro} {
    set pattern [format {"%s": \{[^\}]*"leakage": ([-+.0-9eE]+)} $group]
    if {![regexp $pattern $text -> value]} {
      error "report_power gave no leakage of group $group: [string range $text 0 300]"
    }
    dict set watts $group $value
  }
  set cells [expr {1e6 * ([dict get $watts Sequential] + [dict get $watts Combinational] + [dict get $watts Clock])}]
  return [list $cells [expr {1e6 * [dict get $watts Macro]}]]
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc figures {} {
  lassign [leakage] cells macros
  return [dict create \
    setup      [worst_slack slow max] \
    scan_setup [worst_slack scan_slow max] \
    hold       [worst_slack fast min] \
    scan_hold  [worst_slack scan_fast min] \
    leakage    $cells \
    macro_leakage $macros \
    counts     [vt_counts]]
}

# ------------------------------------------------------------------
# Slack around one cell
# ------------------------------------------------------------------
# A swap slows the paths through the cell and, by its input load, those
# through the cells that drive it. Both sets are watched.
proc watched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend pins [get_ports [$bterm getName]]
      }
    }
  }
  return $pins
}

# Setup slack in ps, the first scene of the mode (slow) as the timer
# takes it. An unconstrained pin reads as a large number.
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# Flops and clock gates stay as they are, since another threshold changes
# the load on their clock pins and so the tree's arrivals, which the
# watched pins do not show.
proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------
set before [figures]

set candidates {}
set kept [dict create clock 0 dont_touch 0 no_equivalent 0 slack 0]
foreach inst [$block getInsts] {
  if {![regexp {^(\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    continue
  }
  if {[on_clock_network $inst]} {
    dict incr kept clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  set targets {}
  foreach vt {R L} {
    if {[get_lib_cells -quiet */${base}_ASAP7_75t_$vt] ne ""} {
      lappend targets ${base}_ASAP7_75t_$vt
    }
  }
  if {$targets eq {}} {
    dict incr kept no_equivalent
    continue
  }
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [expr {min($slack, [setup_slack [get_pins [$inst getName]/[[$iterm getMTerm] getName]]])}]
    }
  }
  lappend candidates [list $inst $slack $base $targets]
}

# ------------------------------------------------------------------
# Swaps, most slack first
# ------------------------------------------------------------------
# Each cell takes RVT, else LVT, where every watched pin keeps the
# margin or loses nothing; otherwise it stays SLVT. Hold is read at the
# end only, because a slower data cell can only add to it.
set swaps [dict create]
set moved [dict create R 0 L 0]
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate inst slack base targets
  set name [$inst getName]
  if {$slack < $margin} {
    dict incr kept slack
    continue
  }
  set pins [watched_pins $inst]
  set start [lmap pin $pins {setup_slack $pin}]
  set taken ""
  foreach target $targets {
    if {![replace_cell $name $target]} {
      error "replace_cell $name $target failed"
    }
    set met 1
    foreach pin $pins slack_before $start {
      set slack_after [setup_slack $pin]
      if {$slack_after < $margin && $slack_after < $slack_before - 1e-3} {
        set met 0
        break
      }
    }
    if {$met} {
      set taken $target
      break
    }
  }
  if {$taken eq ""} {
    if {![replace_cell $name ${base}_ASAP7_75t_SL]} {
      error "replace_cell $name ${base}_ASAP7_75t_SL failed"
    }
    dict incr kept slack
    continue
  }
  regexp {_(R|L)$} $taken -> vt
  dict incr moved $vt
  dict set swaps $name [list ${base}_ASAP7_75t_SL $taken $vt]
}

# Incremental timing lets small losses through, which can add up on one
# path. Swaps on the worst path are taken back until the margin holds.
set taken_back 0
while {[worst_slack slow max] < $margin} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set names {}
  foreach point [$worst points] {
    regsub {/[^/]*$} [get_full_name [$point pin]] "" name
    if {[dict exists $swaps $name] && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    puts "VT_RECOVERY_WARNING worst setup path to [get_full_name [$worst endpoint]] holds no swapped cell"
    break
  }
  foreach name $names {
    lassign [dict get $swaps $name] original taken vt
    replace_cell $name $original
    dict incr moved $vt -1
    dict unset swaps $name
    incr taken_back
  }
}
dict incr kept slack $taken_back

set after [figures]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
proc share {counts vt} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {100.0 * [dict get $counts $vt] / $total}]
}

puts ""
puts "Threshold recovery in $design_file"
puts "  parasitics $spef_file, setup margin $margin ps at SS"
puts [format "  %-38s %7d" "SLVT cells" [dict get $before counts SL]]
puts [format "  %-38s %7d" "to RVT" [dict get $moved R]]
puts [format "  %-38s %7d" "to LVT" [dict get $moved L]]
puts [format "  %-38s %7d" "kept, slack under the margin" [dict get $kept slack]]
puts [format "  %-38s %7d" "  of which taken back at the end" $taken_back]
puts [format "  %-38s %7d" "kept, on a clock network" [dict get $kept clock]]
puts [format "  %-38s %7d" "kept, dont_touch" [dict get $kept dont_touch]]
puts [format "  %-38s %7d" "kept, no RVT or LVT cell" [dict get $kept no_equivalent]]
puts ""
puts [format "  %-38s %10s %10s" Figure Before After]
foreach {key label} {
  setup         "setup, slow, ps"
  scan_setup    "setup, scan_slow, ps"
  hold          "hold, fast, ps"
  scan_hold     "hold, scan_fast, ps"
  leakage       "leakage, cells at TT, uW"
  macro_leakage "leakage, macros at TT, uW"
} {
  puts [format "  %-38s %10.2f %10.2f" $label [dict get $before $key] [dict get $after $key]]
}
foreach vt {R L SL} label {RVT LVT SLVT} {
  puts [format "  %-38s %4d %4.1f%% %4d %4.1f%%" "$label cells, share" \
    [dict get $before counts $vt] [share [dict get $before counts] $vt] \
    [dict get $after counts $vt] [share [dict get $after counts] $vt]]
}

puts "VT_RECOVERY_MOVED RVT [dict get $moved R] LVT [dict get $moved L] kept [tcl::mathop::+ {*}[dict values $kept]]"
foreach key {setup scan_setup hold scan_hold leakage} {
  puts [format "VT_RECOVERY_%s %.2f %.2f" [string toupper $key] [dict get $before $key] [dict get $after $key]]
}

if {$swaps_file ne ""} {
  set channel [open $swaps_file w]
  dict for {name swap} $swaps {
    puts $channel "$name [lrange $swap 0 1]"
  }
  close $channel
}
if {$out_file ne ""} {
  write_db $out_file
}
