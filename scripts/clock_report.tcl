# Clock insertion delay and skew of pce

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $build/cts/$design.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set report_file $build/checks/clock_$corner.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}
set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL)}]
set sdc $::env(FUNC_SDC)
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc $::env(CLOCK_SDC)
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
}

# Pick the corner's cell views
switch -- $corner {
  slow {
    set corner_libs $::env(SLOW_LIBS)
  }
  fast {
    set corner_libs $::env(FAST_LIBS)
  }
  default {
    note "clock_report: FAIL unknown corner $corner, slow or fast expected"
    exit 1
  }
}

# Load one corner only. Views of a second corner in the same session would mix their delays
# into these figures. The macros have only a typical view, which serves both corners.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $corner_libs $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $database

# Check that no view of the other corner came in
set other [expr {$corner eq "slow" ? "*_FF_*" : "*_SS_*"}]
foreach lib [get_libs *] {
  if {[string match $other [get_name $lib]]} {
    puts "clock_report: FAIL [get_name $lib] is loaded in the $corner session"
    exit 1
  }
}

# Read the func constraints with this corner's derates, which they choose by role
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

note "clock_report: $database"
note "clock_report: $corner corner, [file tail $sdc], derates for $corner, parasitics estimated from placement"
if {$ideal} {
  note "clock_report: clocks left ideal on request; the figures below only show that the report runs"
}

# Sort the clock pins of registers into flops on the free tree, flops behind a clock gate,
# clock gates and SRAMs
lassign [clock_nets] trunk_nets leaf_nets gated_nets
array set behind_gate {}
foreach net $gated_nets {
  set behind_gate([$net getName]) 1
}

proc pin_group {pin} {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    return srams
  }
  if {[string match ICG* $cell]} {
    return gates
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [info exists ::behind_gate([get_full_name $net])]} {
    return gated
  }
  return free
}

proc on_clock {pin clock_name} {
  foreach pin_clock [get_property $pin clocks] {
    if {[get_property $pin_clock name] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# Clock pins of the clock gates, which all_registers leaves out
proc gate_pins {clock_name} {
  set pins {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]] && [on_clock $pin $clock_name]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrivals {pins property} {
  set values {}
  set missing 0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      incr missing
      continue
    }
    lappend values $value
  }
  return [list $values $missing]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
}

# Report insertion delay and its spread at every sink, late then early
set failures 0
note ""
note [format "%-9s %-6s %6s %9s %9s %9s %9s   %s" clock sinks count "min ps" "mean ps" "max ps" "skew ps" arrival]
foreach clock_name {clk ring_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    note "clock_report: FAIL no clock $clock_name in the constraints"
    incr failures
    continue
  }
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    note "clock_report: FAIL no register clock pin on $clock_name"
    incr failures
    continue
  }
  lappend sinks {*}[gate_pins $clock_name]
  array unset groups
  foreach name {free gated gates srams} {
    set groups($name) {}
  }
  foreach pin $sinks {
    lappend groups([pin_group $pin]) $pin
  }

  foreach name {all free gated gates srams} {
    set group_pins [expr {$name eq "all" ? $sinks : $groups($name)}]
    if {[llength $group_pins] == 0} {
      note [format "%-9s %-6s %6d" $clock_name $name 0]
      continue
    }
    foreach {label property} {late arrival_max_rise early arrival_min_rise} {
      lassign [arrivals $group_pins $property] values missing
      if {$missing > 0} {
        note "clock_report: FAIL $missing $name clock pins of $clock_name have no $label arrival"
        incr failures
      }
      if {[llength $values] == 0} {
        continue
      }
      lassign [spread $values] low mean high skew
      note [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f   %s" $clock_name $name [llength $values] \
        $low $mean $high $skew $label]
    }
  }
  if {!$ideal && ![get_property $clock is_propagated]} {
    note "clock_report: FAIL $clock_name is not propagated"
    incr failures
  }
}
note ""
note "Sinks: free are flops on the tree ahead of every clock gate, gated are flops behind one,"
note "gates are the clock gates' own clock pins and srams the macros' clock pins. Skew is the"
note "spread of one arrival over the group, without common path pessimism removal."
close $report

# Append the path-based skew, setup then hold, and the latency summary
foreach check {-setup -hold} {
  foreach clock_name {clk ring_clk} {
    sta::redirect_file_append_begin $report_file
    report_clock_skew $check -clock $clock_name -digits 1
    sta::redirect_file_end
  }
}
sta::redirect_file_append_begin $report_file
report_clock_latency -digits 1
sta::redirect_file_end

if {$failures > 0} {
  puts "clock_report: FAIL $failures problems at the $corner corner"
  exit 1
}
puts "clock_report: done, $corner corner"
