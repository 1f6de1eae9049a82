# ------------------------------------------------------------------
# eco.tcl  Functional ECO on the routed base database
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set base_dir    [setting_from_env ECO_BASE_LAYOUT build/layout]
set edit_file   [setting_from_env ECO_EDIT build/eco/edit/eco_edit.tcl]
set max_changes [setting_from_env ECO_MAX_CHANGES 500]
set max_moved   [setting_from_env ECO_MAX_MOVED ""]
set flop_drive  [setting_from_env ECO_FLOP_DRIVE ""]
set flop_flavor [setting_from_env ECO_FLOP_FLAVOR ""]
set flop_leaf   [setting_from_env ECO_FLOP_LEAF reference]
set hold_margin [setting_from_env ECO_HOLD_MARGIN ""]
set leaf_reach  [setting_from_env ECO_FLOP_LEAF_REACH 20]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_db $base_dir/7_route.odb
set ::clock_tree_built 1
read_mode_constraints

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]
source $edit_file

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# The spares and their ties must come out of the edit as they went in,
# since a later metal-only change takes its gates from them.
proc spare_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $state
}
set spares_before [spare_state]

set named {}
foreach rewire $eco_rewires {
  lappend named [lindex $rewire 0] [lindex $rewire 2]
}
foreach entry $eco_redriven {
  lappend named [lindex $entry 0] [lindex $entry 1]
}
foreach cell $eco_new_cells {
  foreach {pin net} [lindex $cell 2] {
    lappend named $net
  }
}
foreach name $named {
  if {[string match ${spare_prefix}* $name]} {
    error "ECO: the edit names the spare cell or tie net $name"
  }
}

# ------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------
global_route -start_incremental

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the base database"
  }
  return $net
}

set touched_nets {}
set old_nets     {}
set new_cells    {}

foreach name $eco_new_nets {
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "ECO: net $name is in the base database already"
  }
}

# Nets that keep their loads and get a new driver lose the old one
set redriven_cells {}
foreach entry $eco_redriven {
  lassign $entry name cell pin
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "ECO: driver $cell of $name is not in the base database"
  }
  [$inst findITerm $pin] disconnect
  lappend redriven_cells $inst
  lappend touched_nets $name
}

foreach cell $eco_new_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_named $net]
    lappend touched_nets $net
  }
  lappend new_cells $inst
}

foreach rewire $eco_rewires {
  lassign $rewire name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name is not in the base database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_named $net]
  lappend old_nets [$old getName]
  lappend touched_nets [$old getName] $net
}

# ------------------------------------------------------------------
# Chains behind redriven flops
# ------------------------------------------------------------------
# The view has no scan pins, so an edit that gives a flop's output net a
# new driver takes the chain behind that flop along with it. The scan
# loads go back to the flop on a net of their own, and the flop stays.
# This runs before the new flops are spliced in, since a new flop may be
# the net's new driver and its chain loads must stay with it.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      set beyond [scan_loads $output]
      set all 0
      foreach other [$output getITerms] {
        if {[$other isInputSignal]} {
          incr all
        }
      }
      if {$all > 0 && [llength $beyond] == $all} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

foreach entry $eco_redriven {
  lassign $entry name cell pin
  set inst [$block findInst $cell]
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set chain_loads [scan_loads [net_named $name]]
  if {[llength $chain_loads] == 0} {
    continue
  }
  set chain_net [odb::dbNet_create $block ${name}_chain]
  if {$chain_net eq "NULL"} {
    error "ECO: net ${name}_chain is in the base database already"
  }
  [$inst findITerm $pin] connect $chain_net
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  set redriven_cells [lsearch -all -inline -not -exact $redriven_cells $inst]
  lappend touched_nets [$chain_net getName]
  puts "ECO: chain behind [$inst getName] kept on [$chain_net getName]"
}

# ------------------------------------------------------------------
# New flops as scan flops
# ------------------------------------------------------------------
# As in the base scan swap: DFF becomes SDFH of the same edge and
# threshold, and a Q output gets an inverter behind QN. ECO_FLOP_DRIVE
# and ECO_FLOP_FLAVOR set another drive and threshold. Each new flop
# takes the clock leaf and scan enable of its reference flop and follows
# it in that flop's chain, and may move to another leaf once placed.
set new_flops {}
set chain_tails {}
set spliced {}
foreach flop $eco_new_flops {
  lassign $flop name master d_net outputs reference
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge inverted drive flavor]} {
    error "ECO: new flop $name is a $master, which has no scan twin"
  }
  set ref [$block findInst $reference]
  set scan_drive  [expr {$flop_drive eq "" ? min($drive, 3) : $flop_drive}]
  set scan_flavor [expr {$flop_flavor eq "" ? $flavor : $flop_flavor}]
  set scan_master [$db findMaster SDF${edge}x${scan_drive}_ASAP7_75t_$scan_flavor]
  set inst [odb::dbInst_create $block $scan_master $name]

  [$inst findITerm CLK] connect [[$ref findITerm CLK] getNet]
  [$inst findITerm SE]  connect [[$ref findITerm SE] getNet]
  [$inst findITerm D]   connect [net_named $d_net]
  lappend touched_nets [[[$ref findITerm CLK] getNet] getName] [[[$ref findITerm SE] getNet] getName] $d_net

  set outputs [dict create {*}$outputs]
  if {[dict exists $outputs QN]} {
    set qn [net_named [dict get $outputs QN]]
  } else {
    set qn [odb::dbNet_create $block ${name}_qn]
  }
  [$inst findITerm QN] connect $qn
  if {[dict exists $outputs Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q_inverter]
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect [net_named [dict get $outputs Q]]
    lappend new_cells $inverter
    lappend touched_nets [dict get $outputs Q]
  }

  set chain_net [[$ref findITerm QN] getNet]
  foreach iterm [scan_loads $chain_net] {
    $iterm disconnect
    $iterm connect $qn
  }
  [$inst findITerm SI] connect $chain_net
  if {![dict exists $chain_tails $reference]} {
    dict set chain_tails $reference [$inst getName]
  }
  dict lappend spliced $reference [$inst getName]
  lappend touched_nets [$chain_net getName] [$qn getName]
  lappend new_cells $inst
  lappend new_flops $inst
  puts "ECO: new flop $name on [[[$ref findITerm CLK] getNet] getName], after [$ref getName] in its chain"
}

# ------------------------------------------------------------------
# Cells out of use
# ------------------------------------------------------------------
# Gates whose every load moved to new logic, and drivers that lost their
# net to a new driver. The next step removes them and the cells behind
# them that then drive nothing.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set unused_cells {}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend unused_cells [$iterm getInst]
    }
  }
}
lappend unused_cells {*}$redriven_cells
set unused_cells [lsort -unique $unused_cells]
puts "ECO: [llength $new_cells] cells added, [llength $eco_rewires] pins moved,\
  [llength $unused_cells] base cells out of use"

# ------------------------------------------------------------------
# Dead base cells
# ------------------------------------------------------------------
# A base cell that no longer drives a load is removed, and so is each
# cell that then loses its last load. Registers, clock gates, macros,
# ties and clock-tree cells stay. Spare cells and their tie cells drive
# nothing by design and are kept for later metal-only changes, so a
# spare or a dont_touch cell is never removed.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match ${::spare_prefix}* [$inst getName]]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIEHI|TIELO)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal] && [has_loads $net]} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set unused_names {}
foreach inst $unused_cells {
  lappend unused_names [$inst getName]
}
set queue $unused_names
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![removable $inst]} {
    continue
  }
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend touched_nets [$net getName]
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
    $iterm disconnect
  }
  dict set removed_cells $name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst

  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    if {[has_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName]
      }
    }
  }
}

set unused_cells {}
foreach name $unused_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend unused_cells $inst
  }
}
puts "ECO: [dict size $removed_cells] dead base cells removed, [llength $unused_cells] kept"

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------
# Each new cell starts at the centroid of the cells that it connects to,
# placed ones first; cells that only meet other new cells follow in
# later passes.
proc pin_centroid {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} {
        continue
      }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced $new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set later {}
  foreach inst $unplaced {
    set point [pin_centroid $inst]
    if {$point eq {}} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set unplaced $later
}
if {[llength $unplaced] > 0} {
  error "ECO: [llength $unplaced] new cells have no placed neighbour"
}

# Fill is taken out, every other cell is held, and the detailed placer
# legalizes the new cells alone. Fill that no new cell overlaps then goes
# back under its own name, and the gaps left are filled anew.
set fill_masters {}
foreach cell $fill_cells {
  dict set fill_masters $cell 1
}
set fills {}
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $fill_masters [$master getName]]} {
    lappend fills [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  lappend held [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

detailed_placement

# ------------------------------------------------------------------
# Clock leaves of the new flops
# ------------------------------------------------------------------
# With ECO_FLOP_LEAF=nearest, each new flop leaves its reference flop's
# leaf for an ungated leaf of the same clock whose buffer lies within the
# reach of its legal place, the one with the fewest sinks for its drive,
# and stays where there is none. A reference leaf with a weak buffer
# would otherwise take every new flop of its unit and arrive late where
# the new flops launch the critical paths. The new flop that hands each
# chain back to the base flops keeps the reference leaf, so the shift
# path into the next base flop sees the skew that it had before.

# Root net of a leaf buffer's tree, or "" behind a clock gate
proc leaf_root {inst} {
  set root ""
  for {set depth 0} {$inst ne "NULL" && $depth < 64} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set source NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
    if {$source eq "NULL"} {
      return $root
    }
    set root [$source getName]
    set inst NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  return $root
}

set shift_cells {}
if {$flop_leaf eq "nearest"} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set sinks 0
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set clocks_flop 1
        }
      }
    }
    if {$driver eq "NULL" || !$clocks_flop || ![regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> strength]} {
      continue
    }
    set root [leaf_root $driver]
    if {$root eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list $x $y $strength $sinks $root]
  }

  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    lassign [$inst getLocation] x y
    set clock_pin [$inst findITerm CLK]
    set old_leaf [[$clock_pin getNet] getName]
    if {![dict exists $leaves $old_leaf]} {
      puts "ECO: new flop [$inst getName] stays on $old_leaf, which is not an ungated leaf"
      continue
    }
    if {[$inst getName] in [dict values $chain_tails]} {
      puts "ECO: new flop [$inst getName] stays on $old_leaf, since it hands the chain back to base flops"
      continue
    }
    set clock_root [lindex [dict get $leaves $old_leaf] 4]
    set best ""
    set best_cost 0
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf leaf_x leaf_y strength sinks root
      if {$root ne $clock_root} {
        continue
      }
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
      if {$distance > $leaf_reach} {
        continue
      }
      set cost [expr {($sinks + 1) / double($strength)}]
      if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $distance < $best_distance)} {
        set best $name
        set best_cost $cost
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "ECO: new flop [$inst getName] stays on $old_leaf, no ungated leaf within $leaf_reach um"
      continue
    }
    if {$best ne $old_leaf} {
      $clock_pin disconnect
      $clock_pin connect [$block findNet $best]
      dict set leaves $old_leaf [lreplace [dict get $leaves $old_leaf] 3 3 [expr {[lindex [dict get $leaves $old_leaf] 3] - 1}]]
      dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
      lappend touched_nets $best
    }
    puts [format "ECO: new flop %s on %s, %.1f um from its buffer" [$inst getName] $best $best_distance]
  }

  # Behind each reference flop the new flops are chained again by leaf,
  # the reference leaf first and the chain tail last. Each shift link
  # from one leaf to another goes through a buffer, since the leaves can
  # differ by more than a bare QN to SI path covers at the fast corner.
  dict for {reference names} $spliced {
    set previous_leaf [[[[$block findInst $reference] findITerm CLK] getNet] getName]
    set previous_net  [[[$block findInst [lindex $names end]] findITerm SI] getNet]
    set groups {}
    foreach name [lrange $names 1 end] {
      dict lappend groups [[[[$block findInst $name] findITerm CLK] getNet] getName] $name
    }
    set order {}
    if {[dict exists $groups $previous_leaf]} {
      lappend order {*}[dict get $groups $previous_leaf]
    }
    foreach leaf [lsort [dict keys $groups]] {
      if {$leaf ne $previous_leaf} {
        lappend order {*}[dict get $groups $leaf]
      }
    }
    lappend order [lindex $names 0]

    foreach name $order {
      set inst [$block findInst $name]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      set net $previous_net
      if {$leaf ne $previous_leaf} {
        set buffer_name eco_shift_buffer[llength $shift_cells]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
        set buffered [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend shift_cells $buffer
        lappend touched_nets [$buffered getName]
        set net $buffered
      }
      $scan_in connect $net
      lappend touched_nets [$net getName]
      set previous_net  [[$inst findITerm QN] getNet]
      set previous_leaf $leaf
    }
    puts "ECO: chain behind $reference: [llength $order] new flops, [llength [dict keys $groups]] leaves"
  }
  puts "ECO: [llength $shift_cells] buffers on shift links between leaves"
}

# ------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------
# The new gates were chosen on an untimed view, and they lie on the
# bypass path. They are taken to SLVT at twice the drive where the kit
# has it. Base cells wait for the threshold swaps on extracted wires,
# since a general repair here resizes and buffers far beyond the change.
estimate_parasitics -placement
puts "On placement estimates, before the new cells are sized:"
report_corner_slacks

set resized 0
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL" || ![regexp {^(.*)x(\d+)(p\d+)?_ASAP7_75t_(R|L|SL)$} $master -> function drive fraction flavor]} {
    continue
  }
  set choices [list ${function}x[expr {$drive * 2}]_ASAP7_75t_SL ${function}x$drive${fraction}_ASAP7_75t_SL]
  foreach choice $choices {
    set faster [$db findMaster $choice]
    set usable [expr {$faster ne "NULL"}]
    foreach pattern $dont_use_cells {
      if {[string match $pattern $choice]} {
        set usable 0
      }
    }
    if {$usable} {
      $inst swapMaster $faster
      incr resized
      break
    }
  }
}

# Nets that gained loads get buffers where slew or load would break a
# limit. Every other net and every base cell is held, so the repair
# cannot reach beyond the change. The margins cover the gap between
# placement estimates and extracted wires.
# The shift buffers keep their size and threshold, which sets their delay
lappend new_cells {*}$shift_cells

set open_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach rewire $eco_rewires {
  dict set open_nets [lindex $rewire 2] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
  if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
foreach object [concat $held_nets $held_cells] {
  $object setDoNotTouch 0
}
set repair_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend new_cells $inst
    incr repair_buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}

# With ECO_HOLD_MARGIN (ps), a new flop whose data input misses that hold
# margin at the fast corner gets a buffer in front of it. The holding
# registers load straight from the wheel's check registers, whose gated
# leaves arrive well before the arbiters' leaves at the fast corner.
if {$hold_margin ne ""} {
  estimate_parasitics -placement
  set hold_buffers 0
  foreach inst $new_flops {
    set data_pin [get_pins "[$inst getName]/D"]
    set path_end [lindex [find_timing_paths -to $data_pin -path_delay min -scenes fast] 0]
    if {$path_end eq "" || 1e12 * [$path_end slack] >= $hold_margin} {
      continue
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    set buffer_name eco_hold_buffer$hold_buffers
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    set buffered [odb::dbNet_create $block ${buffer_name}_net]
    $data disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $data connect $buffered
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend touched_nets [$net getName] [$buffered getName]
    incr hold_buffers
    puts [format "ECO: hold buffer %s before %s, %.1f ps at the fast corner" $buffer_name [$inst getName] \
            [expr {1e12 * [$path_end slack]}]]
  }
  puts "ECO: $hold_buffers hold buffers"
}

detailed_placement
estimate_parasitics -placement
puts "On placement estimates, $resized new cells sized, $repair_buffers buffers added for slew and load:"
report_corner_slacks

foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0
foreach entry $held {
  lassign $entry inst status x y
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}

set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fills_restored 0
set fills_dropped  0
foreach fill $fills {
  lassign $fill name master x y orient
  set cell [$db findMaster $master]
  set x_end [expr {$x + [$cell getWidth]}]
  set y_end [expr {$y + [$cell getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_end > $left && $y < $top && $y_end > $bottom} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    incr fills_dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fills_restored
}
set before [llength [$block getInsts]]
filler_placement $fill_cells
set fills_added [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Change count
# ------------------------------------------------------------------
# The limit counts logic cells added or moved. Fill that goes back into
# the gaps beside them is counted apart.
set added [llength $new_cells]
puts [format "ECO count: %d logic cells added, %d fill cells added, %d fill cells removed,\
  %d cells moved, %d cells out of use" [llength $new_cells] $fills_added $fills_dropped \
  $moved [llength $unused_cells]]
set channel [open $layout_dir/eco_changes.txt w]
puts $channel [format "%-28s %6d" "Logic cells added" [llength $new_cells]]
puts $channel [format "%-28s %6d" "Fill cells added" $fills_added]
puts $channel [format "%-28s %6d" "Fill cells removed" $fills_dropped]
puts $channel [format "%-28s %6d" "Cells moved" $moved]
puts $channel [format "%-28s %6d" "Base cells removed" [dict size $removed_cells]]
puts $channel [format "%-28s %6d" "Base cells out of use" [llength $unused_cells]]
puts $channel [format "%-28s %6d" "Pins moved" [llength $eco_rewires]]
puts $channel [format "%-28s %6d" "Logic added and moved" [expr {$added + $moved}]]
puts $channel ""
dict for {name master} $removed_cells {
  puts $channel "removed $name $master"
}
foreach inst $new_flops {
  puts $channel "flop [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $unused_cells {
  puts $channel "unused [$inst getName] [[$inst getMaster] getName]"
}
close $channel
if {$added + $moved > $max_changes} {
  error "ECO: [expr {$added + $moved}] instances added or moved, over the limit of $max_changes"
}

# A revision that may move no base cell sets its own limit on moves
if {$max_moved ne "" && $moved > $max_moved} {
  error "ECO: $moved cells moved, over the limit of $max_moved"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Nets whose pins changed lose their wires. Global routing then routes
# them alone, and the detailed router takes the nets without wires.
set destroyed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt

set drc_report $layout_dir/7_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $drc_report]]]]
}
puts "Router violations: $violations"

if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $layout_dir/eco_antennas.rpt
}
global_connect

set spares_after [spare_state]
dict for {name state} $spares_before {
  if {![dict exists $spares_after $name] || [dict get $spares_after $name] ne $state} {
    error "ECO: spare cell $name was removed, moved or rewired"
  }
}
puts "ECO: [dict size $spares_before] spare cells left as placed"

write_db $layout_dir/eco_routed.odb
