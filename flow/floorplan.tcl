# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins and taps
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
file mkdir $layout_dir

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_name

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid {direction up}} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round($steps) * $grid}]
}

# ------------------------------------------------------------------
# Cell area with scan flops
# ------------------------------------------------------------------
set cell_area  0.0
set flop_count 0
set scan_delta 0.0
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area  [expr {[to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]]}]
set inverter   [$db findMaster INVx2_ASAP7_75t_R]
set inverter_area [expr {[to_um [$inverter getWidth]] * [to_um [$inverter getHeight]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^DFF[HL]Q(N?)x} $name -> inverted]} {
    incr flop_count
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
    if {$inverted eq ""} {
      set scan_delta [expr {$scan_delta + $inverter_area}]
    }
  }
}
set buffer [$db findMaster $scan_buffer]
set tree_area [expr {$scan_tree_share * $flop_count * [to_um [$buffer getWidth]] * [to_um [$buffer getHeight]]}]
set scan_cell_area [expr {$cell_area + $scan_delta + $tree_area}]
puts [format "Cell area: %.1f um2 netlist, %.1f um2 with %d scan flops and the scan_en tree" \
  $cell_area $scan_cell_area $flop_count]

# ------------------------------------------------------------------
# Macros by column, west to east
# ------------------------------------------------------------------
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set flow_tables [macros_of fakeram_256x128]
set wheel_banks [macros_of fakeram_256x64]
set link_banks  [macros_of fakeram7_2048x39]
if {[llength $flow_tables] != 4 || [llength $wheel_banks] != 4 || [llength $link_banks] != 2} {
  error "expected 4 flow-table, 4 wheel and 2 page-link macros, found\
    [llength $flow_tables], [llength $wheel_banks] and [llength $link_banks]"
}
foreach label {FT0 FT1 FT2 FT3} name $flow_tables {
  puts [format "%-4s %s" $label $name]
}
foreach label {W0 W1 W2 W3} name $wheel_banks {
  puts [format "%-4s %s" $label $name]
}
foreach label {P0 P1} name $link_banks {
  puts [format "%-4s %s" $label $name]
}

# Each column: instances top to bottom, orientation, and what stands
# east of it (the next column, a logic channel or the core edge). The
# wheel column faces west into the engine channel and stands back to back
# with link bank 0, so the page-chain channel takes the wheel channel's
# width.
set columns [list \
  [list [lrange $flow_tables 0 1] R0 abutted] \
  [list [lrange $flow_tables 2 3] MY engine] \
  [list $wheel_banks              R0 abutted] \
  [list [lindex $link_banks 0]    MY page] \
  [list [lindex $link_banks 1]    R0 edge]]

proc master_size {inst_name} {
  set master [[$::block findInst $inst_name] getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Widths, heights and the area that macros and halos take from the core
set macro_width  0.0
set column_height 0.0
set blocked_area 0.0
set group_width  0.0
set group_height 0.0
set halo_sides   0
foreach column $columns {
  lassign $column names orient east
  set width 0.0
  set height 0.0
  foreach name $names {
    lassign [master_size $name] w h
    set width [expr {max($width, $w)}]
    set height [expr {$height + $h}]
  }
  set height [expr {$height + ([llength $names] - 1) * $macro_gap_y}]
  if {$east eq "abutted"} {
    set width [expr {$width + $macro_gap_x}]
  }
  set macro_width [expr {$macro_width + $width}]
  set column_height [expr {max($column_height, $height)}]
  set group_width [expr {$group_width + $width}]
  set group_height [expr {max($group_height, $height)}]
  if {$east ne "abutted"} {
    set halo_count [expr {$east eq "edge" ? 1 : 2}]
    incr halo_sides $halo_count
    set blocked_area [expr {$blocked_area + \
      ($group_width + $halo_count * $macro_halo_x) * ($group_height + 2 * $macro_halo_y)}]
    set group_width 0.0
    set group_height 0.0
  }
}

set channel_sum [tcl::mathop::+ {*}[dict values $channel_widths]]
set min_width [expr {$channel_sum + $macro_width + $halo_sides * $macro_halo_x}]
set min_height [expr {$column_height + 2 * $macro_halo_y + 2 * $column_clearance}]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
if {$core_width < $min_width || $core_height < $min_height} {
  error [format "core %.3f x %.3f um is below the %.2f x %.2f um that the macro columns need" \
    $core_width $core_height $min_width $min_height]
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set free_area   [expr {$core_width * $core_height - $blocked_area}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$core_height / $core_width}]]
puts [format "Expected utilization %.1f%% of %.1f um2 free of macros and halos (target %.0f%%)" \
  [expr {100.0 * $scan_cell_area / $free_area}] $free_area [expr {100.0 * $utilization_target}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site      $site_name
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------
# Spare width widens the logic channels in proportion to their minimum.
set channel_spans {}
set core_llx   $core_margin_x
set core_lly   $core_margin_y
set core_urx   [expr {$core_margin_x + $core_width}]
set core_ury   [expr {$core_margin_y + $core_height}]
set spare      [expr {$core_width - $min_width}]
proc channel_width {name} {
  set least [dict get $::channel_widths $name]
  return [expr {$least + $::spare * $least / $::channel_sum}]
}
set west_width [channel_width west]

# Macro origins: x on the site grid, y on the M4 track pitch so that the
# left-edge pins sit on tracks in N and FN.
set column_x   [expr {$core_llx + $west_width + $macro_halo_x}]
set macro_boxes {}
foreach column $columns {
  lassign $column names orient east
  set height 0.0
  set width  0.0
  foreach name $names {
    lassign [master_size $name] w h
    set height [expr {$height + $h}]
    set width  [expr {max($width, $w)}]
  }
  set height [expr {$height + ([llength $names] - 1) * $macro_gap_y}]
  if {$east eq "edge"} {
    set x [expr {$core_llx + [snap [expr {$core_urx - $width - $core_llx}] $macro_grid_x down]}]

    # Snapping moves this column off the channel's planned end, and the
    # mouth blockages must stay clear of the end caps at the real one.
    set channel [lindex [dict keys $channel_spans] end]
    set left    [lindex [dict get $channel_spans $channel] 0]
    dict set channel_spans $channel [list $left [expr {$x - $macro_halo_x}]]
  } else {
    set x [expr {$core_llx + [snap [expr {$column_x - $core_llx}] $macro_grid_x]}]
  }

  # Stacked heights and gaps are whole track pitches, so only the bottom
  # is snapped.
  set y [snap [expr {$core_lly + ($core_height - $height) / 2.0}] $macro_grid_y down]
  foreach name [lreverse $names] {
    lassign [master_size $name] w h
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend macro_boxes [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
    puts [format "Placed %-52s %-3s at %8.3f %8.3f" $name $orient $x $y]
    set y [expr {$y + $h + $macro_gap_y}]
  }
  set column_x [expr {$x + $width}]
  if {$east eq "abutted"} {
    set column_x [expr {$column_x + $macro_gap_x}]
  }
  if {[dict exists $channel_widths $east]} {
    set left [expr {$column_x + $macro_halo_x}]
    set column_x [expr {$column_x + 2 * $macro_halo_x + [channel_width $east]}]
    dict set channel_spans $east [list $left [expr {$column_x - $macro_halo_x}]]
    puts [format "Channel %-7s %7.3f to %7.3f um" $east $left [expr {$column_x - $macro_halo_x}]]
  }
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

# ------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------
# The placer fills macro channels to their ends, and routes leaving a
# channel then overflow there. The density of its last rows is capped,
# clear of the end caps, which the legalizer refuses under a blockage.
set column_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set column_top    [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set tap_width [to_um [[$db findMaster $tap_master] getWidth]]
foreach {name span} $channel_spans {
  lassign $span left right
  set x1 [expr {$left + 2 * $tap_width}]
  set x2 [expr {$right - 2 * $tap_width}]
  foreach {y1 y2} [list $column_bottom [expr {$column_bottom + $mouth_depth}] \
                        [expr {$column_top - $mouth_depth}] $column_top] {
    set mouth [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $mouth setMaxDensity $mouth_max_density
  }
}

# ------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set strip_box   [lindex $macro_boxes end]
set strip_lly   [expr {[lindex $strip_box 1] - $macro_halo_y}]
set strip_ury   [expr {[lindex $strip_box 3] + $macro_halo_y}]

# clk enters below the engine channel, where the coarse gates and the
# root of the tree sit.
set clock_x     [expr {[tcl::mathop::+ {*}[dict get $channel_spans engine]] / 2.0}]

set_io_pin_constraint -pin_names [ports_matching [dict get $pin_edges west]] -region left:*
set_io_pin_constraint -pin_names [ports_matching {rtx_*}] \
  -region right:[format %.3f-%.3f $strip_ury [expr {$core_ury - $pin_corner_keepout}]]
set_io_pin_constraint -pin_names [ports_matching {rel_*}] \
  -region right:[format %.3f-%.3f [expr {$core_lly + $pin_corner_keepout}] $strip_lly]
set_io_pin_constraint -pin_names {clk} \
  -region bottom:[format %.3f-%.3f [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]

# Each core scan chain covers one eighth of the width, west to east, and
# has its two pins below it.
set eighth [expr {$core_width / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set x1 [expr {$core_llx + $chain * $eighth}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
    -region bottom:[format %.3f-%.3f $x1 [expr {$x1 + $eighth}]]
}
set south_ports {}
foreach name [ports_matching [dict get $pin_edges south]] {
  if {$name ne "clk" && ![regexp {^scan_(in|out)\[[0-7]\]$} $name]} {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# A layout that replaces a part in place takes the part's pins, box for
# box, from the pin list of its floorplan. The placer would move them
# with the netlist.
if {$pin_reference eq ""} {
  place_pins \
    -hor_layers       $pin_hor_layer \
    -ver_layers       $pin_ver_layer \
    -corner_avoidance $pin_corner_keepout
} else {
  set tech   [$db getTech]
  set source [open $pin_reference]
  set lines  {}
  foreach line [split [read $source] "\n"] {
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $source

  # A narrower derivative keeps the west pins where they are and moves the
  # east pins with the east edge. The south pins keep their order west to
  # east. Each is mapped from the part's core span to this one, which keeps
  # every scan pin pair below its eighth and clk below the engine channel,
  # and goes to the nearest track of its layer at least two tracks east of
  # the pin before it, the pin placer's spacing in the part, clear of the
  # corners.
  set reference_width [tcl::mathfunc::max {*}[lmap line $lines {lindex $line 4}]]
  set die_xmax [[$block getDieArea] xMax]
  if {$reference_width != $die_xmax} {
    lassign $part_core_x part_llx part_urx
    set scale     [expr {$core_width / ($part_urx - $part_llx)}]
    set part_llx  [expr {round($part_llx * $dbu)}]
    set core_left [expr {round($core_llx * $dbu)}]
    set keepout   [expr {round($pin_corner_keepout * $dbu)}]
    set shift [expr {$die_xmax - $reference_width}]
    set south {}
    set moved {}
    foreach line $lines {
      lassign $line name layer_name x1 y1 x2 y2 status
      if {$x2 == $reference_width} {
        set line [list $name $layer_name [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 $status]
      } elseif {$y1 == 0} {
        lappend south $line
        continue
      }
      lappend moved $line
    }
    set last_track -2
    foreach line [lsort -integer -index 2 $south] {
      lassign $line name layer_name x1 y1 x2 y2 status
      set grid   [$block findTrackGrid [$tech findLayer $layer_name]]
      set tracks [$grid getGridX]
      set half   [expr {($x2 - $x1) / 2}]
      set target [expr {round($core_left + double($x1 + $half - $part_llx) * $scale)}]
      set target [expr {max($target, $keepout + $half)}]
      set track  [expr {$last_track + 2}]
      while {$track + 1 < [llength $tracks] && [lindex $tracks $track] < $target} {
        incr track
      }
      set previous [lindex $tracks [expr {$track - 1}]]
      if {$track > $last_track + 2 && $previous >= $keepout + $half && \
          $target - $previous < [lindex $tracks $track] - $target} {
        incr track -1
      }
      # A core scan pin keeps below its own eighth: the nearest track to a
      # pin at the eighth's east end can lie past it by less than a track.
      if {[regexp {^scan_(in|out)\[([0-7])\]$} $name -> kind chain]} {
        set east [expr {int(floor(($core_llx + ($chain + 1) * $eighth) * $dbu))}]
        while {[lindex $tracks $track] > $east && $track > $last_track + 2} {
          incr track -1
        }
        if {[lindex $tracks $track] > $east} {
          error "scan pin $name finds no track below its eighth"
        }
      }
      set centre [lindex $tracks $track]
      if {$centre + $half > $die_xmax - $keepout} {
        error "south pin $name finds no track on $layer_name clear of the corner"
      }
      lappend moved [list $name $layer_name [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2 $status]
      set last_track $track
    }
    set lines $moved
    puts [format "Pins: east pins moved %.3f um, %d south pins spread over the narrower edge" \
      [to_um $shift] [llength $south]]
  }

  set boxes 0
  foreach line $lines {
    lassign $line name layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pin $name on $layer_name in $pin_reference has no port or layer here"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
    incr boxes
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
      error "port [$bterm getName] has no pin in $pin_reference"
    }
  }
  puts "Pins: $boxes boxes from $pin_reference"
}

# Pin list, one box a line in database units, for a layout that replaces
# this one
set pin_list [open $layout_dir/1_floorplan_pins.txt w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pin_list [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
    }
  }
}
close $pin_list

write_db $layout_dir/1_floorplan.odb
