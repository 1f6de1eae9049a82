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
# Synthesized difference
# ------------------------------------------------------------------
# The change is the difference between the metal and ECO netlists as
# the netlist edit writes it: new gates, their new nets, and inputs of
# base gates moved to those nets. For the tick clamp it is one gate
# beside bit 4 of period - 1 and a tie that takes bit 4 out of the
# detect of small periods, which then reads tick_period < 32. Each new
# gate is taken from a free spare of its function, so only metal
# changes. A gate of a function that no spare gives is first written as
# gates that spares give (below). A new flop cannot be made so. A base
# net that the difference gives another driver loses its old driver's
# output pin, and the old gate stays in place without a load.
source $difference_file
if {[llength $eco_new_flops] > 0} {
  error "metal: the synthesized difference adds flops, which spare gates cannot give"
}
if {[llength $eco_new_cells] == 0} {
  error "metal: the synthesized difference in $difference_file has no gate"
}

proc function_of {master} {
  if {![regexp {^([A-Z]+[0-9]*)x} $master -> function]} {
    error "metal: no function in the cell name $master"
  }
  return $function
}

proc base_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: $name of the synthesized difference is not in the ECO database"
  }
  return $inst
}

proc base_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: net $name of the synthesized difference is not in the ECO database"
  }
  return $net
}

# ------------------------------------------------------------------
# Gates that spares give
# ------------------------------------------------------------------
# The spare functions of the settings' mix. An AND-OR gate (AO, and AOI
# with an inverter after it) becomes NAND gates of its groups into a
# NAND; an OR-AND gate (OA, OAI) becomes NOR gates into a NOR; a group
# of one input takes an inverter. AND3 and OR3 become NAND3 and NOR3
# with an inverter. Every other function must be a spare's.
set spare_functions {}
foreach {kind master count threshold} $spare_mix {
  lappend spare_functions [function_of $master]
}

set decomposed_count 0
set decomposed_gates 0
proc decomposed_net {cell} {
  incr ::decomposed_count
  set net ${cell}_part$::decomposed_count
  lappend ::eco_new_nets $net
  return $net
}

# Gate list of OUT = NAND (or NOR) of the nets in INPUTS, one to three
proc inverting_gate {cell kind inputs out} {
  set count [llength $inputs]
  if {$count < 1 || $count > 3} {
    error "metal: $cell needs a $kind of $count inputs, which no spare gives"
  }
  incr ::decomposed_gates
  if {$count == 1} {
    return [list [list ${cell}_gate$::decomposed_gates INVx1 [list A [lindex $inputs 0] Y $out]]]
  }
  set pins {}
  foreach pin {A B C} net $inputs {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  lappend pins Y $out
  return [list [list ${cell}_gate$::decomposed_gates ${kind}${count}x1 $pins]]
}

proc spare_gates {cell} {
  lassign $cell name master pins
  set function [function_of $master]
  if {$function in $::spare_functions || [string match TIE* $function]} {
    return [list $cell]
  }
  set out {}
  set groups {}
  foreach {pin net} $pins {
    if {$pin eq "Y"} {
      set out $net
    } elseif {[regexp {^([A-Z])[0-9]*$} $pin -> letter]} {
      dict lappend groups $letter $net
    } else {
      error "metal: $name ($master) has a pin $pin that the decomposition does not know"
    }
  }
  if {$out eq ""} {
    error "metal: $name ($master) has no output Y"
  }
  set letters [lsort [dict keys $groups]]
  if {[regexp {^(AND|OR)3$} $function -> kind]} {
    set middle [decomposed_net $name]
    set inputs {}
    foreach letter $letters {
      lappend inputs {*}[dict get $groups $letter]
    }
    set gates [inverting_gate $name [expr {$kind eq "AND" ? "NAND" : "NOR"}] $inputs $middle]
    return [concat $gates [inverting_gate $name INV [list $middle] $out]]
  }
  if {![regexp {^(AO|OA)(I?)([0-9]+)$} $function -> kind invert sizes]} {
    error "metal: no spare gives $function ($name), and the decomposition does not know it"
  }
  if {[string length $sizes] != [llength $letters]} {
    error "metal: $name ($master) has input groups [join $letters {}], not [string length $sizes]"
  }
  set inner [expr {$kind eq "AO" ? "NAND" : "NOR"}]
  set gates {}
  set terms {}
  foreach letter $letters size [split $sizes ""] {
    set inputs [dict get $groups $letter]
    if {[llength $inputs] != $size} {
      error "metal: $name ($master) group $letter has [llength $inputs] inputs, not $size"
    }
    # An input that the group names twice is taken once
    set unique {}
    foreach net $inputs {
      if {$net ni $unique} {
        lappend unique $net
      }
    }
    set term [decomposed_net $name]
    lappend gates {*}[inverting_gate $name $inner $unique $term]
    lappend terms $term
  }
  set result $out
  if {$invert ne ""} {
    set result [decomposed_net $name]
  }
  lappend gates {*}[inverting_gate $name $inner $terms $result]
  if {$invert ne ""} {
    lappend gates {*}[inverting_gate $name INV [list $result] $out]
  }
  return $gates
}

# Each gate of the difference with the gates that replace it
set original_cells $eco_new_cells
set eco_new_cells {}
set parent_of {}
foreach cell $original_cells {
  set gates [spare_gates $cell]
  foreach gate $gates {
    lappend eco_new_cells $gate
    dict set parent_of [lindex $gate 0] $cell
  }
  if {[llength $gates] > 1} {
    puts "metal: [lindex $cell 0] ([lindex $cell 1]) as [llength $gates] spare gates"
  }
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

# A spare taken for one gate of the change is not free for the next,
# although its pins are connected only after every spare is chosen.
set claimed {}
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
    if {!$shared && (![spare_is_free $inst] || [dict exists $::claimed [$inst getName]])} {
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
  if {!$shared} {
    dict set ::claimed [$best getName] 1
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

# Each new gate takes the nearest free spare of its function to the
# drivers of the inputs of the difference's gate that it stands for, the
# gates that that gate's output will feed and a net's old driver; a tie
# is shared.
set new_nets {}
foreach name $eco_new_nets {
  dict set new_nets $name {}
}
set old_driver {}
foreach redriven $eco_redriven {
  lassign $redriven net inst pin
  set iterm [[base_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne [base_net $net]} {
    error "metal: $inst/$pin does not drive $net in the ECO database"
  }
  dict set old_driver $net [list $inst $pin]
}

proc output_pin {pin} {
  return [expr {$pin in {Y H L}}]
}

set near_of {}
foreach cell $original_cells {
  lassign $cell name master pins
  set near {}
  set output {}
  foreach {pin net} $pins {
    if {[output_pin $pin]} {
      set output $net
    } elseif {![dict exists $new_nets $net]} {
      lappend near [driver_of [base_net $net]]
    }
  }
  if {[dict exists $old_driver $output]} {
    lappend near [base_inst [lindex [dict get $old_driver $output] 0]]
  }
  foreach rewire $eco_rewires {
    if {[lindex $rewire 2] eq $output} {
      lappend near [base_inst [lindex $rewire 0]]
    }
  }
  if {[llength $near] == 0} {
    error "metal: gate $name of the synthesized difference has no neighbour in the ECO database"
  }
  dict set near_of $name $near
}

set spare_of  {}
set gate_list {}
set tie_list  {}
foreach cell $eco_new_cells {
  lassign $cell name master pins
  set function [function_of $master]
  set near [dict get $near_of [lindex [dict get $parent_of $name] 0]]
  set output {}
  foreach {pin net} $pins {
    if {[output_pin $pin]} {
      set output $net
    }
  }
  if {[string match TIE* $function]} {
    if {![dict exists $new_nets $output]} {
      error "metal: tie $name drives the base net $output"
    }
    set spare [nearest_spare $function $near 1]
    lappend tie_list $spare
    dict set new_nets $output [pin_net $spare [lindex $pins 0]]
  } else {
    set spare [nearest_spare $function $near]
    lappend gate_list $spare
  }
  dict set spare_of $name $spare
}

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

proc free_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marks {}
  foreach object [list $inst $old] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  $iterm disconnect
  foreach object $marks {
    $object setDoNotTouch 1
  }
  lappend ::touched_nets [$old getName]
  lappend ::moved_pins [list [$inst getName] $pin [$old getName] -]
}

# A net given another driver first loses its old driver's output.
dict for {net driver} $old_driver {
  free_pin [base_inst [lindex $driver 0]] [lindex $driver 1]
}

# A spare gate's output gets a net of its own, named after the
# difference's, and its inputs the nets that the difference gives them.
foreach cell $eco_new_cells {
  lassign $cell name master pins
  set spare [dict get $spare_of $name]
  if {[lsearch -exact $tie_list $spare] >= 0} {
    continue
  }
  foreach {pin net} $pins {
    if {[dict exists $new_nets $net] && [dict get $new_nets $net] eq {}} {
      set created [odb::dbNet_create $block metal_$net]
      if {$created eq "NULL"} {
        error "metal: net metal_$net is in the ECO database already"
      }
      dict set new_nets $net $created
    }
  }
}
foreach cell $eco_new_cells {
  lassign $cell name master pins
  set spare [dict get $spare_of $name]
  if {[lsearch -exact $tie_list $spare] >= 0} {
    continue
  }
  foreach {pin net} $pins {
    if {[dict exists $new_nets $net]} {
      move_pin $spare $pin [dict get $new_nets $net]
    } else {
      move_pin $spare $pin [base_net $net]
    }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire name pin net
  if {[dict exists $new_nets $net]} {
    move_pin [base_inst $name] $pin [dict get $new_nets $net]
  } else {
    move_pin [base_inst $name] $pin [base_net $net]
  }
}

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
puts $channel [format "%-28s %6d" "Spare gates used" [llength $gate_list]]
puts $channel [format "%-28s %6d" "Spare ties shared" [llength $tie_list]]
puts $channel [format "%-28s %6d" "Pins moved" [llength $moved_pins]]
puts $channel [format "%-28s %6d" "Nets routed again" [llength [lsort -unique $touched_nets]]]
puts $channel [format "%-28s %6d" "Router violations" $violations]
puts $channel [format "%-28s %6d" "Cells changed" 0]
puts $channel ""
foreach spare $gate_list {
  puts $channel "spare [$spare getName] [[$spare getMaster] getName]"
}
foreach spare $tie_list {
  puts $channel "tie [$spare getName] [[$spare getMaster] getName]"
}
foreach move $moved_pins {
  puts $channel "pin [join $move { }]"
}
close $channel

# Spares that the change takes, for the spare report
set channel [open $layout_dir/spares_used.txt w]
puts $channel "# Spares used by the metal revision, written by flow/metal_eco.tcl"
foreach spare [concat $gate_list $tie_list] {
  puts $channel [$spare getName]
}
close $channel

if {$violations > 0} {
  error "metal: $violations router violations, see $drc_report"
}
write_db $layout_dir/7_route.odb
