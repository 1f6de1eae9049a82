# ------------------------------------------------------------------
# cts.tcl  Clock trees, macro clock taps and timing repair
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $layout_dir/4_spares.odb
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The scan_en tree was held through placement so that its leaves kept the
# flops that stitching grouped. Repair may now buffer it, for hold at the
# scan enables and for the gated scan outputs.
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}

# ------------------------------------------------------------------
# Coarse gates at the centre of the engine channel
# ------------------------------------------------------------------
# Placement spread the gates towards their loads. They go back to the
# root as the floorplan intends, each with the cells that drive its
# enable (the flop and the inverter behind a swapped flop's QN).
proc macro_edges {master side} {
  set edges {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend edges [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
    }
  }
  return $edges
}

proc enable_drivers {gate} {
  set drivers {}
  set iterm [$gate findITerm ENA]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver "NULL"
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend drivers $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set inputs [lmap pin [$driver getITerms] {
      expr {[$pin isInputSignal] ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  return $drivers
}

set channel_west [tcl::mathfunc::max {*}[macro_edges fakeram_256x128 east]]
set channel_east [tcl::mathfunc::min {*}[macro_edges fakeram_256x64 west]]
set core         [$block getCoreArea]
set column_x     [expr {($channel_west + $channel_east) / 2}]
set middle_y     [expr {([$core yMin] + [$core yMax]) / 2}]

set gates [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match $gate_instances [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $gates] != 6} {
  error "expected 6 coarse clock gates, found [llength $gates]"
}
set pitch [expr {round($gate_pitch_y * $dbu)}]
foreach gate $gates index {0 1 2 3 4 5} {
  set y [expr {$middle_y + round(($index - 2.5) * $pitch)}]
  set x [expr {$column_x - [[$gate getMaster] getWidth]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Coarse gate %s at %.2f %.2f um" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x $column_x
  foreach driver [enable_drivers $gate] {
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set x [expr {$x + [[$driver getMaster] getWidth]}]
    puts [format "  moved %s beside it" [$driver getName]]
  }
}
detailed_placement

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead
# of the registers that feed them. Their pins are taken off before the
# tree and hung on the register tree of the same gate afterwards.
set macro_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  lappend macro_taps [list $inst [$net getName]]
  $pin disconnect
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------
estimate_parasitics -placement
set slew_options [expr {$clock_max_slew eq "" ? {} : [list -max_slew $clock_max_slew]}]
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span \
  -balance_levels \
  {*}$slew_options
report_cts

# ------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------
# Each macro gets a buffer of its own, fed from the nearest net
# macro_tap_levels above the register leaves of its old clock net. Only
# buffers are followed, so the tap has the gate's enable and the clock's
# polarity. Leaves that feed only finer clock gates sit a level higher and
# are passed over. The macro clock pin is a large load, which slows a
# shared leaf.
# The tap is a root-size buffer beside the driver of that net, so the wire
# to the macro is its own. Taps placed at the macros put 106 um of wire on
# the wheel gate's first net and clocked all its registers 10 ps later.
proc tree_nets {net depth} {
  set nets {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet] [expr {$depth + 1}]]
      }
    } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      incr registers
    }
  }
  lappend nets [list $net $depth $registers]
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc nearest_net {nets x y} {
  set best {}
  foreach entry $nets {
    lassign [[net_driver [lindex $entry 0]] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq {} || $distance < [lindex $best end]} {
      set best [concat $entry $distance]
    }
  }
  return $best
}

foreach tap $macro_taps {
  lassign $tap inst net_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nets [tree_nets [$block findNet $net_name] 0]
  set leaves [lmap entry $nets {expr {[lindex $entry 2] > 0 ? $entry : [continue]}}]
  lassign [nearest_net $leaves $pin_x $pin_y] leaf depth
  if {$depth == 0} {
    $pin connect $leaf
    puts "Macro clock [$inst getName] on [$leaf getName], which has no tree"
    continue
  }
  set tap_depth [expr {max(0, $depth - $macro_tap_levels)}]
  set upper [lmap entry $nets {expr {[lindex $entry 1] == $tap_depth ? $entry : [continue]}}]
  lassign [nearest_net $upper $pin_x $pin_y] parent level registers distance
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set name   [$inst getName]_clock
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [[net_driver $parent] getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock %-50s on a %s from %s, %.1f um from its driver" [$inst getName] \
    [$master getName] [$parent getName] [expr {double($distance) / $dbu}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Feeds for taps on clock gates
# ------------------------------------------------------------------
# A tap on a clock gate's output loads the gate after the tree was
# balanced, which slows every register below it. With macro_tap_feed set,
# the taps of such a net share one small buffer beside the gate.
if {$macro_tap_feed} {
  set feed_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set gate_taps [dict create]
  foreach tap $macro_taps {
    set buffer [$block findInst [[lindex $tap 0] getName]_clock_buffer]
    if {$buffer eq "NULL"} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    set driver [net_driver $parent]
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      dict lappend gate_taps [$parent getName] $buffer
    }
  }

  dict for {parent_name buffers} $gate_taps {
    set parent [$block findNet $parent_name]
    set driver [net_driver $parent]
    set name   [$driver getName]_tap_feed
    set feed   [odb::dbInst_create $block $feed_master ${name}_buffer]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$feed findITerm A] connect $parent
    [$feed findITerm Y] connect $net
    foreach buffer $buffers {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
    lassign [$driver getLocation] driver_x driver_y
    $feed setLocation $driver_x $driver_y
    $feed setPlacementStatus PLACED
    puts [format "Tap feed %s on %s drives %d macro taps" [$feed getName] $parent_name [llength $buffers]]
  }
  if {[dict size $gate_taps] == 0} {
    puts "Tap feed: no macro tap hangs on a clock gate's output"
  }
  global_connect
  detailed_placement
}

# ------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# SDC reads off the tree once it is marked as built.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------
# Chains were stitched by location, before any tree existed, and
# neighbours on different gates needed hold buffers on most shift paths.
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

puts "Tree before repair:"
report_clock_tree_figures
report_corner_slacks

# ------------------------------------------------------------------
# scan_mode repeaters held
# ------------------------------------------------------------------
# Case analysis holds scan_mode in both modes, so the timer sees no slew
# on its tree and repair downsized its repeaters for area, which left
# 0.34 ns of slew at the clock gates' test pins at SS. The repeaters keep
# their placement sizes from here on.
set held {}
set pending [list [[$block findBTerm scan_mode] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $held $inst] < 0} {
      lappend held $inst
      $inst setDoNotTouch 1
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan_mode: [llength $held] repeaters held"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "Tree after repair:"
report_clock_tree_figures
report_corner_slacks
report_cell_count

write_db $layout_dir/5_cts.odb

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $layout_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $layout_dir/5_cts_hold.rpt
