# Slews at SS on every pin of the clock nets of a final design, worst first, and on named pins.
#
# Flow's extraction: CLOCK_DB and CLOCK_SPEF name the final database and its SPEF, read with the
# flow's views and functional constraints (run in the layout tool with the flow's environment).
# Sign-off's extraction: SIGNOFF_OUT names the --out folder of a sign-off run that timed the
# functional mode at SS; its database, SPEF, Liberty list and effective constraints are read
# (run in OpenROAD, which reads that database's schema).
# CLOCK_PINS lists pins to report by name. Prints "clock_slews: done" at the end.

set here [file dirname [info script]]
if {[info exists ::env(SIGNOFF_OUT)]} {
  set out $::env(SIGNOFF_OUT)
  set sta_script $out/timing/func/SS/sta.tcl
  if {![file exists $sta_script]} {
    error "clock_slews: no timing of func at SS in $out"
  }
  set handle [open $sta_script]
  set text [read $handle]
  close $handle
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    error "clock_slews: no Liberty list in $sta_script"
  }
  foreach lib $libs {
    read_liberty [string trim $lib \"]
  }
  read_db $out/layout/final.odb
  set spef $out/parasitics/SS.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  read_sdc $out/timing/func/SS/effective.sdc
  set source "sign-off extraction of $out"
  # The clock nets are found as the flow finds them
  set ::env(DESIGN) pce
  set ::env(BUILD) $out
  source [file join $here .. flow settings.tcl]
} else {
  source [file join $here .. flow settings.tcl]
  read_corner_views
  read_db $::env(CLOCK_DB)
  timing_setup
  read_spef $::env(CLOCK_SPEF)
  set source "flow's extraction, $::env(CLOCK_SPEF)"
}

puts "clock_slews: $source, func at SS"
lassign [clock_nets] trunk leaf gated
set nets [concat $trunk $leaf $gated]
if {![llength $nets]} {
  error "clock_slews: no clock net found"
}
set rows {}
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_slews: no slew at [get_full_name $pin]"
    }
    lappend rows [list [get_full_name $pin] $slew]
  }
}
set rows [lsort -real -decreasing -index 1 $rows]
puts "clock_slews: [llength $rows] pins on [llength $nets] clock nets"
foreach row [lrange $rows 0 5] {
  puts [format "clock_slews: worst %-44s %6.2f ps" {*}$row]
}
foreach bound {34 36 38 40} {
  set count 0
  foreach row $rows {
    if {[lindex $row 1] > $bound} {
      incr count
    }
  }
  puts "clock_slews: pins above $bound ps: $count"
}
if {[info exists ::env(CLOCK_PINS)]} {
  foreach name $::env(CLOCK_PINS) {
    set pin [get_pins $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts [format "clock_slews: pin %-26s %-22s %6.2f ps" $name $cell [get_property $pin slew_max]]
  }
}
puts "clock_slews: done"
