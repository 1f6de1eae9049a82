# ------------------------------------------------------------------
# eco_timing.tcl  Threshold swaps on paths through the ECO
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set step       [setting_from_env ECO_TIMING_STEP choose]
set edit_file  [setting_from_env ECO_EDIT build/eco/edit/eco_edit.tcl]
set swap_file  $layout_dir/eco_swaps.txt
set margin     [setting_from_env ECO_SETUP_MARGIN 15]
set path_count [setting_from_env ECO_SWAP_PATHS 1]
set max_rounds 400

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $layout_dir/eco_routed.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Apply the chosen swaps
# ------------------------------------------------------------------
# The swaps keep the footprint, so pins and wires stay as routed. They
# are applied to a database that extraction has not touched.
if {$step eq "apply"} {
  set channel [open $swap_file]
  set swaps [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "ECO: swap $name $from -> $to does not fit the routed database"
    }
    $inst swapMaster [$db findMaster $to]
  }
  puts "ECO: [llength $swaps] cells swapped to a faster threshold"
  write_db $layout_dir/7_route.odb

  source $edit_file
  set new_names {}
  foreach cell $eco_new_cells {
    dict set new_names [lindex $cell 0] 1
  }
  set resized {}
  foreach line $swaps {
    if {$line ne "" && ![dict exists $new_names [lindex $line 0]]} {
      lappend resized $line
    }
  }
  set channel [open $layout_dir/eco_changes.txt a]
  puts $channel [format "%-28s %6d" "Base cells resized" [llength $resized]]
  foreach line $resized {
    puts $channel "resized [join $line]"
  }
  close $channel
  exit
}

# ------------------------------------------------------------------
# Choose swaps on extracted wires
# ------------------------------------------------------------------
set ::clock_tree_built 1
read_mode_constraints
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/eco_routed.spef
read_spef $layout_dir/eco_routed.spef
puts "On extracted wires, before the swaps:"
report_corner_slacks

source $edit_file
set through {}
foreach cell $eco_new_cells {
  lappend through {*}[get_cells -quiet [lindex $cell 0]]
}
foreach flop $eco_new_flops {
  lappend through {*}[get_cells -quiet [lindex $flop 0]]
}
foreach rewire $eco_rewires {
  lappend through {*}[get_cells -quiet [lindex $rewire 0]]
}

# With ECO_SWAP_NETS=1 the paths through the nets that the new cells
# touch count too, since a base path that only passes a net with new
# loads is slowed by the change without crossing a new cell.
if {[setting_from_env ECO_SWAP_NETS 0]} {
  set touched {}
  foreach cell $eco_new_cells {
    foreach {pin net} [lindex $cell 2] {
      dict set touched $net 1
    }
  }
  foreach rewire $eco_rewires {
    dict set touched [lindex $rewire 2] 1
  }
  foreach net [dict keys $touched] {
    lappend through {*}[get_nets -quiet $net]
  }
}

# Flops, clock gates and clock tree buffers stay as they are, since the
# clock tree is frozen.
proc faster_master {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> function]} {
    return NULL
  }
  return [$::db findMaster ${function}_ASAP7_75t_SL]
}

# Cells of the worst paths through the change go to SLVT, until every
# such path meets the margin or none has a cell left to swap. Each round
# takes the worst ECO_SWAP_PATHS paths, so one path that swaps cannot
# mend does not end the swaps on the others. No other path is touched,
# since a general repair also takes on base paths of their own.
set swaps {}
for {set round 0} {$round < $max_rounds} {incr round} {
  set path_ends [find_timing_paths -through $through -path_delay max -group_path_count $path_count \
                   -slack_max $margin]
  if {[llength $path_ends] == 0} {
    break
  }
  set count 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        set inst [sta::sta_to_db_inst $cell]
        set faster [faster_master $inst]
        if {$faster ne "NULL"} {
          lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$faster getName]]
          $inst swapMaster $faster
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    puts "ECO: the worst paths through the change have no cell left to swap"
    break
  }
}

puts "On extracted wires, [llength $swaps] cells swapped:"
report_corner_slacks
set channel [open $swap_file w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
