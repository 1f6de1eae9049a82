# ------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock leaf
# ------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------
# Loads of a net through buffers and inverters, which repair may have
# put on the shared QN nets. Each load comes with the count of inverters
# before it, since a scan input must see the flop's QN itself.
proc buffered_loads {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[buffered_loads $output [expr {$inversions + ($kind eq "INV")}]]
      }
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

proc chain_flops {chain} {
  set net [[$::block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set next {}
    set ended 0
    foreach load [buffered_loads $net] {
      lassign $load iterm inversions
      if {$inversions % 2} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $inst
      } elseif {[$inst getName] eq "scan_out_gate_$chain"} {
        set ended 1
      }
    }
    if {$ended} {
      return $flops
    }
    if {[llength $next] != 1 || [lsearch -exact $flops [lindex $next 0]] >= 0} {
      error "scan chain $chain breaks after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
}

# ------------------------------------------------------------------
# Clock leaf and arrival of each flop
# ------------------------------------------------------------------
proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc clock_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [get_property $pin arrival_max_rise]
}

# ------------------------------------------------------------------
# New order
# ------------------------------------------------------------------
# The ends stay. The flops between them are grouped by clock leaf, and
# the leaves by bands of clock arrival, from the latest band to the
# earliest, so that a step between bands launches later than it
# captures. Inside a band the leaves follow their mean height, up and
# down in turn, which keeps the steps short; inside a leaf the chain
# goes to the nearest flop next.
proc nearest_first {flops x y} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance {}
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    lassign [$inst getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

proc reordered {flops} {
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [clock_leaf $inst] $inst
  }
  set bands [dict create]
  dict for {leaf members} $groups {
    set arrival 0.0
    set height 0.0
    foreach inst $members {
      set arrival [expr {$arrival + [clock_arrival $inst]}]
      set height [expr {$height + [lindex [$inst getLocation] 1]}]
    }
    set band [expr {int(floor($arrival / [llength $members] / $::scan_reorder_band))}]
    dict lappend bands $band [list [expr {$height / [llength $members]}] $members]
  }
  set order [list [lindex $flops 0]]
  lassign [[lindex $flops 0] getLocation] x y
  set upward 1
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set leaves [lsort -real -index 0 [dict get $bands $band]]
    if {!$upward} {
      set leaves [lreverse $leaves]
    }
    foreach entry $leaves {
      set members [nearest_first [lindex $entry 1] $x $y]
      lappend order {*}$members
      lassign [[lindex $members end] getLocation] x y
    }
    set upward [expr {!$upward}]
  }
  lappend order [lindex $flops end]
  return $order
}

proc leaf_steps {flops} {
  set steps 0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    if {[clock_leaf $previous] ne [clock_leaf $inst]} {
      incr steps
    }
  }
  return $steps
}

# ------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------
set old_nets {}
set chain 0
while {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {
  set flops [chain_flops $chain]
  set order [reordered $flops]
  foreach inst [lrange $flops 1 end] {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  }
  puts [format "Scan chain %d: %5d flops, leaf changes %4d before and %4d after reordering" \
    $chain [llength $order] [leaf_steps $flops] [leaf_steps $order]]
  incr chain
}

# Buffers and inverters that fed only scan inputs are left without loads
set removed 0
set pending $old_nets
while {[llength $pending] > 0} {
  set next {}
  foreach net [lsort -unique $pending] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend next $input
    }
  }
  set pending $next
}
puts "Scan reorder: $removed buffers and inverters without loads removed"
