# Layout settings of pce

set design   $::env(DESIGN)
set build    $::env(BUILD)

# Kit
set site        asap7sc7p5t
set row_height  0.27
set tap_cell    TAPCELL_ASAP7_75t_R

# Floorplan: outline
set target_utilization 0.60
set width_over_height  1.2
set core_margin        2.16
set tap_distance       25

# Floorplan: macros, in um
set macro_min_gap        14.0
set source_channel       16.0
set pending_strip        16.0
set pending_channel      18.0
set east_channel         16.0
set macro_halo           0.54
# Stacked macros stand apart, since the lowest pin of the upper one (48 nm above its edge)
# cannot be entered on M4 against the lower one's obstruction; the gap keeps the M4 pitch
set macro_stack_gap      0.576
set pin_edge_band        2.0

# Floorplan: pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set west_ports  {luma_* pred_*}
set north_ports {src_*}
set east_ports  {verdict_*}
set south_ports {ring_* clk rst_n scan_* test_mode}

# Floorplan: top-level frame-buffer bus on every third M7 track
set m7_pitch          0.064
set m7_offset         0.016
set m7_reserved_every 3
set m7_reserved_phase 0

# Routing layers
set signal_layers {M2 M7}
set clock_layers  {M2 M7}

# Power grid: rails, M9 straps with an M8 plate under each, M8 arms
# The kit's deck wants 1 um between an M8 or M9 shape and a long edge, so no stack can pass M8
# beside a strap. Each rail therefore stacks into an M8 plate of its own net under an M9 strap,
# and arms stop 1 um short of plates of the other net.
# A 0.96 um strap holds five stack sites between reserved M7 tracks (four are used). Plates of
# one net every 5.76 um keep a rail's drop (M1 and M2 together 27.9 ohm/um) to about 4 mV at the
# densest rows seen (37 uA/um), plus about 3 mV in the stacks.
set rail_width      0.018
set m9_width        0.96
set m9_pitch        5.76
set m8_arm_width    1.2
set m8_arm_rows     20
set m8_clearance    1.0
set plate_stacks    4
set arm_stack_step  2.304
set v8_pitch        {0.228 0.456}

# Scan
set scan_chains_clk   16
set scan_chain_limit  1000
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port  scan_en

# Constraints: leave the scan enable free, so that repairs see the shift paths
set ::flow_scan_free 1

# Placement
set layout_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set place_density   0.68
set place_seed      1
set place_repair_tns 20
set place_keep_resize 1
set place_area_per_period 1.2
set clock_ports     {clk ring_clk}

# Report
set report_paths    10

# Read the kit and macro views of the slow corner
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
  }
}

# Load the database that a stage left
proc read_stage {stage} {
  read_views
  read_db $::build/$stage/$::design.odb
}

# Corners: setup at the slow one, hold at both
proc read_corner_views {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  # The macros have only a typical view, which serves both corners
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_corner_stage {stage} {
  read_corner_views
  read_db $::build/$stage/$::design.odb
}

# Clock tree
set clock_estimate_layer M5
set clock_skew_limit     30
# Tree nets of at most 50 um: at 40 um the tree was a level deeper (insertion about 430 ps at SS), and
# the grade's late clock derate on that depth cost the lane-to-reduction paths about 15 ps more than
# at 50 um, while nets over 100 um had slowed the edges past 40 ps
set clock_buffer_distance  50
set clock_cluster_diameter 30
# Aim below the 40 ps limit at the registers, since routed leaves came out up to 15 ps slower than
# estimated; an aim of 30 ps with 50 um nets left nine clock pins up to 1 ps over the limit
set clock_sink_slew        28
# Bound every clock net's estimated slew 15% below the 40 ps clock limit of the requirements, since
# a tree net that took two or three SRAM clock feeders came out at 47.7 ps after routing; routed and
# estimated slews of the trunk nets agreed within 1.5 ps on that layout
set clock_slew_guard       34
set clock_buffer_sizes     {x2 x3 x4 x5 x6f x8 x10 x12 x16f x24}
set macro_clock_pin      clk
set macro_clock_lead     40
set macro_clock_reach    40.0
set macro_clock_buffer   BUFx12f_ASAP7_75t_SL
# Price a tap's distance from the SRAM clock pin in ps per um, to keep that wire short
set macro_clock_wire_cost 1.0
set macro_buffer_delay   35.0
set hold_cells           {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin         0
set hold_margin          5
set trunk_rule           clock_trunk

# Walk the clock networks from their ports and sort the nets into trunk, free leaf and gated nets.
# A trunk net feeds only buffers and inverters and lies ahead of every clock gate.
proc clock_nets {{ports {clk ring_clk}}} {
  set block [ord::get_db_block]
  set trunk {}
  set leaf {}
  set gated_nets {}
  set pending {}
  foreach port $ports {
    lappend pending [list [[$block findBTerm $port] getNet] 0]
  }
  array set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    set only_repeaters 1
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock]} {
        set only_repeaters 0
      } elseif {[string match ICG* $cell]} {
        set only_repeaters 0
        if {[$iterm getMTerm] eq [$master findMTerm CLK]} {
          lappend next [list [[$inst findITerm GCLK] getNet] 1]
        }
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [list [$output getNet] $gated]
          }
        }
      } else {
        set only_repeaters 0
      }
    }
    if {$gated} {
      lappend gated_nets $net
    } elseif {$only_repeaters} {
      lappend trunk $net
    } else {
      lappend leaf $net
    }
    lappend pending {*}$next
  }
  return [list $trunk $leaf $gated_nets]
}

# A net that clocks no register or SRAM only spreads the clock, as the trunk does
proc spreads_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|CKINV|INV|HB|ICG)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Keep trunk nets on the trunk layers and leaf nets below them. Nets behind a clock gate, or into
# gates, that clock no register go up too, because on M2 to M5 their 100 um and more slowed the edge
# past the 40 ps limit.
proc restrict_clock_layers {} {
  source $::env(GRADE_DIR)/clock_trunk.tcl
  lassign [clock_nets] trunk leaf gated
  set trunk_names {}
  foreach net $trunk {
    lappend trunk_names [$net getName]
  }
  set leaf_names {}
  foreach net [concat $leaf $gated] {
    if {[spreads_clock $net]} {
      lappend trunk_names [$net getName]
    } else {
      lappend leaf_names [$net getName]
    }
  }
  if {[llength $trunk_names]} {
    set_net_routing -layers $clock_trunk_bottom_layer-$clock_trunk_top_layer [get_nets $trunk_names]
  }
  set_net_routing -layers $clock_leaf_bottom_layer-$clock_leaf_top_layer [get_nets $leaf_names]
  puts "clock layers: [llength $trunk_names] trunk and spreading nets on $clock_trunk_bottom_layer-$clock_trunk_top_layer,\
    [llength $leaf_names] leaf nets on $clock_leaf_bottom_layer-$clock_leaf_top_layer"
  return [list $trunk_names $leaf_names]
}

# Time a stage: setup, hold and limits, into the log and a summary line
proc report_stage {stage} {
  set out $::build/$stage
  report_checks -path_delay max -group_path_count $::report_paths -digits 1 > $out/setup.rpt
  report_checks -path_delay min -group_path_count $::report_paths -digits 1 > $out/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  report_clock_skew -digits 1
  report_clock_latency -digits 1
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} {
      incr cells
    }
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  set summary [open $out/summary.rpt w]
  foreach channel [list stdout $summary] {
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
    puts $channel [format "%s: hold WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -min] [sta::total_negative_slack -min]]
    puts $channel [format "%s: %d cells, utilization %.1f%%" $stage $cells $utilization]
  }
  close $summary
}

# Routing
set route_layer_adjustment {M2-M7 0.25}
set route_time_limit       5400
set route_deadline         7200
set eco_deadline           3600
set eco_rounds             3
set eco_route_time_limit   1800
set eco_options            {}
# Keep 15% of the slew and load limits in hand on routed wires, because the sign-off extraction
# read 13% more wire capacitance on a 143 um net than the flow's (60.1 ps against 53.3 ps)
set eco_slew_margin        15
set fill_cells             {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set extraction_rules       $::env(PLATFORM_DIR)/rcx_patterns.rules

# Set up timing after the tree: propagated clocks, wire values, layers and the clock layer split
proc timing_setup {} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_estimate_layer
  source $::env(GRADE_DIR)/clock_trunk.tcl
  set_routing_layers -signal [join $::signal_layers -] -clock $clock_trunk_bottom_layer-$clock_trunk_top_layer
  set_dont_use $::layout_dont_use
  restrict_clock_layers
}

# Repair setup, then hold with the delay cells freed
proc repair_stage {} {
  repair_timing -setup -setup_margin $::setup_margin
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_cells
}

# Trial settings of a run record, if the run gives a file of them
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  source $::env(FLOW_TRIAL)
}
