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

# Placement
set layout_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set place_density   0.68
set place_seed      1
set place_repair_tns 20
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
