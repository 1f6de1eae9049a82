# ------------------------------------------------------------------
# report_hold_causes.tcl  Hold buffers of a layout by cause
# ------------------------------------------------------------------
# The class report runs first, prints its own table and leaves the class
# of every buffer in cell_classes.
source [file join [file dirname [info script]] report_hold_cells.tcl]

set fast_scenes {fast scan_fast}
set list_paths  [expr {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""}]

# ------------------------------------------------------------------
# Timing queries
# ------------------------------------------------------------------
proc picoseconds {seconds} {
  return [expr {1e12 * $seconds}]
}

proc timing_object {name} {
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      return $port
    }
  }
  return [get_pins $name]
}

proc is_port {name} {
  return [expr {[string first / $name] < 0 && [get_ports -quiet $name] ne ""}]
}

# Worst early path through a pin in one scene, optionally pinned to the
# start and end of an earlier query
proc worst_path_end {scene through {start ""} {end ""}} {
  set options [list -through [get_pins $through] -path_delay min -scenes $scene -group_path_count 1]
  if {$start ne ""} {
    if {[is_port $start]} {
      lappend options -from [get_ports $start]
    } else {
      lappend options -from [get_cells [owner $start]]
    }
  }
  if {$end ne ""} {
    lappend options -to [timing_object $end]
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc clock_edge_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

proc clock_pin_of {inst_name} {
  foreach pin_name {CLK clk} {
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {$pin ne ""} {
      return $pin
    }
  }
  error "no clock pin on $inst_name"
}

# A port's input delay is counted from the reference pin that the port
# budgets name, so the launch time is read off the report: the time of
# the external delay line and the pin on the line above it.
proc port_launch {start through end scene} {
  with_output_to_variable text [list report_checks -from [get_ports $start] \
    -through [get_pins $through] -to [timing_object $end] -path_delay min \
    -scenes $scene -format full_clock_expanded -digits 3]
  set previous ""
  foreach line [split $text "\n"] {
    if {[regexp {([-0-9.]+)\s+[v^]\s+input external delay} $line -> time]} {
      if {![regexp {[v^] (\S+) \(} $previous -> reference]} {
        set reference $start
      }
      return [list $time $reference]
    }
    set previous $line
  }
  error "no input delay on the path from $start through $through in scene $scene"
}

# Launch and capture of one path in ps: slack, hold time, reconvergence
# credit, capture clock arrival, launch time and its pin
proc path_figures {path_end scene through} {
  set start [get_full_name [$path_end startpoint]]
  set end   [get_full_name [$path_end endpoint]]
  if {[is_port $start]} {
    lassign [port_launch $start $through $end $scene] launch reference
  } else {
    set pin [clock_pin_of [owner $start]]
    set launch [lindex [clock_edge_arrival $pin $scene] 0]
    set reference [get_full_name $pin]
  }
  return [dict create \
    start     $start \
    end       $end \
    role      [$path_end check_role] \
    clock     [get_name [$path_end target_clk]] \
    slack     [picoseconds [$path_end slack]] \
    margin    [picoseconds [$path_end margin]] \
    crpr      [picoseconds [$path_end check_crpr]] \
    capture   [picoseconds [$path_end target_clk_arrival]] \
    required  [picoseconds [$path_end data_required_time]] \
    launch    $launch \
    reference $reference \
    arrival   [picoseconds [$path_end data_arrival_time]] \
    buffers   [hold_delay $path_end]]
}

# Delay of the hold buffers on a path, input pin to output pin, in ps
proc hold_delay {path_end} {
  set delay 0.0
  set previous {}
  foreach point [$path_end points] {
    set pin_name [get_full_name [$point pin]]
    set arrival [picoseconds [$point arrival]]
    if {[regexp {^(hold[0-9]+)/Y$} $pin_name -> inst_name]} {
      lassign $previous previous_name previous_arrival
      if {[owner $previous_name] ne $inst_name} {
        error "hold buffer $inst_name has no input point ahead of its output on a path to [get_full_name [$path_end endpoint]]"
      }
      set delay [expr {$delay + $arrival - $previous_arrival}]
    }
    set previous [list $pin_name $arrival]
  }
  return $delay
}

proc hold_chain {path_end} {
  set chain 0
  foreach pin [[$path_end path] pins] {
    if {[regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
      incr chain
    }
  }
  return $chain
}

proc set_mode_derates {sram} {
  foreach mode {func scan} {
    set_mode $mode
    unset_timing_derate
    if {$sram eq "none"} {
      continue
    }
    foreach type {cell_delay net_delay} {
      set_timing_derate -$type -early $::derate_early
      set_timing_derate -$type -late  $::derate_late
    }
  }
  set_mode func
}

# ------------------------------------------------------------------
# Paths as timed
# ------------------------------------------------------------------
set figures [dict create]
set untimed {}
dict for {name class} $cell_classes {
  set worst ""
  foreach scene $fast_scenes {
    set path_end [worst_path_end $scene $name/Y]
    if {$path_end ne "" && ($worst eq "" || [$path_end slack] < [lindex $worst 1])} {
      set worst [list $scene [$path_end slack]]
      set record [path_figures $path_end $scene $name/Y]
      dict set record scene $scene
      dict set record chain [hold_chain $path_end]
    }
  }
  if {$worst eq ""} {
    lappend untimed $name
    continue
  }
  dict set figures $name $record
}

# Every data, address and control input of the macros, buffered or not.
# A pin that no path reaches (clock or tied) is counted apart.
set sram_figures [dict create]
set sram_untimed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set worst ""
    foreach scene $fast_scenes {
      set path_end [worst_path_end $scene $pin_name "" $pin_name]
      if {$path_end ne "" && ($worst eq "" || [$path_end slack] < $worst)} {
        set worst [$path_end slack]
        set record [path_figures $path_end $scene $pin_name]
        dict set record scene $scene
      }
    }
    if {$worst eq ""} {
      incr sram_untimed
      continue
    }
    dict set sram_figures $pin_name $record
  }
}
if {[dict size $sram_figures] == 0} {
  error "no timed path into any SRAM input"
}

# ------------------------------------------------------------------
# The same paths without the SRAM derate, then without any derate
# ------------------------------------------------------------------
# unset_timing_derate clears the SRAM cells' own derate as well, so the
# cells' and nets' OCV is put back for the first of the two timings.
# A path that a timing no longer finds leaves the count as untimed.
set_mode_derates cells
dict for {name record} $figures {
  set path_end [worst_path_end [dict get $record scene] $name/Y [dict get $record start] [dict get $record end]]
  if {$path_end eq ""} {
    lappend untimed $name
    dict unset figures $name
    continue
  }
  dict set figures $name sram_slack [picoseconds [$path_end slack]]
}

set_mode_derates none
set means [dict create]
dict for {name record} $figures {
  set scene [dict get $record scene]
  set path_end [worst_path_end $scene $name/Y [dict get $record start] [dict get $record end]]
  if {$path_end eq ""} {
    lappend untimed $name
    dict unset figures $name
    continue
  }
  set nominal [path_figures $path_end $scene $name/Y]
  dict set figures $name nominal $nominal
  set clock [dict get $nominal clock]
  if {![dict exists $means $clock,$scene]} {
    dict set means $clock,$scene [mean_clock_arrival $clock $scene]
  }
}

dict for {pin_name record} $sram_figures {
  set scene [dict get $record scene]
  set path_end [worst_path_end $scene $pin_name [dict get $record start] $pin_name]
  if {$path_end eq ""} {
    error "the path into $pin_name from [dict get $record start] is gone without derates"
  }
  dict set sram_figures $pin_name nominal [path_figures $path_end $scene $pin_name]
}

# ------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------
proc cause_of {class start end} {
  if {[is_port $start]} {
    switch -regexp -- $start {
      {^(rst_n|presetn)$}                     {return reset_input}
      {^(scan_en|scan_mode)$}                 {return scan_enable}
      {^scan_in}                              {return scan_input}
      {^(psel|penable|pwrite|paddr|pwdata)}   {return apb_port}
      default                                 {return core_port}
    }
  }
  if {[string match *reset_sync* $start]} {
    return reset_fanout
  }
  switch -- $class {
    scan    {return shift_step}
    macro   {return macro_input}
    port    {return other_port}
    default {return register}
  }
}

set cause_labels {
  core_port    {data ports on clk}
  apb_port     {APB ports on pclk}
  reset_input  {rst_n, presetn removal}
  reset_fanout {reset synchroniser outputs}
  scan_enable  {scan_en in function}
  scan_input   {scan_in to first flop}
  shift_step   {shift step, flop to flop}
  macro_input  {register to SRAM input}
  register     {register to register}
  other_port   {other port paths}
}

# Per buffer, in ps: launch to capture as timed (reconvergence credit
# included), the same without derates, the clock paths' OCV and the whole
# OCV, the SRAM derate alone, the hold time, and the nominal capture
# clock against the mean arrival and the launch time under it.
set columns {timed skew clock_ocv all_ocv sram hold above below slack}
set values [dict create]
set ends   [dict create]
dict for {name record} $figures {
  set nominal [dict get $record nominal]
  set cause [cause_of [dict get $cell_classes $name] [dict get $record start] [dict get $record end]]
  set key "[dict get $cell_classes $name] $cause"
  set timed [expr {[dict get $record capture] + [dict get $record crpr] - [dict get $record launch]}]
  set skew  [expr {[dict get $nominal capture] + [dict get $nominal crpr] - [dict get $nominal launch]}]
  set mean  [dict get $means [dict get $nominal clock],[dict get $record scene]]
  set row [dict create \
    timed     $timed \
    skew      $skew \
    clock_ocv [expr {$timed - $skew}] \
    all_ocv   [expr {[dict get $nominal slack] - [dict get $record slack]}] \
    sram      [expr {[dict get $record sram_slack] - [dict get $record slack]}] \
    hold      [dict get $record margin] \
    above     [expr {[dict get $nominal capture] - $mean}] \
    below     [expr {$mean - [dict get $nominal launch]}] \
    slack     [dict get $record slack]]
  foreach column $columns {
    dict lappend values "$key $column" [dict get $row $column]
  }
  dict set ends $key [dict get $record end] 1
  if {$list_paths} {
    puts [format "HOLD_PATH %s %s %s %s %s %s %s chain %d mean %.1f %s" $name $key \
      [dict get $record scene] [dict get $record role] [dict get $record start] \
      [dict get $record end] [dict get $record reference] [dict get $record chain] $mean \
      [join [lmap column $columns {format "%s %.1f" $column [dict get $row $column]}]]]
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
proc median {numbers} {
  set sorted [lsort -real $numbers]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc mean {numbers} {
  return [expr {[tcl::mathop::+ {*}$numbers] / double([llength $numbers])}]
}

set causes {core_port apb_port reset_input scan_enable other_port scan_input shift_step
            macro_input register reset_fanout}

puts ""
puts "Hold buffers by cause at FF in $design"
foreach key [lsort [dict keys $means]] {
  lassign [split $key ,] clock scene
  puts [format "  mean clock arrival without derates  %-5s %-10s %7.1f ps" $clock $scene [dict get $means $key]]
}
foreach statistic {median mean} {
  puts ""
  puts "  $statistic of each cause, ps: launch to capture as timed and without derates, OCV of the"
  puts "  clock paths and of the whole path, SRAM derate, hold time, capture above and launch below"
  puts "  the mean clock arrival, slack"
  puts [format "  %-6s %-28s %7s %5s %7s %7s %7s %7s %7s %6s %7s %7s %7s" Class Cause Buffers Ends \
    Timed Skew ClkOCV AllOCV SRAM Hold Above Below Slack]
  foreach class $classes {
    foreach cause $causes {
      set key "$class $cause"
      if {![dict exists $values "$key slack"]} {
        continue
      }
      set row {}
      foreach column $columns {
        lappend row [$statistic [dict get $values "$key $column"]]
      }
      puts [format "  %-6s %-28s %7d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %7.1f %7.1f" \
        $class [dict get $cause_labels $cause] [llength [dict get $values "$key slack"]] \
        [dict size [dict get $ends $key]] {*}$row]
    }
  }
}
puts ""
foreach class $classes {
  foreach cause $causes {
    if {[dict exists $values "$class $cause slack"]} {
      puts "HOLD_CAUSE $class $cause [llength [dict get $values "$class $cause slack"]]"
    }
  }
}
foreach name $untimed {
  puts "HOLD_UNTIMED $name [dict get $cell_classes $name]"
}
puts "HOLD_CAUSE_TOTAL [dict size $figures] untimed [llength $untimed]"

# ------------------------------------------------------------------
# Data-path delay by class
# ------------------------------------------------------------------
# Delays without derates, as the skew above: data from the launching
# clock pin (or the port's launch) to the capture pin, the hold buffers'
# own delay, and bare, the data delay without them. The bare slack is the
# slack as timed less the buffers' delay as timed, which repair had to
# raise to the hold margin. A path is a start and end pair, so a chain
# of buffers counts once.
proc percentile {numbers fraction} {
  set sorted [lsort -real $numbers]
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set lower [expr {int($position)}]
  set upper [expr {min($lower + 1, [llength $sorted] - 1)}]
  set weight [expr {$position - $lower}]
  return [expr {(1 - $weight) * [lindex $sorted $lower] + $weight * [lindex $sorted $upper]}]
}

proc data_figures {record} {
  set nominal [dict get $record nominal]
  set launch  [dict get $nominal launch]
  set data    [expr {[dict get $nominal arrival] - $launch}]
  return [dict create \
    data       $data \
    buffers    [dict get $nominal buffers] \
    bare       [expr {$data - [dict get $nominal buffers]}] \
    skew       [expr {[dict get $nominal capture] + [dict get $nominal crpr] - $launch}] \
    bare_slack [expr {[dict get $record slack] - [dict get $record buffers]}]]
}

proc data_columns {paths} {
  set columns [dict create]
  dict for {key path} $paths {
    dict for {column value} $path {
      dict lappend columns $column $value
    }
  }
  return $columns
}

set class_paths [dict create]
dict for {name record} $figures {
  set class [dict get $cell_classes $name]
  set key "[dict get $record start] [dict get $record end]"
  set path [data_figures $record]
  if {[dict exists $class_paths $class $key]
      && [dict get $class_paths $class $key bare_slack] <= [dict get $path bare_slack]} {
    continue
  }
  dict set class_paths $class $key $path
}

puts ""
puts "Data-path delay of each class at FF, ps: distinct paths and their buffers, data delay without"
puts "derates from the launching clock pin to the capture pin as mean, median and 10th percentile,"
puts "the hold buffers' own delay, the data delay without them, median skew, and median slack as"
puts "timed less the buffers' delay"
puts [format "  %-6s %6s %7s   %6s %6s %6s   %6s   %6s %6s %6s   %6s %6s" Class Paths Buffers \
  Mean Median P10 Buffer Mean Median P10 Skew Bare]
foreach class $classes {
  if {![dict exists $class_paths $class]} {
    continue
  }
  set columns [data_columns [dict get $class_paths $class]]
  set row [list \
    [mean [dict get $columns data]] [median [dict get $columns data]] [percentile [dict get $columns data] 0.1] \
    [median [dict get $columns buffers]] \
    [mean [dict get $columns bare]] [median [dict get $columns bare]] [percentile [dict get $columns bare] 0.1] \
    [median [dict get $columns skew]] [median [dict get $columns bare_slack]]]
  set paths [dict size [dict get $class_paths $class]]
  puts [format "  %-6s %6d %7d   %6.1f %6.1f %6.1f   %6.1f   %6.1f %6.1f %6.1f   %6.1f %6.1f" \
    $class $paths $count($class) {*}$row]
  puts [format "HOLD_DATA %s paths %d data %.1f %.1f %.1f buffer %.1f bare %.1f %.1f %.1f skew %.1f bare_slack %.1f" \
    $class $paths {*}$row]
}

# Every SRAM input, by macro and in all; short are the pins whose bare
# slack lies under the hold margin that repair pads to
set macro_paths [dict create]
dict for {pin_name record} $sram_figures {
  set path [data_figures $record]
  dict set macro_paths [owner $pin_name] $pin_name $path
  dict set macro_paths all $pin_name $path
  if {$list_paths} {
    puts [format "HOLD_SRAM_PIN %s %s %s %s" $pin_name [dict get $record start] [dict get $record scene] \
      [join [lmap column {data buffers bare skew bare_slack} {format "%s %.2f" $column [dict get $path $column]}]]]
  }
}

puts ""
puts "Every SRAM input at FF, ps: timed pins, those with hold buffers on their worst path and those"
puts "whose bare slack lies under the $hold_margin ps hold margin, data delay without buffers and"
puts "without derates as mean, median and 10th percentile, skew as median and 90th percentile, and"
puts "bare slack as median and 10th percentile"
puts [format "  %-48s %5s %8s %6s   %6s %6s %6s   %6s %6s   %6s %6s" Macro Pins Buffered Short \
  Mean Median P10 Skew P90 Bare P10]
foreach macro [concat [lsort [lsearch -all -inline -exact -not [dict keys $macro_paths] all]] all] {
  set paths [dict get $macro_paths $macro]
  set buffered 0
  set short 0
  dict for {pin_name path} $paths {
    if {[dict get $path buffers] > 0} {
      incr buffered
    }
    if {[dict get $path bare_slack] < $hold_margin} {
      incr short
    }
  }
  set columns [data_columns $paths]
  set row [list \
    [mean [dict get $columns bare]] [median [dict get $columns bare]] [percentile [dict get $columns bare] 0.1] \
    [median [dict get $columns skew]] [percentile [dict get $columns skew] 0.9] \
    [median [dict get $columns bare_slack]] [percentile [dict get $columns bare_slack] 0.1]]
  puts [format "  %-48s %5d %8d %6d   %6.1f %6.1f %6.1f   %6.1f %6.1f   %6.1f %6.1f" \
    $macro [dict size $paths] $buffered $short {*}$row]
  if {$macro eq "all"} {
    puts [format "HOLD_SRAM_PINS timed %d untimed %d buffered %d short %d bare %.1f %.1f %.1f skew %.1f %.1f bare_slack %.1f %.1f" \
      [dict size $paths] $sram_untimed $buffered $short {*}$row]
  }
}
