# ------------------------------------------------------------------
# metal_eco.tcl  Metal-only tick clamp change on spare cells
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set step            [setting_from_env METAL_STEP edit]
set base_dir        [setting_from_env METAL_BASE_LAYOUT build/eco/layout]
set difference_file [setting_from_env METAL_DIFFERENCE build/metal/edit/difference.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries

# ------------------------------------------------------------------
# Timing through the changed nets
# ------------------------------------------------------------------
# Paths from and through every net whose pins the change moved, in both
# modes at SS and FF, on a routed database and its parasitics. Nets that
# lost loads count too, since their remaining loads switch earlier.
if {$step eq "report"} {
  set report_dir [setting_from_env METAL_REPORT_DIR $layout_dir]
  set output     [setting_from_env METAL_REPORT_OUT $layout_dir/metal_after]
  read_db $report_dir/7_route.odb
  set ::clock_tree_built 1
  read_mode_constraints
  source $platform_dir/setRC.tcl
  read_spef $report_dir/final.spef

  set names {}
  set channel [open $layout_dir/metal_changes.txt]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "pin"} {
      lappend names [lindex $line 3] [lindex $line 4]
    }
  }
  close $channel
  set nets {}
  foreach name [lsort -unique $names] {
    if {$name ne "-"} {
      lappend nets {*}[get_nets -quiet $name]
    }
  }
  if {[llength $nets] == 0} {
    error "metal: no changed net of $layout_dir/metal_changes.txt is in $report_dir"
  }

  set summary [open $output.txt w]
  puts $summary [format "%-10s %-6s %10s  %s" Scene Check "Slack, ps" Endpoint]
  foreach scene {slow fast scan_slow scan_fast} {
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -through $nets -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        puts $summary [format "%-10s %-6s %10s  %s" $scene $check - "no path"]
        continue
      }
      set worst [lindex $ends 0]
      puts $summary [format "%-10s %-6s %10.1f  %s" $scene $check [expr {1e12 * [$worst slack]}] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $summary
  puts "Paths through [llength $nets] changed nets, in $output.txt"

  report_checks -path_delay max -scenes {slow scan_slow} -through $nets -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $output.setup.rpt
  report_checks -path_delay min -scenes {fast scan_fast} -through $nets -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $output.hold.rpt
  exit
}

read_db $base_dir/7_route.odb
set ::clock_tree_built 1
read_mode_constraints

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin has no net"
  }
  return $net
}

# ------------------------------------------------------------------
# Tick clamp in the ECO database
# ------------------------------------------------------------------
# Synthesis builds period - 1 from the inverted tick_period bits (the
# QN outputs of the configuration flops). The detect of tick_period < 16
# is an AND tree of bits 4 to 15, and bit 4 of period - 1 is an OAI21 of
# bit 4, the borrow into it and a term of the lower bits. The change
# takes bit 4 out of the detect, which then reads tick_period < 32, and
# gives the OAI21 a new third input from one spare AOI21:
#   enable = ~((~tick_period[4] & borrow) | below_32)
set tick_flop {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config_crossing\.destination_data\[5\]\$} [string map {\\ {}} [$inst getName]]]} {
    set tick_flop $inst
  }
}
if {$tick_flop eq {}} {
  error "metal: no flop holds tick_period\[4\] (u_config_crossing.destination_data\[5\])"
}
set tick_bit4_low [pin_net $tick_flop QN]

# The clamp's cells are found from the flop by their wiring, since repair
# may restructure the AND tree and rename its gates.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal: net [$net getName] has no driver"
}

proc has_function {inst function} {
  return [string match ${function}x* [[$inst getMaster] getName]]
}

set bit4_gate {}
foreach load [net_loads $tick_bit4_low] {
  lassign $load inst pin
  if {[has_function $inst OAI21] && $pin eq "A1"} {
    set bit4_gate $inst
  }
}
if {$bit4_gate eq {}} {
  error "metal: no OAI21 of tick_period\[4\] on [$tick_bit4_low getName]"
}
set borrow      [pin_net $bit4_gate A2]
set borrow_gate [net_driver_inst $borrow]
if {![has_function $borrow_gate AO21]} {
  error "metal: the borrow into bit 4 comes from [$borrow_gate getName], not from an AO21"
}
set below_limit [pin_net $borrow_gate B]
set detect_last [net_driver_inst $below_limit]

# Walk back from the detect's output through AND gates to the gate that
# reads the inverted bit 4. Every net on the way must feed only the next
# gate, or tying the bit high would change another function too.
set detect_gate {}
set detect_pin  {}
set frontier    [list $detect_last]
while {[llength $frontier] > 0 && $detect_gate eq {}} {
  set next {}
  foreach inst $frontier {
    if {![regexp {^AND[2-5]x} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getName] eq [$tick_bit4_low getName]} {
        set detect_gate $inst
        set detect_pin  [[$iterm getMTerm] getName]
        break
      }
      if {[llength [net_loads $net]] == 1} {
        lappend next [net_driver_inst $net]
      }
    }
  }
  set frontier $next
}
if {$detect_gate eq {}} {
  error "metal: no AND gate of the detect below 16 reads [$tick_bit4_low getName]"
}
puts [format "metal: detect %s/%s, detect output %s, borrow %s, bit 4 %s" [$detect_gate getName] \
  $detect_pin [$below_limit getName] [$borrow_gate getName] [$bit4_gate getName]]

# Every base cell that the synthesized difference edits must be one that
# this change edits too, or the change sits in the wrong place.
source $difference_file
set edited [list [$detect_gate getName] [$bit4_gate getName]]
set named {}
foreach rewire $eco_rewires {
  lappend named [lindex $rewire 0]
}
foreach entry $eco_redriven {
  lappend named [lindex $entry 1]
}
foreach name $named {
  if {[lsearch -exact $edited $name] < 0} {
    error "metal: the synthesized difference edits $name, which this change leaves alone"
  }
}
if {[llength $eco_new_flops] > 0} {
  error "metal: the synthesized difference adds flops, which spare gates cannot give"
}

# ------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------
# A spare gate is free while its output has no load. A spare tie is
# shared, since it only gains a load. The nearest one to the cells that
# it will join is taken.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_spare {function cells {shared 0}} {
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]] || ![string match ${function}x* [[$inst getMaster] getName]]} {
      continue
    }
    if {!$shared && ![spare_is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "metal: no spare $function is left"
  }
  puts [format "metal: spare %s, %.1f um from its cells" [$best getName] \
    [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal: net [$net getName] has no driver"
}

set enable_spare [nearest_spare AOI21 [list $tick_flop $borrow_gate $detect_last $bit4_gate]]
set tie_spare    [nearest_spare TIEHI [list $detect_gate] 1]
set tie_high     [pin_net $tie_spare H]

# ------------------------------------------------------------------
# Cells before the change
# ------------------------------------------------------------------
# No cell may be added, removed, moved, resized or swapped, fill
# included.
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set cells_before [cell_state]

# ------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------
# Spare gates and their tie nets are dont_touch, which also bars a new
# connection. The mark is lifted for the edit and set again after it.
global_route -start_incremental

set touched_nets {}
set moved_pins   {}
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set marks {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $marks {
    $object setDoNotTouch 1
  }
  if {$old ne "NULL"} {
    lappend ::touched_nets [$old getName]
  }
  lappend ::touched_nets [$net getName]
  lappend ::moved_pins [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

set enable [odb::dbNet_create $block metal_tick_bit4_enable]
if {$enable eq "NULL"} {
  error "metal: net metal_tick_bit4_enable is in the ECO database already"
}
move_pin $enable_spare A1 $tick_bit4_low
move_pin $enable_spare A2 $borrow
move_pin $enable_spare B  $below_limit
move_pin $enable_spare Y  $enable
move_pin $bit4_gate    B  $enable
move_pin $detect_gate  $detect_pin  $tie_high

foreach move $moved_pins {
  puts "metal: [join $move { }]"
}

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------
# Only the nets whose pins changed lose their wires. Global routing
# takes them alone, and the detailed router the nets without wires.
set destroyed 0
foreach name [lsort -unique $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal: wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $layout_dir/metal_congestion.rpt

set drc_report $layout_dir/7_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
}
puts "Router violations: $violations"
if {[check_antennas] > 0} {
  error "metal: the rerouted nets break antenna rules, and a metal-only change adds no diode"
}

# ------------------------------------------------------------------
# Cells after the change
# ------------------------------------------------------------------
set cells_after [cell_state]
set changed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
if {[dict size $cells_after] != [dict size $cells_before] || [llength $changed] > 0} {
  error "metal: cells changed: [dict size $cells_before] before, [dict size $cells_after] after,\
    [llength $changed] differ ([lrange $changed 0 9])"
}
puts "metal: [dict size $cells_after] cells as in the ECO database"

# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------
set channel [open $layout_dir/metal_changes.txt w]
puts $channel [format "%-28s %6d" "Spare gates used" 1]
puts $channel [format "%-28s %6d" "Spare ties shared" 1]
puts $channel [format "%-28s %6d" "Pins moved" [llength $moved_pins]]
puts $channel [format "%-28s %6d" "Nets routed again" [llength [lsort -unique $touched_nets]]]
puts $channel [format "%-28s %6d" "Router violations" $violations]
puts $channel [format "%-28s %6d" "Cells changed" 0]
puts $channel ""
puts $channel "spare [$enable_spare getName] [[$enable_spare getMaster] getName]"
puts $channel "tie [$tie_spare getName] [[$tie_spare getMaster] getName]"
foreach move $moved_pins {
  puts $channel "pin [join $move { }]"
}
close $channel

# Spares that the change takes, for the spare report
set channel [open $layout_dir/spares_used.txt w]
puts $channel "# Spares used by the metal revision, written by flow/metal_eco.tcl"
puts $channel [$enable_spare getName]
puts $channel [$tie_spare getName]
close $channel

if {$violations > 0} {
  error "metal: $violations router violations, see $drc_report"
}
write_db $layout_dir/7_route.odb
