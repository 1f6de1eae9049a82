# ------------------------------------------------------------------
# settings.tcl  Layout settings by stage
# ------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
set design_name    quirpon_rts
set netlist_file   [setting_from_env LAYOUT_NETLIST build/synth/quirpon_rts.v]
set sdc_file       [setting_from_env LAYOUT_SDC constraints/quirpon_rts_func.sdc]
set scan_sdc_file  [setting_from_env LAYOUT_SCAN_SDC constraints/quirpon_rts_scan.sdc]
set layout_dir     [setting_from_env LAYOUT_DIR build/layout]
set platform_dir   [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
set vt_flavors     {R L SL}
set vt_names       {RVT LVT SLVT}
set macro_masters  {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs     {}
set macro_libs     {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner, 0.63 V 100 C; the cell libraries come first so that the
# SDC reads in their units (ps, fF).
set slow_libs      {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Fast corner, for hold. The SRAMs have one view, read at both corners.
# Named by release, since the fast RVT gates lie under two names.
set fast_libs      {}
foreach vt $vt_names {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$release.lib.gz
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG*}

# OCV on cells and nets, plus 10% on the typical-only SRAM views
set derate_late        1.05
set derate_early       0.95
set macro_derate_late  1.10
set macro_derate_early 0.90

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
set site_name          asap7sc7p5t

# Outline fixed at RTL freeze. A later netlist moves the utilization,
# never the outline.
set core_width         157.302
set core_height        188.730
set core_margin_x      2.16
set core_margin_y      2.16

# Utilization at the synthesized scan netlist, and the band accepted at
# placement with the scan_en tree and repair cells included
set utilization_target 0.52
set utilization_band   {0.50 0.60}

# Rows kept above and below the macro columns, for egress and the ends
# of the channels
set column_clearance   6.48

# Area of a swapped flop is counted at floorplan time, plus this share of
# the flops for the scan_en buffer tree.
set scan_tree_share    0.01

# Halos are kept free of rows; x is a multiple of the site, y of the row.
set macro_halo_x       2.16
set macro_halo_y       1.08

# Least widths of the logic channels between halos, west to east. The
# outline follows the utilization target, and the width left over is
# shared in proportion to these. They follow the cell area that each
# channel holds once placed: ingress with engines 0 and 1 about 2,100 um2,
# engines 2 and 3 with the wheel unit 1,600, and the page-chain unit,
# the largest, 2,700. With equal 12 um channels the page-chain logic
# spilled over the wheel channel and both core edges, and its paths to
# the link banks were the longest in the block.
# Rows of any length end in tap cells, which serve as end caps.
set channel_widths {
  west   15.0
  engine 11.5
  page   19.5
}
set macro_grid_x       0.054
set macro_grid_y       0.048

# Abutted columns and stacked macros keep these gaps. A macro's end pins
# lie 48 nm from its corner, too near a neighbour's obstruction for the
# router, and columns snapped to the site grid met 20 nm apart, under the
# M4 spacing.
set macro_gap_x        0.216
set macro_gap_y        0.192

# Pin layers and edges
set pin_edges {
  west  {tx_* ack_* rfd_*}
  east  {rtx_* rel_*}
  south {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}
}
set pin_hor_layer      M4
set pin_ver_layer      M5
set pin_corner_keepout 1.08

# Pin list of the part that a replacing layout takes; none for the part
set pin_reference      [setting_from_env PIN_REFERENCE ""]

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# Mouths of the macro channels: placement density cap and depth
set mouth_depth        8.64
set mouth_max_density  50

# ------------------------------------------------------------------
# Routing layers and tracks
# ------------------------------------------------------------------
# Signals stop at M7. M1 is left to cell pins and rails, as is usual on
# this kit.
set signal_layers      M2-M7
set clock_layers       M4-M7
set tracks_file        $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.300
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.288
set m7_spacing         0.352
set m7_pitch           10.8
set m7_offset          2.0
set m8_width           0.8
set m8_spacing         0.5
set m8_pitch           10.8
set m8_offset          2.0
set m6_m7_cut_pitch    {0.34 0.08}
set m7_m8_cut_pitch    0.078

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
set scan_chains_clk    8
set scan_chain_pclk    8
set scan_balance       0.10
set scan_keep_patterns {*ready_flop* *sync_stage* *reset_stage*}
set scan_buffer        BUFx4_ASAP7_75t_R
set scan_out_gate      AND2x2_ASAP7_75t_R
set scan_fanout        24

# Chains are reordered after the tree by clock leaf, in bands of this
# much clock arrival (ps at the slow corner).
set scan_reorder_band  10

# The clock gates' test pins lie far apart, and design repair leaves
# their constant net alone, so its tree fans out less. Its levels above
# the leaves take this buffer.
set scan_mode_fanout   8
set scan_mode_upper_buffer $scan_buffer

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set place_density      0.60
set place_seed         1

# Estimates: the platform's fitted value for signals, M5 for clocks
set clock_wire_layer   M5

# ------------------------------------------------------------------
# Repair after stitching
# ------------------------------------------------------------------
# Port buffers are kept by later repairs, so they are sized once here.
set port_buffer        BUFx4_ASAP7_75t_R
set max_fanout         32
set max_wire_length    100
set slew_margin        10
set cap_margin         10
set setup_margin       0
set repair_tns_percent 100
# Cells, taps and macros over the core, in percent, that placement's
# setup repair may reach; empty for the tool's own limit
set place_max_utilization ""

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# LVT, one step faster than the RVT base, because a metal-only change can
# never swap a spare's threshold flavour later.
# Each type: master, count in a cluster, and the tie level of its inputs.
set spare_mix {
  inv    INVx2_ASAP7_75t_L    2  low
  buf    BUFx2_ASAP7_75t_L    1  low
  nand2  NAND2x1_ASAP7_75t_L  3  high
  nor2   NOR2x1_ASAP7_75t_L   3  low
  nand3  NAND3x1_ASAP7_75t_L  1  high
  nor3   NOR3x1_ASAP7_75t_L   1  low
  and2   AND2x2_ASAP7_75t_L   2  high
  or2    OR2x2_ASAP7_75t_L    2  low
  aoi21  AOI21x1_ASAP7_75t_L  1  high
  oai21  OAI21x1_ASAP7_75t_L  1  low
  xor2   XOR2x1_ASAP7_75t_L   1  high
  xnor2  XNOR2x1_ASAP7_75t_L  1  low
  sdfh   SDFHx1_ASAP7_75t_L   2  low
}
set spare_tie_high     TIEHIx1_ASAP7_75t_L
set spare_tie_low      TIELOx1_ASAP7_75t_L
set spare_prefix       spare_c
set spare_rows         2

# Grid of cluster windows, six across and five up the core. Every window
# with at least spare_cells_least placed logic cells gets one cluster,
# which leaves out the windows that lie wholly on the macro columns.
set spare_pitch_x      26.25
set spare_pitch_y      37.8
set spare_cells_least  400

# Largest distance from a unit's register to the nearest cluster centre
# (um, Manhattan). Units are named by the prefixes of their cells.
set spare_distance     30.0
set spare_units {
  ingress     {u_ingress.}
  bank0       {g_bank[0].}
  bank1       {g_bank[1].}
  bank2       {g_bank[2].}
  bank3       {g_bank[3].}
  wheel       {u_wheel. u_tick. u_init.}
  page_chain  {u_page_chain.}
  egress      {u_egress.}
  counters    {u_counters.}
  apb         {u_apb_regs. u_config_crossing. u_counter_crossing. u_apb_reset_sync.}
  control     {u_clock_control. u_core_reset_sync.}
}

# The coarse gate column at the core's mid-height stays clear of spares
# (half width and half height, um), since the tree stage places its gates
# there.
set spare_gate_keepout {6.0 5.0}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The six coarse gates and their enable flops stand in a column at the
# centre of the engine channel, above and below the core's mid-height.
set gate_instances     {u_clock_control.g_gate*.u_gate.u_cell}
set gate_pitch_y       1.08

set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_span 30

# Slew aimed at on register clock pins, in ps at the slow corner. Empty
# leaves the libraries' aim of 37.5 ps.
set clock_max_slew     ""

# The registers that write the macros sit under finer gates and are
# clocked about 45 ps ahead of a macro tapped at the register depth,
# which took two hold buffers on each macro input. The taps hang one
# level higher, no later than those registers.
set macro_tap_levels   2

# Taps on a clock gate's output fed through one buffer beside the gate
set macro_tap_feed     0

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------
# Hold is padded to this margin at the fast corner, for the difference
# between estimated and extracted wires.
set cts_setup_margin   10
set hold_margin        15

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Capacity held back from global routing, which spreads the wires for the
# detailed router
set route_adjustments {
  M2 0.25
  M3 0.15
  M4 0.10
  M5 0.05
  M6 0.05
  M7 0.05
}
set route_setup_margin 5

# Fill of each threshold flavour, since a gap takes the implant of the
# cells beside it.
set fill_cells         {}
foreach flavor $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
set extraction_rules   $platform_dir/rcx_patterns.rules

# M8 carries the supply pins and M9 is unused; both lack a resistance
# in the platform's values, which the drop analysis needs.
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ------------------------------------------------------------------
# Derivatives
# ------------------------------------------------------------------
# A derivative's own values follow the part's and replace them. The
# part's core span is kept, since a derivative maps the part's pins from it.
set part_core_x [list $core_margin_x [expr {$core_margin_x + $core_width}]]
set derivative_settings [setting_from_env LAYOUT_SETTINGS ""]
if {$derivative_settings ne ""} {
  source $derivative_settings
}
