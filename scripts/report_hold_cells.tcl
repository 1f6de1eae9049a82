# ------------------------------------------------------------------
# report_hold_cells.tcl  Hold buffers of a layout by class
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set design [setting_from_env HOLD_DESIGN $layout_dir/7_route.odb]
if {![file exists $design]} {
  error "no layout at $design"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# Hold repair names its buffers hold<N>
set hold_pattern {^hold[0-9]+$}

# ------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Loads that a net reaches through buffers, as inst/pin or port names
proc end_pins {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend ends {*}[end_pins [$output getNet]]
    } else {
      lappend ends [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $ends
}

# Nearest clock gate (or the clock port) and leaf driver above a register
proc clock_origin {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return {}
  }
  set net  [$pin getNet]
  set leaf [$net getName]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $leaf]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $leaf]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list [$driver getName] $leaf]
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list [$driver getName] $leaf]
    }
    set net [$input getNet]
  }
  return [list [$net getName] $leaf]
}

proc owner {pin_name} {
  set slash [string last / $pin_name]
  return [expr {$slash < 0 ? "" : [string range $pin_name 0 [expr {$slash - 1}]]}]
}

# Launch of the worst early path through a pin, in either fast scene
proc worst_start {pin_name} {
  set worst {}
  foreach scene {fast scan_fast} {
    set pins [get_pins -quiet $pin_name]
    if {$pins eq ""} {
      return {}
    }
    foreach path_end [find_timing_paths -through $pins -path_delay min -scenes $scene \
                        -group_path_count 1] {
      set slack [$path_end slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path_end startpoint]] \
                          [get_full_name [$path_end endpoint]]]
      }
    }
  }
  return $worst
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------
set classes {scan macro gate leaf same port}
foreach class $classes {
  set count($class) 0
}
set masters [dict create]
set relations [dict create]
set cell_classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  set ends [end_pins [$output getNet]]

  set class ""
  foreach end $ends {
    set load [owner $end]
    if {[string match scan_out* $end] || [string match */SI $end] || [string match scan_out_gate_* $load]} {
      set class scan
      break
    }
    if {$load ne "" && [[[$block findInst $load] getMaster] isBlock]} {
      set class macro
    }
  }

  # The worst early path through the buffer gives its launch and capture
  lassign [worst_start [$inst getName]/Y] slack start end
  set launch  [owner $start]
  set capture [owner $end]
  set relation port
  if {$launch ne "" && $capture ne ""} {
    lassign [clock_origin $launch]  launch_gate launch_leaf
    lassign [clock_origin $capture] capture_gate capture_leaf
    if {$launch_gate eq "" || $capture_gate eq ""} {
      set relation port
    } elseif {$launch_gate ne $capture_gate} {
      set relation gate
    } elseif {$launch_leaf ne $capture_leaf} {
      set relation leaf
    } else {
      set relation same
    }
  }
  if {$class eq ""} {
    if {[string match */SI $end]} {
      set class scan
    } elseif {$capture ne "" && [[[$block findInst $capture] getMaster] isBlock]} {
      set class macro
    } else {
      set class $relation
    }
  }
  dict incr relations "$class $relation"
  dict set cell_classes [$inst getName] $class
  incr count($class)
  if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    puts "HOLD_CELL [$inst getName] $class $relation $start $end"
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set labels {
  scan  {scan shift paths}
  macro {SRAM macro inputs}
  gate  {flop to flop, other clock gate}
  leaf  {flop to flop, same gate, other leaf}
  same  {flop to flop, same leaf}
  port  {from ports and resets}
}

set instances 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr instances
  }
}

# Clock relation of launch and capture, by class
puts "Hold buffers in $design"
puts [format "  %-36s %7s %6s   %6s %6s %6s %6s" Class Buffers Share gate leaf same port]
foreach class $classes {
  set row {}
  foreach relation {gate leaf same port} {
    lappend row [expr {[dict exists $relations "$class $relation"] ? [dict get $relations "$class $relation"] : 0}]
  }
  puts [format "  %-36s %7d %5.1f%%   %6d %6d %6d %6d" [dict get $labels $class] $count($class) \
    [expr {$total ? 100.0 * $count($class) / $total : 0.0}] {*}$row]
  puts "HOLD_CLASS $class $count($class)"
}
puts [format "  %-36s %7d %5.1f%% of %d cells and macros" total $total \
  [expr {$total ? 100.0 * $total / $instances : 0.0}] $instances]
dict for {master number} $masters {
  puts [format "  %-36s %7d" $master $number]
}
puts "HOLD_TOTAL $total $instances"
