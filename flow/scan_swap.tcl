# ------------------------------------------------------------------
# scan_swap.tcl  Swap flops for scan flops
# ------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------
# Synchronizer stages and the input ready flops stay plain, and so does
# every flop with an asynchronous reset, since no scan flop has one.
set swapped     {}
set kept        {}
set asynchronous {}
set no_twin     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend asynchronous $name
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge inverted drive flavor]} {
    lappend no_twin $name
    continue
  }
  set keep 0
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }
  lappend swapped [list $inst $edge $inverted [expr {min($drive, 3)}] $flavor]
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------
# The scan flops have QN only. A flop with Q gets an inverter behind QN,
# so its function stays and its chain bit is inverted.
foreach entry $swapped {
  lassign $entry old edge inverted drive flavor
  set name    [$old getName]
  set master  [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set new     [odb::dbInst_create $block $master ${name}_scan]
  $new setOrient    [$old getOrient]
  $new setLocation  {*}[$old getLocation]

  [$new findITerm CLK] connect [[$old findITerm CLK] getNet]
  [$new findITerm D]   connect [[$old findITerm D] getNet]
  [$new findITerm SE]  connect $scan_enable
  if {$inverted eq "N"} {
    set output [[$old findITerm QN] getNet]
    [$new findITerm QN] connect $output
  } else {
    set output [odb::dbNet_create $block ${name}_qn]
    [$new findITerm QN] connect $output
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${name}_q_inverter]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [[$old findITerm Q] getNet]
  }

  odb::dbInst_destroy $old
  $new rename $name
}
global_connect

puts "Scan swap: [llength $swapped] flops swapped, [llength $kept] kept by name,\
  [llength $asynchronous] with an asynchronous reset, [llength $no_twin] without a scan twin"
foreach {reason names} [list name $kept reset $asynchronous twin $no_twin] {
  foreach name [lsort -dictionary $names] {
    puts [format "  plain %-6s %-60s %s" $reason $name [[[$block findInst $name] getMaster] getName]]
  }
}

# ------------------------------------------------------------------
# Clock gate test pins
# ------------------------------------------------------------------
# Synthesis ties the test pin of the gates it infers low. scan_mode must
# open every gate in shift, as it does the coarse gates of the RTL, so
# each of those pins moves to the scan_mode net. Tie cells left without
# a load are removed.
set scan_mode [[$block findBTerm scan_mode] getNet]
if {$scan_mode eq "NULL"} {
  error "port scan_mode drives no net"
}
set gates_moved 0
set gates_kept  0
set old_nets    {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_mode} {
    incr gates_kept
    continue
  }
  if {$net ne "NULL"} {
    $test_pin disconnect
    if {[lsearch -exact $old_nets $net] < 0} {
      lappend old_nets $net
    }
  }
  $test_pin connect $scan_mode
  incr gates_moved
}

set ties_removed 0
foreach net $old_nets {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads   0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  set driver [lindex $drivers 0]
  if {$loads == 0 && [llength $drivers] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
puts "Clock gates: $gates_moved test pins moved to scan_mode, $gates_kept already on it,\
  $ties_removed tie cells removed"

write_db $layout_dir/3_scan_swap.odb
