# Clock tree of pce

source [file join [file dirname [info script]] settings.tcl]
read_corner_stage place
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
source $::env(GRADE_DIR)/clock_trunk.tcl
set_routing_layers -signal [join $signal_layers -] -clock $clock_trunk_bottom_layer-$clock_trunk_top_layer
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# Take the SRAM clock pins off the tree; they are hung on the register tree once it stands
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend macro_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_skew_limit -apply_ndr none \
  -distance_between_buffers $clock_buffer_distance -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_sink_slew
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
write_db $build/cts/tree.odb
puts "cts: tree as built"
report_clock_skew -digits 1
report_clock_latency -digits 1

# Clock arrival at a pin, the slowest edge at the slow corner
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Mean clock arrival at the flops that launch into a macro
proc launch_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name != $::macro_clock_pin"]
  set total 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_register_clock] || [get_property $start instance] eq [get_cells [$inst getName]]} {
      continue
    }
    set value [arrival [get_full_name $start]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

set dbu [$block getDefUnits]
set reach [expr {int($macro_clock_reach * $dbu)}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]

# Tree buffer inputs near a point, with their arrivals, searched outwards until some lie within reach
proc taps_near {nets x0 y0} {
  set taps {}
  for {set scale 1} {![llength $taps] && $scale <= 8} {set scale [expr {$scale * 2}]} {
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        if {[string match macro_clock_buf_* [[$iterm getInst] getName]]} {
          continue
        }
        lassign [iterm_xy $iterm] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance <= $scale * $::reach} {
          set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          lappend taps [list $net $x $y [arrival $pin] $distance]
        }
      }
    }
  }
  return $taps
}

# Hang each macro by a buffer of its own on a tree net near its clock pin, so that the macro is
# clocked the lead ahead of its launching flops. The buffer stands at the tap; its delay with the
# wire to the macro is first guessed, then measured, and the tap chosen again.
set macros {}
set macro_buffers {}
set macro_index 0
foreach entry $macro_clocks {
  lassign $entry inst original
  set name [$inst getName]
  set launch [launch_arrival $inst]
  if {$launch eq ""} {
    error "cts: no register launches into $name"
  }
  set root [$block findNet $original]
  if {[llength [$root getBTerms]] == 0} {
    error "cts: $name was clocked from $original, which is no clock port"
  }
  # Only nets ahead of every clock gate may clock a macro
  lassign [clock_nets [[lindex [$root getBTerms] 0] getName]] trunk leaf
  lassign [iterm_xy [$inst findITerm $macro_clock_pin]] pin_x pin_y
  set taps [taps_near [concat $trunk $leaf] $pin_x $pin_y]
  if {![llength $taps]} {
    error "cts: no clock tree net within [expr {8 * $macro_clock_reach}] um of $name"
  }
  # Stand the buffer just outside the pin edge, because the SRAM clock pin's 25 fF slows any longer wire
  set box [$inst getBBox]
  set offset [expr {int(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buf_$macro_index"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "macro_clock_net_$macro_index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$inst findITerm $macro_clock_pin] connect $buffer_net

  # Feed it from a second buffer at the tap, so that the long wire loads neither the tree net nor the SRAM
  set feeder [odb::dbInst_create $block $buffer_master "macro_clock_feed_$macro_index"]
  set feed_net [odb::dbNet_create $block "macro_clock_feed_net_$macro_index"]
  $feed_net setSigType CLOCK
  [$feeder findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  lappend macros [list $inst $feeder $taps [expr {$launch - $macro_clock_lead}] $macro_buffer_delay]
  lappend macro_buffers $buffer $feeder
  incr macro_index
}

for {set round 0} {$round < 3} {incr round} {
  set updated {}
  foreach entry $macros {
    lassign $entry inst buffer taps target delay
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap net x y tap_arrival distance
      set cost [expr {abs($tap_arrival + $delay - $target) + $::macro_clock_wire_cost * $distance / $dbu}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    lassign $best net x y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend updated [list $inst $buffer $taps $target $delay]
  }
  detailed_placement
  estimate_parasitics -placement

  # Measure the delay of both buffers with their wires, for the next round
  set macros {}
  foreach entry $updated {
    lassign $entry inst buffer taps target delay
    set name [$inst getName]
    set macro_arrival [arrival "$name/$macro_clock_pin"]
    set measured [expr {$macro_arrival - [arrival "[$buffer getName]/A"]}]
    puts [format "cts: round %d, macro %-48s clock %6.1f ps, aim %6.1f ps, buffer and wire %5.1f ps" \
      $round $name $macro_arrival $target $measured]
    lappend macros [list $inst $buffer $taps $target $measured]
  }
}
foreach buffer $macro_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}


# Worst estimated slew on each clock net above a bound, with the net's driver
proc clock_nets_above {bound} {
  estimate_parasitics -placement
  lassign [clock_nets] trunk leaf gated
  set over {}
  foreach net [concat $trunk $leaf $gated] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $bound} {
      lappend over [list $net $worst]
    }
  }
  return $over
}

# Keep every clock net below the guard slew: a net above it gets the next larger buffer as its
# driver, and its parent is measured again, until none is above. The SRAM clock feeders, hung
# after the tree was balanced, load the tree nets that they tap, and several of them may share one.
proc guard_clock_slews {} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set over [clock_nets_above $::clock_slew_guard]
    if {![llength $over]} {
      puts "cts: every clock net at or below $::clock_slew_guard ps, after $pass resizing passes"
      return
    }
    foreach entry $over {
      lassign $entry net worst
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "cts: clock net [$net getName] at [format %.1f $worst] ps has no cell driver"
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^BUF(x[0-9]+f?)_(.*)$} $master -> size suffix]} {
        error "cts: clock net [$net getName] at [format %.1f $worst] ps is driven by $master, which is no buffer"
      }
      set at [lsearch -exact $::clock_buffer_sizes $size]
      if {$at < 0 || $at + 1 >= [llength $::clock_buffer_sizes]} {
        error "cts: clock net [$net getName] at [format %.1f $worst] ps has no buffer larger than $master"
      }
      set larger "BUF[lindex $::clock_buffer_sizes [expr {$at + 1}]]_$suffix"
      puts [format "cts: clock net %-32s %5.1f ps, driver %s from %s to %s" [$net getName] $worst [$driver getName] $master $larger]
      replace_cell [$driver getName] $larger
    }
  }
  set over [clock_nets_above $::clock_slew_guard]
  if {[llength $over]} {
    error "cts: [llength $over] clock nets above $::clock_slew_guard ps after eight resizing passes"
  }
}

guard_clock_slews

# Report where each macro's clock landed against its launching flops
foreach entry $macros {
  set inst [lindex $entry 0]
  set macro_arrival [arrival "[$inst getName]/$macro_clock_pin"]
  set launch [launch_arrival $inst]
  puts [format "cts: macro %-48s clock %6.1f ps, launching flops %6.1f ps, lead %5.1f ps" \
    [$inst getName] $macro_arrival $launch [expr {$launch - $macro_arrival}]]
}
puts "cts: tree with the macros hung"
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup, then hold with the delay cells freed
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
guard_clock_slews

# Legalize, then keep the trunk on its layers
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
restrict_clock_layers

report_stage cts
write_db $build/cts/$design.odb
