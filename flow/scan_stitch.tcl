# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location and scan_en tree
# ------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------
# Follows buffers, inverters and clock gates back to the clock port.
proc clock_port {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    error "scan flop [$inst getName] is clocked from '$port', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
# A chain climbs the west half of its slice and comes back down the east
# half, so both ends lie near its pins on the south edge.
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set up    [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [lmap flop [concat $up $down] {lindex $flop 0}]
}

set chains [dict create]
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_clk}]
  set last  [expr {($chain + 1) * $total / $scan_chains_clk - 1}]
  dict set chains $chain [serpentine [lrange $core_flops $first $last]]
}
if {[dict exists $domains pclk]} {
  dict set chains $scan_chain_pclk [serpentine [dict get $domains pclk]]
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The netlist ties the scan output low, through a buffer or not. That
  # driver is removed back to the first net with other loads.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  # The last flop of a chain may have no reset, so the scan output is
  # gated with scan_mode to stay low in functional mode. scan_mode is held
  # by case analysis in both modes, so the gate adds no timing path.
  # Port buffering skips nets that case analysis holds, so the gate gets
  # its own output buffer here.
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_mode]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$chain]
  set driven [odb::dbNet_create $block scan_out_driven_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $driven
  $bterm connect $driven
  lassign [[lindex $flops end] getLocation] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Scan chain %d: %5d flops on %-4s from %s to %s" $chain [llength $flops] \
    [clock_port [[[lindex $flops 0] findITerm CLK] getNet]] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# ------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------
# Loads are split in halves along the longer side until each group fits
# one buffer; each level of buffers is grouped the same way.
proc location_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [location_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
                 [location_groups [lrange $items $half end] $limit]]
}

# Timing-driven placement buffers scan_en as a data net. Those buffers and
# inverters are taken out and every load returns to the port first.
proc enable_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      set inverting [string match *INV* [[$inst getMaster] getName]]
      lappend ::enable_buffers $inst
      if {$output ne "NULL"} {
        lappend ::enable_nets $output
        lappend loads {*}[enable_loads $output [expr {$parity ^ $inverting}]]
      }
    } elseif {$parity} {
      error "[$inst getName] sees scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set scan_enable    [port_net scan_en]
set enable_buffers {}
set enable_nets    {}
set enable_pins    [enable_loads $scan_enable 0]
foreach inst $enable_buffers {
  odb::dbInst_destroy $inst
}
foreach net $enable_nets {
  odb::dbNet_destroy $net
}
set loads {}
foreach iterm $enable_pins {
  $iterm connect $scan_enable
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $iterm $x $y]
}
puts "scan_en: [llength $enable_buffers] placement buffers removed, [llength $loads] loads"

# Loads are grouped by location, a buffer drives each group, and the
# buffers are grouped again until the port drives few enough.
proc buffer_tree {root prefix loads fanout {upper_buffer ""}} {
  set master [$::db findMaster $::scan_buffer]
  set level 0
  while {[llength $loads] > $fanout} {
    if {$level > 0 && $upper_buffer ne ""} {
      set master [$::db findMaster $upper_buffer]
    }
    set next {}
    set index 0
    foreach group [location_groups $loads $fanout] {
      set net  [odb::dbNet_create $::block ${prefix}_${level}_$index]
      set inst [odb::dbInst_create $::block $master ${prefix}_buffer_${level}_$index]
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect $net
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      lassign [lmap axis {1 2} {
        expr {round(([tcl::mathfunc::max {*}[lmap item $group {lindex $item $axis}]] + \
                     [tcl::mathfunc::min {*}[lmap item $group {lindex $item $axis}]]) / 2.0)}
      }] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
      incr index
    }
    puts "$prefix level $level: $index buffers"
    set loads $next
    incr level
  }
}

buffer_tree $scan_enable scan_en $loads $scan_fanout

# scan_mode reaches every clock gate's test pin and the scan output gates.
# Case analysis holds it in both modes, so design repair leaves its nets
# alone. These pins leave the buffers that synthesis gave them and hang on
# a tree of their own, built like the scan_en tree.
set scan_mode_net [port_net scan_mode]
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set iterm [$inst findITerm SE]
  } elseif {[string match scan_out_gate_* [$inst getName]]} {
    set iterm [$inst findITerm B]
  } else {
    continue
  }
  $iterm disconnect
  $iterm connect $scan_mode_net
  lassign [$inst getLocation] x y
  lappend loads [list $iterm $x $y]
}
puts "scan_mode: [llength $loads] test pins"
buffer_tree $scan_mode_net scan_mode $loads $scan_mode_fanout $scan_mode_upper_buffer
global_connect
