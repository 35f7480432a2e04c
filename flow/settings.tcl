# ============================================================================
# settings.tcl : flow settings of the lane, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set_thread_count 4

set design          lfnst_lane
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set flow_dir        build/flow
set synth_netlist   $flow_dir/1_synth.v
set sdc_file        sdc/lfnst_lane.sdc
set timing_mode     func

if {[info exists ::env(SYNTH_NETLIST)]} { set synth_netlist $::env(SYNTH_NETLIST) }
if {[info exists ::env(LANE_SDC)]}      { set sdc_file $::env(LANE_SDC) }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors      {RVT LVT SLVT}
set macro_masters   {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set corner_process  {slow SS fast FF}

# Macros have a typical view only, so the same file serves every corner.
proc liberty_files {process} {
  global platform_dir vt_flavors macro_masters
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc read_libraries {} {
  global platform_dir tech_lef vt_flavors macro_masters corner_process

  read_lef $tech_lef
  foreach vt $vt_flavors {
    set tag [string range $vt 0 end-2]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }

  define_corners {*}[dict keys $corner_process]
  dict for {corner process} $corner_process {
    foreach file [liberty_files $process] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_constraints {} {
  global sdc_file timing_mode platform_dir
  set ::env(SIGNOFF_MODE) $timing_mode
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

# Several modes in one session: the first keeps the corners' scenes (slow, fast), and
# every other mode gets scenes of its own (shift_slow, shift_fast). Reading the modes
# again after the tree moves the port budgets onto the registers' mean arrival.
proc read_modes {modes} {
  global sdc_file corner_process platform_dir
  set first [lindex $modes 0]
  set_mode $first
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $sdc_file
    if {$mode eq $first} continue
    dict for {corner process} $corner_process {
      if {"${mode}_$corner" in [lmap scene [get_scenes] { get_name $scene }]} continue
      define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $process]
    }
  }
  set_mode $first
  set ::env(SIGNOFF_MODE) $first
  source $platform_dir/setRC.tcl
}

# Every mode holds scan_en and test_mode by case analysis, which leaves their
# trees without slews, so electrical repair and its count lift that first. The
# current mode must be func, which holds both at 0.
set test_case_ports {scan_en test_mode}

proc with_test_nets_free {script} {
  set ports [get_ports $::test_case_ports]
  unset_case_analysis $ports
  set result [uplevel 1 $script]
  set_case_analysis 0 $ports
  return $result
}

# Worst setup and hold slack of every scene on one line of the log
proc timing_line {label} {
  set line [format "%-14s" $label]
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    append line [format "  %s setup %7.1f hold %7.1f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  puts "Timing: $line"
}

# Worst and total setup slack and worst hold slack of every scene, in ps, as a table
proc timing_table {stream} {
  puts $stream [format "%-14s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS"]
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    puts $stream [format "%-14s %10.1f %10.1f %10.1f" $scene [sta::worst_slack -max -scene $scene] \
      [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

# Cells without fill, decap and taps; utilization of cells, taps and macros over
# the core, as sign-off counts them; share of SLVT cells
proc design_figures {} {
  global fill_cells tap_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0
  set slvt 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set filler 0
    foreach pattern $fill_cells {
      if {[string match $pattern $name]} { set filler 1 }
    }
    if {$filler} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || $name eq $tap_master} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  dict create cells $cells \
    utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}] \
    slvt_share [expr {100.0 * $slvt / $cells}]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name           asap7sc7p5t

# Outline fixed at RTL freeze (specification, section 7.1): a core of whole rows and
# sites, inset by 2.16 um (8 rows, 40 sites) on every side, in a 3:2 die that is
# exact to within one site in width and one row in height
set core_rows           475
set core_sites          3602
set row_height          0.270
set site_width          0.054
set core_margin         2.16
set die_aspect          1.5
set core_width          [expr {$core_sites * $site_width}]
set core_height         [expr {$core_rows * $row_height}]
set die_width           [expr {$core_width + 2 * $core_margin}]
set die_height          [expr {$core_height + 2 * $core_margin}]

# The netlist must fill the fixed core to the planned utilization; the floorplan
# fails rather than resizes when it no longer does
set core_utilization    0.52
set utilization_window  0.02
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set macro_halo          1.08

# Macro columns step east until a track of this layer crosses their edge pins
set pin_track_layer     M3
set pin_track_steps     3

# Back-to-back macros stand four sites apart: their edge shapes on M1 to M4 break
# the spacing rules at the 10 nm that snapping to sites leaves
set macro_pair_gap      0.216

# Placement growth after the floorplan: repair buffers and lockup latches
set placement_growth    0.02

# Pin channels: each macro input gets about five hold buffers and its register
set hold_buffer_master  BUFx2_ASAP7_75t_R
set hold_buffers        5
set channel_register    SDFHx1_ASAP7_75t_R
set channel_density     0.55

# Macro roles west to east: master, then orientation of each instance in name order
set macro_roles {
  lmap    {fakeram7_256x32    R0}
  coef    {fakeregfile_128x64 MY}
  kernel  {fakeram_256x64     {MY R0 MY R0}}
  level   {fakeregfile_64x64  R0}
}

# Logic bands west to east, by the units that fill them, with a fallback share
set logic_bands {
  ingress {{coef_ingress lmap_store mode_map}          0.15}
  mac     {{mac_array mac_column pair_sequencer}        0.55}
  eval    {{lfnst_eval lfnst_decide}                    0.20}
  egress  {{res_egress}                                 0.10}
}

# Pin sides by port name
set pin_sides {
  left   {coef_* lmap_*}
  right  {res_*}
  top    {clk_core rst_core_n}
  bottom {h* t* scan_*}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# M7 loses every third track; the reserved tracks stay empty
set reserved_layer      M7
set reserved_every      3
set reserved_phase      2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.018
set rail_pitch          0.54

set strap_m5            {width 0.12  spacing 0.072 pitch 5.4  offset 0.30}
# M6 alternates power and ground every half pitch, so M8 can lie over either net
set strap_m6            {width 0.288 spacing 2.412 pitch 5.4  offset 0.513}
# M8 and M9 carry no signals, so their straps take all the width that the spacing rules leave
set strap_m8            {width 1.6   pitch 5.4}
set strap_m9            {width 2.0   spacing 1.0   pitch 6.0  offset 1.0}

# Every SRAM gets M5 straps of its own at a finer pitch over its M4 supply pins
set strap_m5_macro      {width 0.12  spacing 0.072 pitch 2.16 offset 0.30}
set macro_grid_halo     0.54

# M6-M8 stacks: one every fourth kept-track group, two cuts high, padded on M7 to its least area
set stack_pitch         0.768
set stack_row_offset    0.06
set stack_pad_extension 0.027

# Via pitch that the rule deck needs between M8 and M9
set cut_pitch_m8_m9     0.114

# Bumps for the drop analysis: one array on a 50 um pitch shared by both rails,
# which alternate from site to site in a checkerboard, VDD at the first site
set bump_pitch          50.0
set bump_pad            16.0
set bump_point_step     4.0
set bump_origin         {11.0 16.0}
set bump_rails          {VDD VSS}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Database that stitching starts from
set scan_stitch_start   5_global_place

set scan_chains         16
set scan_max_hop        30.0
set scan_hop_margin     3.0

# Order: spanning tree over each flop's nearest neighbours, and the repair of long hops
set scan_bucket         5.0
set scan_clock_penalty  20.0
set scan_tree_degree    6
set scan_candidates     48
set scan_rotations      60
set scan_repair_rounds  2000

set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set lockup_master       DLLx1_ASAP7_75t_R
set scan_out_buffer     BUFx2_ASAP7_75t_R
set scan_free_clocks    {tck}
set scan_clock_ports    {clk_core hclk tck}
set sync_first_stage    {*stage1_q*}

# Plain flop to scan flop, same drive and Vt
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.50
set incremental_cells   100
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC*}
set slvt_share_limit    0.25
set scan_enable_fanout  32
set report_paths        10

# M7 has lost its reserved tracks already, so it takes the common adjustment
set routing_layers      M2-M7
set clock_layers        M4-M7
set layer_adjustments   {M2 0.5 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Shift mode times the lockup latches and the scan paths between core and fabric
set repair_modes        {func shift}
set report_modes        {func shift capture mbist tap}
set clock_wire_layer    M5
set setup_margin        0
set hold_margin         15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_threads       8
set route_bottom_layer  M2
set route_top_layer     M7
set fill_cells          {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Load pins that get a buffer of their own, where hold repair leaves an end
set eco_buffers         {}
set eco_buffer_master   BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One corner a session; the typical session also writes the abstract, netlist and SDC
set view_corners        {slow SS typical TT fast FF}
set view_common_corner  typical
set view_mode           func

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Microns a pixel
set picture_resolution  0.25

# ----------------------------------------------------------------------------
# Variant
# ----------------------------------------------------------------------------

# A speed grade's own settings are read last (LANE_SETTINGS)
if {[info exists ::env(LANE_SETTINGS)]} {
  foreach file $::env(LANE_SETTINGS) { source $file }
}
