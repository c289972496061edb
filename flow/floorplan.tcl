# Floorplan of pce

source [file join [file dirname [info script]] settings.tcl]
read_views
read_verilog $::env(NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDefUnits]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Sum cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  foreach {flop twin} $scan_flop_map {
    if {[string match "${flop}_*" $name]} {
      set name [string map [list $flop $twin] $name]
      set master [$db findMaster $name]
      break
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the core for the target utilization, taps included
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set height [expr {sqrt($core_area / $width_over_height)}]
  set width  [expr {$height * $width_over_height}]
  set rows   [expr {$height / $row_height}]
  set taps   [expr {$rows * (ceil($width / $tap_distance) + 4)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}
set height [expr {sqrt($core_area / $width_over_height)}]

# Grow the core where the pending columns and the source row would come closer than a channel
set pending_master [$db findMaster fakeram_256x64]
set source_master [$db findMaster fakeram7_128x64]
set least_height [expr {(3 * [$pending_master getHeight] + [$source_master getHeight]) / double($dbu) + 2 * $macro_stack_gap + $macro_min_gap}]
if {$height < $least_height} {
  puts [format "floorplan: core height raised from %.1f to %.1f um to fit the macros" $height $least_height]
  set height $least_height
}
set height [snap $height 2.16]
set width  [snap [expr {$height * $width_over_height}] 0.432]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, estimated taps %d" $cell_area $macro_area [expr {int($taps)}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $width $height [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]

# Build the kit's tracks, then drop the reserved M7 tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_y_origin [lindex [$m7_grid getGridY] 0]
odb::dbTrackGrid_destroy $m7_grid
set reserved_pitch [expr {$m7_pitch * $m7_reserved_every}]
for {set phase 0} {$phase < $m7_reserved_every} {incr phase} {
  if {$phase == $m7_reserved_phase} {
    continue
  }
  make_tracks M7 -x_offset [expr {$m7_offset + $phase * $m7_pitch}] -x_pitch $reserved_pitch \
    -y_offset [expr {$m7_y_origin / double($dbu)}] -y_pitch $m7_pitch
}

# Sort the macros by the unit that owns them
array set unit_macros {source {} pending {} node {} rate {}}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  switch -glob -- $name {
    *u_source_store*         { lappend unit_macros(source) $inst }
    *u_pending_store*        { lappend unit_macros(pending) $inst }
    *u_partition_comparator* { lappend unit_macros(node) $inst }
    *u_rate_tables*          { lappend unit_macros(rate) $inst }
    default { error "floorplan: macro $name belongs to no planned unit" }
  }
}
foreach {unit count} {source 6 pending 6 node 1 rate 2} {
  if {[llength $unit_macros($unit)] != $count} {
    error "floorplan: $count $unit macros expected, [llength $unit_macros($unit)] found"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

set placed {}
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lassign [macro_size $inst] w h
  lappend ::placed [list [$inst getName] $x $y [expr {$x + $w}] [expr {$y + $h}] $orient]
}

# Place the pending store: two columns facing a channel, flush south
lassign [macro_size [lindex $unit_macros(pending) 0]] pending_w pending_h
set west_column [expr {$x0 + $pending_strip}]
set east_column [expr {$west_column + $pending_w + $pending_channel}]
set pending_pitch [expr {$pending_h + $macro_stack_gap}]
foreach inst [lrange $unit_macros(pending) 0 2] index {0 1 2} {
  put_macro $inst $west_column [expr {$y0 + $index * $pending_pitch}] MY
}
foreach inst [lrange $unit_macros(pending) 3 5] index {0 1 2} {
  put_macro $inst $east_column [expr {$y0 + $index * $pending_pitch}] R0
}
set pending_top [expr {$y0 + 2 * $pending_pitch + $pending_h}]
set pending_right [expr {$east_column + $pending_w}]

# Place the node store and rate tables against the east edge, pins west
lassign [macro_size [lindex $unit_macros(node) 0]] node_w node_h
lassign [macro_size [lindex $unit_macros(rate) 0]] rate_w rate_h
set east_x [expr {$x1 - $node_w}]
put_macro [lindex $unit_macros(node) 0] $east_x $y0 R0
if {$node_h + 2 * $rate_h + 2 * $macro_stack_gap <= $height} {
  put_macro [lindex $unit_macros(rate) 0] $east_x [expr {$y0 + $node_h + $macro_stack_gap}] R0
  put_macro [lindex $unit_macros(rate) 1] $east_x [expr {$y0 + $node_h + $rate_h + 2 * $macro_stack_gap}] R0
  set east_top [expr {$y0 + $node_h + 2 * $rate_h + 2 * $macro_stack_gap}]
  set east_left $east_x
} else {
  put_macro [lindex $unit_macros(rate) 0] $east_x [expr {$y0 + $node_h + $macro_stack_gap}] R0
  set second_x [expr {$east_x - $east_channel - $rate_w}]
  put_macro [lindex $unit_macros(rate) 1] $second_x $y0 R0
  set east_top [expr {$y0 + $node_h + $rate_h + $macro_stack_gap}]
  set east_left $second_x
}

# Place the source store: three back-to-back pairs along the north edge, centred between the sides
lassign [macro_size [lindex $unit_macros(source) 0]] source_w source_h
set source_y [expr {$y1 - $source_h}]
set row_width [expr {6 * $source_w + 2 * $source_channel}]
set left_limit [expr {$x0 + $pending_strip}]
if {$source_y - $pending_top < $macro_min_gap} {
  set left_limit [expr {$pending_right + $macro_min_gap}]
}
set right_limit $x1
if {$source_y - $east_top < $macro_min_gap} {
  set right_limit [expr {$east_x - $macro_min_gap}]
}
set source_x [expr {floor(($left_limit + $right_limit - $row_width) / 2 / 0.432) * 0.432}]
if {$source_x < $left_limit || $source_x + $row_width > $right_limit} {
  error [format "floorplan: source store row of %.1f um does not fit between %.1f and %.1f" $row_width $left_limit $right_limit]
}
set x $source_x
foreach {left right} $unit_macros(source) {
  put_macro $left $x $source_y R0
  put_macro $right [expr {$x + $source_w}] $source_y MY
  set x [expr {$x + 2 * $source_w + $source_channel}]
}

foreach entry $placed {
  puts [format "floorplan: macro %-48s at %8.3f %8.3f  %s" {*}[lrange $entry 0 2] [lindex $entry 5]]
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep room for hold buffers along every macro pin edge, clear of the end caps
set edge_gap [expr {$macro_halo + 3 * [$tap_master getWidth] / double($dbu)}]
foreach entry $placed {
  lassign $entry name mx0 my0 mx1 my1 orient
  if {$orient eq "R0"} {
    set band [list [expr {max($x0, $mx0 - $edge_gap - $pin_edge_band)}] $my0 [expr {$mx0 - $edge_gap}] $my1]
  } else {
    set band [list [expr {$mx1 + $edge_gap}] $my0 [expr {min($x1, $mx1 + $edge_gap + $pin_edge_band)}] $my1]
  }
  if {[lindex $band 0] < [lindex $band 2]} {
    create_blockage -region $band -soft
  }
}

# Place pins by edge
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:*
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 4

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
  }
}
set used_area [expr {$cell_area + $macro_area + $tap_count * $tap_area}]
puts [format "floorplan: utilization %.1f%% (cells with scan flops, macros and taps over the core)" [expr {100.0 * $used_area / ($width * $height)}]]

write_db $build/floorplan/$design.odb
