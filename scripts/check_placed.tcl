# ------------------------------------------------------------------
# check_placed.tcl  Constraints, macros and supplies after placement
# ------------------------------------------------------------------
# Environment: CHECK_DEF, CHECK_SDC, CHECK_LIBS, CHECK_LOG, FLOW_HOME
# Each finding is printed on a line that starts with 'check_placed:'.

set platform $env(FLOW_HOME)/platforms/asap7
set faults 0

proc fault {text} {
    global faults
    incr faults
    puts "check_placed: FAIL $text"
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
    read_lef $platform/lef/$sram.lef
}
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The tree is not built yet. A name that matches nothing is a warning of
# the timer, which the caller finds in the log.
set ::clock_tree_built 0
read_sdc $env(CHECK_SDC)

set report [file rootname $env(CHECK_LOG)].setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $findings] > 0} {
    foreach line [lrange $findings 0 20] {
        puts "check_placed: $line"
    }
    fault "the timer's setup check found gaps in the constraints ($report)"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set core   [$block getCoreArea]
set grid   [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        fault "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fault "macro $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_placed: [llength $macros] macros"

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$unconnected > 0} {
    fault "$unconnected supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
        fault "supply net [$net getName] has no grid"
    }
}

puts "check_placed: [llength [$block getInsts]] instances, $faults faults"
if {$faults > 0} {
    exit 1
}
exit 0
