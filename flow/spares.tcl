# ------------------------------------------------------------------
# spares.tcl  Spare-cell clusters over the placed logic
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout_dir/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ------------------------------------------------------------------
# Placed logic and unit registers
# ------------------------------------------------------------------
set logic_cells {}
set unit_registers [dict create]
foreach {unit prefixes} $spare_units {
  dict set unit_registers $unit {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set location [centre $inst]
  lappend logic_cells $location
  if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set name [plain_name $inst]
  foreach {unit prefixes} $spare_units {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict lappend unit_registers $unit $location
      }
    }
  }
}
puts [format "Spares: %d placed logic cells" [llength $logic_cells]]
dict for {unit registers} $unit_registers {
  if {[llength $registers] == 0} {
    error "unit $unit has no registers"
  }
}

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------
# Rows by height, each with its segments, and the cells that the
# legalizer can't move (taps, end caps, macros) as used spans.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set used [dict create]
proc mark_used {x1 y1 x2 y2} {
  foreach y [dict keys $::rows] {
    if {$y < $y2 && $y + $::row_height > $y1} {
      dict lappend ::used $y [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} {
    set box [$inst getBBox]
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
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
set column_x [expr {([tcl::mathfunc::max {*}[macro_edges fakeram_256x128 east]] \
                   + [tcl::mathfunc::min {*}[macro_edges fakeram_256x64 west]]) / 2}]
lassign $spare_gate_keepout keepout_x keepout_y
mark_used [expr {$column_x - [to_dbu $keepout_x]}] [expr {$middle_y - [to_dbu $keepout_y]}] \
          [expr {$column_x + [to_dbu $keepout_x]}] [expr {$middle_y + [to_dbu $keepout_y]}]

proc span_free {y x1 x2} {
  set inside 0
  foreach segment [dict get $::rows $y] {
    lassign $segment left right
    if {$x1 >= $left && $x2 <= $right} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::used $y]} {
    foreach span [dict get $::used $y] {
      lassign $span left right
      if {$x1 < $right && $x2 > $left} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y x} {
  foreach segment [dict get $::rows $y] {
    lassign $segment left right orient
    if {$x >= $left && $x < $right} {
      return $orient
    }
  }
  error "no row at $x $y"
}

# ------------------------------------------------------------------
# Cluster layout
# ------------------------------------------------------------------
# The cells of one cluster are dealt to spare_rows stacked rows, widest
# first, each to the row with the least width so far.
set cluster_cells {}
foreach {type master count tie} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list ${type}_$index $master $tie]
  }
}
lappend cluster_cells [list tiehi $spare_tie_high {}] [list tielo $spare_tie_low {}]

set row_cells  [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0]
foreach cell [lsort -decreasing -integer -index 3 [lmap cell $cluster_cells {
  set master [$db findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    error "no master [lindex $cell 1]"
  }
  list {*}$cell [$master getWidth]
}]] {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}

# Tie loads against the fanout limit
set tie_loads [dict create high 0 low 0]
foreach cell $cluster_cells {
  lassign $cell label master_name tie
  if {$tie eq {}} {
    continue
  }
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      dict incr tie_loads $tie
    }
  }
}
dict for {tie loads} $tie_loads {
  if {$loads > $max_fanout} {
    error "the tie-$tie cell of a cluster would drive $loads inputs, over the fanout limit of $max_fanout"
  }
}
puts [format "Spares: tie loads %d high and %d low, limit %d" \
  [dict get $tie_loads high] [dict get $tie_loads low] $max_fanout]

set cluster_width [tcl::mathfunc::max {*}$row_widths]
puts [format "Spares: clusters of %d cells, %.3f um wide over %d rows" \
  [llength $cluster_cells] [to_um $cluster_width] $spare_rows]

# Nearest free spot to a target, as the lower-left corner on the site grid
proc find_spot {target_x target_y} {
  set best {}
  foreach y [lsort -integer -index 1 [lmap y [dict keys $::rows] {
    list $y [expr {abs($y + $::spare_rows * $::row_height / 2 - $target_y)}]
  }]] {
    set y [lindex $y 0]
    set stack [expr {$y + ($::spare_rows - 1) * $::row_height}]
    if {![dict exists $::rows $stack]} {
      continue
    }
    set dy [expr {abs($y + $::spare_rows * $::row_height / 2 - $target_y)}]
    if {$best ne {} && $dy >= [lindex $best 2]} {
      break
    }
    set origin [lindex [lindex [dict get $::rows $y] 0] 0]
    set start [expr {$origin + round(($target_x - $::cluster_width / 2 - $origin) / double($::site_width)) * $::site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      set x [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $::site_width}]
      set distance [expr {$dy + abs($x + $::cluster_width / 2 - $target_x)}]
      if {$best ne {} && $distance >= [lindex $best 2]} {
        if {$step % 2} {
          break
        }
        continue
      }
      set free 1
      for {set row 0} {$row < $::spare_rows} {incr row} {
        if {![span_free [expr {$y + $row * $::row_height}] $x [expr {$x + $::cluster_width}]]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $x $y $distance]
      }
    }
  }
  if {$best eq {}} {
    error "no free spot for a cluster near [to_um $target_x] [to_um $target_y]"
  }
  return $best
}

# ------------------------------------------------------------------
# Cluster insertion
# ------------------------------------------------------------------
set clusters {}
set spare_insts {}
set spare_flops {}
set tie_nets {}

proc add_cluster {target_x target_y reason} {
  set index [llength $::clusters]
  set name  $::spare_prefix$index
  lassign [find_spot $target_x $target_y] x y
  set nets [dict create \
    high [odb::dbNet_create $::block ${name}_high] \
    low  [odb::dbNet_create $::block ${name}_low]]
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set row_y [expr {$y + $row * $::row_height}]
    set cell_x $x
    foreach cell [lindex $::row_cells $row] {
      lassign $cell label master_name tie width
      set master [$::db findMaster $master_name]
      set inst [odb::dbInst_create $::block $master ${name}_$label]
      $inst setOrient [row_orient $row_y $cell_x]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + $width}]
      if {$label eq "tiehi"} {
        [$inst findITerm H] connect [dict get $nets high]
      } elseif {$label eq "tielo"} {
        [$inst findITerm L] connect [dict get $nets low]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect [dict get $nets $tie]
          }
        }
      }
      if {[$master isSequential]} {
        lappend ::spare_flops $inst
      } else {
        lappend ::spare_insts $inst
      }
    }
  }
  lappend ::tie_nets {*}[dict values $nets]
  mark_used $x $y [expr {$x + $::cluster_width}] [expr {$y + $::spare_rows * $::row_height}]
  set centre [list [expr {$x + $::cluster_width / 2}] [expr {$y + $::spare_rows * $::row_height / 2}]]
  lappend ::clusters $centre
  puts [format "Spares: cluster %-3d at %7.2f %7.2f um, %s" $index \
    [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] $reason]
}

# ------------------------------------------------------------------
# Clusters on the window grid
# ------------------------------------------------------------------
# Each cluster goes to the centroid of its window's cells, so the
# clusters stand in the logic rather than on the macros.
set pitch_x [to_dbu $spare_pitch_x]
set pitch_y [to_dbu $spare_pitch_y]
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch_y))}]
set windows [dict create]
foreach location $logic_cells {
  lassign $location x y
  set column [expr {min($columns - 1, ($x - [$core xMin]) / $pitch_x)}]
  set line   [expr {min($lines - 1, ($y - [$core yMin]) / $pitch_y)}]
  dict lappend windows [list $column $line] $location
}

proc centroid {locations} {
  set sum_x 0
  set sum_y 0
  foreach location $locations {
    lassign $location x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $locations]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach key [lsort -dictionary [dict keys $windows]] {
  set cells [dict get $windows $key]
  set count [llength $cells]
  if {$count < $spare_cells_least} {
    continue
  }
  add_cluster {*}[centroid $cells] "window $key, $count cells"
}

# ------------------------------------------------------------------
# Clusters for uncovered units
# ------------------------------------------------------------------
proc nearest_cluster {location} {
  lassign $location x y
  set best {}
  foreach cluster $::clusters {
    lassign $cluster cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc farthest_register {registers} {
  set worst {}
  foreach location $registers {
    set distance [nearest_cluster $location]
    if {$worst eq {} || $distance > [lindex $worst 0]} {
      set worst [list $distance $location]
    }
  }
  return $worst
}

set limit [to_dbu $spare_distance]
dict for {unit registers} $unit_registers {
  for {set added 0} {$added < 8} {incr added} {
    lassign [farthest_register $registers] distance location
    if {$distance <= $limit} {
      break
    }
    set uncovered [lmap register $registers {
      expr {[nearest_cluster $register] > $limit ? $register : [continue]}
    }]
    add_cluster {*}[centroid $uncovered] "unit $unit, [llength $uncovered] registers beyond [to_um $limit] um"
  }
}

# ------------------------------------------------------------------
# Supplies, legalization and hold
# ------------------------------------------------------------------
# Spares are connected before they are held, since a dont_touch cell
# refuses new connections. The flops stay free, because the tree builder
# stops on a dont_touch flop; their tied clock keeps them off the tree.
global_connect
detailed_placement
check_placement -verbose

foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
set by_master [dict create]
foreach inst [concat $spare_insts $spare_flops] {
  dict incr by_master [[$inst getMaster] getName]
}
set total [expr {[llength $spare_insts] + [llength $spare_flops]}]
puts [format "Spares: %d clusters, %d cells, %.2f%% of %d placed logic cells" [llength $clusters] \
  $total [expr {100.0 * $total / [llength $logic_cells]}] [llength $logic_cells]]
dict for {master count} $by_master {
  puts [format "  %-24s %5d" $master $count]
}
puts "Largest distance from a register to a cluster, limit $spare_distance um:"
dict for {unit registers} $unit_registers {
  lassign [farthest_register $registers] distance location
  puts [format "  %-12s %5d registers %6.1f um" $unit [llength $registers] [to_um $distance]]
  if {$distance > $limit} {
    error "unit $unit has a register [to_um $distance] um from the nearest cluster"
  }
}

write_db  $layout_dir/4_spares.odb
write_def $layout_dir/4_spares.def
