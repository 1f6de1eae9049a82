# ------------------------------------------------------------------
# synth.tcl  Block synthesis at the slow corner
# ------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl
# Environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS,
# SYNTH_GATING_MIN_BITS (16 unless set), SYNTH_GATING_MAX_BITS (optional)

set top     $env(SYNTH_TOP)
set sources $env(SYNTH_FILES)
set sdc     $env(SYNTH_SDC)
set out     $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)
set gating_min_bits 16
if {[info exists env(SYNTH_GATING_MIN_BITS)] && $env(SYNTH_GATING_MIN_BITS) ne ""} {
    set gating_min_bits $env(SYNTH_GATING_MIN_BITS)
}
set gating_options {}
if {[info exists env(SYNTH_GATING_MAX_BITS)] && $env(SYNTH_GATING_MAX_BITS) ne ""} {
    set gating_options [list -max_bits $env(SYNTH_GATING_MAX_BITS)]
}

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

file mkdir $out/reports

set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# RVT first, since the first library sets the units. LVT and SLVT follow
# for the late paths. The SRAM views are in ns and pF, so they come last.
foreach vt {R L SL} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
}

set srams {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach sram $srams {
    read_lef $lef_dir/$sram.lef
}
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------
# Flops must have a scan twin (SDFH) for the swap after the floorplan,
# so the Q-output flops go. Scan flops come in with scan insertion.
# The platform's smallest cells stay barred, as in layout.
set_dont_use [list \
    *x1p*_ASAP7* \
    *xp*_ASAP7* \
    DFFHQx4_ASAP7_75t_* \
    DFFLQx4_ASAP7_75t_* \
    SDF*_ASAP7_75t_*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
read_rtl -top $top -ignore_assertions {*}$sources

# Registers keep their names and values, so that sign-off's register
# comparison and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Enables that pay for a gate get the kit's ICG. Its test pin is left
# for scan insertion to tie to the shift enable.
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits $gating_min_bits {*}$gating_options

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synthesize -effort medium -stages $out/stages
write_hints $out/hints

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv

report_results                  > $out/reports/results.txt
report_cell_usage               > $out/reports/cells.txt
report_design_area              > $out/reports/area.txt
report_estimate -path_count 4   > $out/reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/paths.txt
report_worst_slack -max         > $out/reports/slack.txt
report_tns -max                >> $out/reports/slack.txt

# Threshold mix, by the cell names' suffix
set mix [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr mix $vt
    } else {
        dict incr mix other
    }
}
set counted [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
set channel [open $out/reports/vt_mix.txt w]
dict for {vt count} $mix {
    puts $channel [format "%-6s %7d" $vt $count]
}
puts $channel [format "%-6s %6.1f%%" SLVT [expr {$counted ? 100.0 * [dict get $mix SL] / $counted : 0.0}]]
close $channel
