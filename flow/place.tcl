# Placement of pce

source [file join [file dirname [info script]] settings.tcl]
read_stage pdn
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# Place globally, timed
set_opt_config -area_per_period $place_area_per_period
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow $place_keep_resize

# Find the clock port behind each scan flop, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell] || [string match INV* $cell] || [string match CKINV* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose data comes straight from an input port may be a synchronizer's first stage
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![info exists flops($source)]} {
    error "place: scan flop [$inst getName] is clocked from '$source', not from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($source) [list $inst $x $y]
}
puts "place: [llength $flops(clk)] scan flops on clk, [llength $flops(ring_clk)] on ring_clk"

# Order a set of flops up one half of its strip and down the other
proc serpentine {entries} {
  set by_x [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Move a flop fed by a port away from the end of a chain
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![fed_by_port [lindex $chain $index 0]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "place: every flop of a chain is fed by a port"
}

# Cut the clk flops into vertical strips of equal count, one chain each
set chains {}
set by_x [lsort -integer -index 1 $flops(clk)]
set total [llength $by_x]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_clk}]
  set last [expr {($chain + 1) * $total / $scan_chains_clk - 1}]
  lappend chains [safe_end [serpentine [lrange $by_x $first $last]]]
}
lappend chains [safe_end [serpentine $flops(ring_clk)]]

# Stitch each chain from scan_in[i] through SI and QN to scan_out[i]
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "place: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach entry $chain {
    set si [[lindex $entry 0] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
        break
      }
    }
  }
  puts [format "place: chain %2d on %-8s %5d flops, last %s" $index \
    [expr {$index < $scan_chains_clk ? "clk" : "ring_clk"}] [llength $chain] [[lindex $chain end 0] getName]]
  # Report an overlong chain and go on; the floorplan check holds the limit
  if {[llength $chain] > $scan_chain_limit * 1.05} {
    puts "place: chain $index holds [llength $chain] flops, over $scan_chain_limit"
  }
  incr index
}

# Buffer every port, the stitched scan ports too, and keep the buffers through later repairs, since
# sign-off wants a cell at each port that switches
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# Place pins again for the stitched chains, then settle the cells around them
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:*
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 4

# Find the flops that take a port's data or drive an output, directly or through one buffer
proc port_flops {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match scan_* [$bterm getName]] || [lsearch $::clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend nets [[$inst findITerm A] getNet]
      } elseif {[$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D QN}} {
          lappend found [list $inst $bterm]
        }
      }
    }
  }
  return $found
}

# Hold the port registers beside their pins while the rest settles, so that
# the port budgets go to the wire inside the block and not to the pin leg
set port_registers {}
foreach entry [port_flops] {
  lassign $entry inst bterm
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend port_registers $inst
}
puts "place: [llength $port_registers] port registers held beside their pins"
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow $place_keep_resize

# Buffer long and heavy nets, the scan enable among them. The enables that case analysis holds
# would else keep all their loads, and their edges are timed in the shift mode.
estimate_parasitics -placement
repair_design -case_ports
set scan_enable [$block findNet $scan_enable_port]
puts "place: $scan_enable_port drives [llength [$scan_enable getITerms]] pins after repair"

# Repair the worst setup paths before legalizing
repair_timing -setup -repair_tns $place_repair_tns
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

# Legalize
detailed_placement
check_placement
global_connect

write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v
