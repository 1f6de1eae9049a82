# ------------------------------------------------------------------
# overview_picture.tcl  Units, macros and data flow of the layout
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc centre {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------
# Display
# ------------------------------------------------------------------
# Every layer is off, which takes out the signal routes, the power grid,
# the pin shapes and the macro obstructions, and leaves the cells and the
# macro outlines. The halos' placement blockages are drawn hatched at this
# scale and would cover the macro labels.
gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Blockages/*"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# ------------------------------------------------------------------
# Unit classes
# ------------------------------------------------------------------
# Each class: the units of spare_units that it joins, its highlight group,
# the colour of that group and its caption. The viewer fixes the colours
# of its groups, and the captions repeat them.
set classes {
  ingress  {ingress}               1   #ffff00  "ingress"
  engine0  {bank0}                 0   #00ff00  "engine 0"
  engine1  {bank1}                 2   #00ffff  "engine 1"
  engine2  {bank2}                 3   #ff00ff  "engine 2"
  engine3  {bank3}                 8   #ffa500  "engine 3"
  wheel    {wheel}                 4   #ff0000  "wheel, tick"
  page     {page_chain}            12  #ffc0cb  "page chain"
  egress   {egress}                10  #bfff00  "egress"
  apb      {apb counters control}  7   #0000ff  "APB, counters, clock control"
}
set flow_classes {ingress engine0 engine1 engine2 engine3 wheel page egress}

set prefix_class {}
foreach {class units group colour caption} $classes {
  set group_of($class)   $group
  set colour_of($class)  $colour
  set caption_of($class) $caption
  set cell_x($class)     {}
  foreach unit $units {
    foreach prefix [dict get $spare_units $unit] {
      lappend prefix_class $prefix $class
    }
  }
}

# ------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------
# Registers and macros carry their unit in their names, but the netlist
# is flat. Other logic takes the class of the register or macro that it
# feeds, and logic that feeds none takes that of its driver.
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE"} {
    continue
  }
  set name [plain_name $inst]
  foreach {prefix class} $prefix_class {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set class_of($inst) $class
      lappend queue $inst
      break
    }
  }
}
set seeds $queue

# Back through the drivers
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[info exists class_of($source)] || [[$source getMaster] getType] ne "CORE"} {
        continue
      }
      set class_of($source) $class_of($inst)
      lappend next $source
    }
  }
  set queue $next
}

# Forward to the loads
set queue $seeds
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set target [$sink getInst]
        if {[info exists class_of($target)] || [[$target getMaster] getType] ne "CORE"} {
          continue
        }
        set class_of($target) $class_of($inst)
        lappend next $target
      }
    }
  }
  set queue $next
}

# Highlights, where cells of no class keep the viewer's grey
set unassigned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![info exists class_of($inst)]} {
    incr unassigned
    continue
  }
  set class $class_of($inst)
  gui::highlight_inst [$inst getName] $group_of($class)
  lappend cell_x($class) [lindex [centre [$inst getBBox]] 0]
}
foreach {class units group colour caption} $classes {
  if {[llength $cell_x($class)] == 0} {
    error "class $class has no cells"
  }
  set centre_x($class) [expr {[tcl::mathop::+ {*}$cell_x($class)] / [llength $cell_x($class)]}]
  puts [format "Overview: %-8s %6d cells, centre at x %6.1f um" $class [llength $cell_x($class)] $centre_x($class)]
}
puts "Overview: $unassigned cells of no class"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Tag and kind of each macro master
set macro_roles {
  fakeram_256x128  {FT      "flow table"}
  fakeram_256x64   {W       "wheel"}
  fakeram7_2048x39 {"link " "page links"}
}

set spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $macro_roles [$master getName]] || ![regexp {\[([0-9]+)\]} [plain_name $inst] -> index]} {
    error "macro [plain_name $inst] of [$master getName] has no role"
  }
  lassign [dict get $macro_roles [$master getName]] tag kind
  set box [$inst getBBox]
  lassign [centre $box] x y
  add_label -position [list $x [expr {$y + 1.0}]] -anchor "bottom center" -color white -size 13 "$tag$index"
  add_label -position [list $x [expr {$y - 1.0}]] -anchor "top center" -color #a0a0a0 -size 8 $kind
  lappend spans [list [expr {[to_um [$box xMin]] - $macro_halo_x}] [expr {[to_um [$box xMax]] + $macro_halo_x}]]
}

# Columns and channels, west to east
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {[llength $columns] > 0 && $low <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
  } else {
    lappend columns [list $low $high]
  }
}
set regions {}
set edge [to_um [$core xMin]]
foreach column $columns {
  lassign $column low high
  if {$low - $edge > 1.0} {
    lappend regions [list $edge $low]
  }
  lappend regions $column
  set edge $high
}
if {[to_um [$core xMax]] - $edge > 1.0} {
  lappend regions [list $edge [to_um [$core xMax]]]
}

# ------------------------------------------------------------------
# Frame
# ------------------------------------------------------------------
lassign [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]] \
  die_x0 die_y0 die_x1 die_y1
set margin_west  18.0
set margin_east  18.0
set margin_north 17.0
set margin_south 15.0
set line_pitch   4.0

# ------------------------------------------------------------------
# Data flow
# ------------------------------------------------------------------
# Flow classes are grouped by the region that holds most of their cells.
# Each group is captioned above the mean centre of its classes, and arrows
# join the groups from west to east.
set captioned {}
foreach class $flow_classes {
  set best  -1
  set most  -1
  set index 0
  foreach region $regions {
    lassign $region low high
    set inside 0
    foreach x $cell_x($class) {
      if {$x >= $low && $x < $high} {
        incr inside
      }
    }
    if {$inside > $most} {
      set best  $index
      set most  $inside
    }
    incr index
  }
  dict lappend captioned $best $class
}

# Captions and arrows
set middle_y [expr {$die_y1 + $margin_north / 2}]
set previous ""
foreach index [lsort -integer [dict keys $captioned]] {
  set stack [dict get $captioned $index]
  set x 0.0
  foreach class $stack {
    set x [expr {$x + $centre_x($class) / [llength $stack]}]
  }
  set y [expr {$middle_y + ([llength $stack] - 1) * $line_pitch / 2}]
  foreach class $stack {
    add_label -position [list $x $y] -anchor "center" -color $colour_of($class) -size 10 $caption_of($class)
    set y [expr {$y - $line_pitch}]
  }
  if {$previous ne ""} {
    add_label -position [list [expr {($previous + $x) / 2}] $middle_y] -anchor "center" -color white -size 12 "\u27f6"
  }
  set previous $x
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# One tick for each pin, and an arrow and caption for each group on the
# west and east edges
set tick_colour #c0c0c0
foreach {side patterns} $pin_edges {
  foreach pattern $patterns {
    set along {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [plain_name $bterm]]} {
        continue
      }
      lassign [centre [$bterm getBBox]] x y
      switch $side {
        west {
          add_label -position [list [expr {$die_x0 - 0.3}] $y] -anchor "right center" -color $tick_colour -size 5 "\u2014"
          lappend along $y
        }
        east {
          add_label -position [list [expr {$die_x1 + 0.3}] $y] -anchor "left center" -color $tick_colour -size 5 "\u2014"
          lappend along $y
        }
        south {
          add_label -position [list $x [expr {$die_y0 - 0.3}]] -anchor "top center" -color $tick_colour -size 5 "|"
          lappend along $x
        }
      }
    }
    if {[llength $along] == 0} {
      error "no pins match $pattern"
    }
    set along  [lsort -real $along]
    set middle [expr {([lindex $along 0] + [lindex $along end]) / 2}]
    set name   [string toupper [string trimright $pattern "_*"]]
    switch $side {
      west {
        add_label -position [list [expr {$die_x0 - 2.0}] $middle] -anchor "right center" -color white -size 10 "$name \u27f6"
      }
      east {
        add_label -position [list [expr {$die_x1 + 2.0}] $middle] -anchor "left center" -color white -size 10 "\u27f6 $name"
      }
    }
  }
}

# South edge
set middle_x [expr {($die_x0 + $die_x1) / 2}]
add_label -position [list $middle_x [expr {$die_y0 - 3.0}]] -anchor "top center" -color white -size 10 \
  "\u2191 APB, clk, pclk, resets, scan \u2191"

# ------------------------------------------------------------------
# Key
# ------------------------------------------------------------------
set key_y [expr {$die_y0 - 3.0 - $line_pitch - 0.5}]
add_label -position [list [expr {$die_x0 + 2.0}] $key_y] -anchor "top left" -color $colour_of(apb) -size 10 "\u25a0"
add_label -position [list [expr {$die_x0 + 6.0}] $key_y] -anchor "top left" -color white -size 10 $caption_of(apb)
add_label -position [list [expr {$die_x1 - 2.0}] $key_y] -anchor "top right" -color #a0a0a0 -size 10 \
  "grey: clock tree and gates, scan tree, spare cells"

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------
set picture [setting_from_env OVERVIEW_PICTURE doc/images/quirpon_rts_overview.png]
set picture_width 800
set area [list [expr {$die_x0 - $margin_west}] [expr {$die_y0 - $margin_south}] \
               [expr {$die_x1 + $margin_east}] [expr {$die_y1 + $margin_north}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $picture_width}]
# The viewer only warns when it cannot write the image, so an old picture
# is removed first and a missing one stops the run.
file mkdir [file dirname $picture]
if {[file isfile $picture]} {
  file delete $picture
}
save_image -area $area -resolution $resolution $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
