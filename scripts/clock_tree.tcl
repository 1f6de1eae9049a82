# ------------------------------------------------------------------
# clock_tree.tcl  Clock insertion delay and skew per clock
# ------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(TREE_DESIGN)
set spef_file   [setting_from_env TREE_SPEF ""]
set tree_clocks [setting_from_env TREE_CLOCKS {clk pclk}]
set sdc_file    [setting_from_env TREE_SDC $sdc_file]

# ------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $design_file
}

# The SDC propagates the clocks once a tree is built. Derates are taken
# off, so that the skew is that of the tree alone.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate

if {$spef_file ne ""} {
  read_spef $spef_file
  puts "TREE_PARASITICS extracted $spef_file"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "TREE_PARASITICS estimated from placement"
}

# ------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------
# The network is followed from the clock port through repeaters and clock
# gates. Repeaters count as tree cells, the rest as sinks.
proc clock_network {port} {
  set block   [ord::get_db_block]
  set bterm   [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list 0 0 "" 0]
  }
  set pending   [list [$bterm getNet]]
  set seen      [dict create]
  set repeaters 0
  set gates     0
  set widest    0
  set widest_net ""
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name   [$master getName]
      if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $name]} {
        incr repeaters
      } elseif {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
      } else {
        incr sinks
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
  }
  return [list $repeaters $gates $widest_net $widest]
}

# ------------------------------------------------------------------
# Latency at every register and macro clock pin
# ------------------------------------------------------------------
foreach clock_name $tree_clocks {
  lassign [clock_network $clock_name] repeaters gates widest_net widest
  puts "TREE_STRUCTURE $clock_name $repeaters $gates $widest {$widest_net}"

  set sinks [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]
          && [lsearch [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  set count 0
  set unclocked 0
  set total 0.0
  set low  ""
  set high ""
  dict for {name pin} $sinks {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
      incr unclocked
      continue
    }
    incr count
    set total [expr {$total + $late}]
    if {$low eq "" || $early < [lindex $low 0]} {
      set low [list $early $name]
    }
    if {$high eq "" || $late > [lindex $high 0]} {
      set high [list $late $name]
    }
  }
  if {$count == 0} {
    puts "TREE_LATENCY $clock_name 0 $unclocked"
    continue
  }
  puts [format "TREE_LATENCY %s %d %d %.1f %.1f %.1f {%s} {%s}" $clock_name $count $unclocked \
          [lindex $low 0] [expr {$total / $count}] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
}
