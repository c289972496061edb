# Hand-off views of pce

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set out $build/views
set libraries [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)]

# Load one corner only, because a second corner in the session leaks its delays into the model
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$corner ne "none"} {
  foreach lib [concat [dict get $libraries $corner] $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
  }
}
read_db $build/final/$design.odb

# Drop the input drivers from the constraints, since the model would count them into every arc
set source [open $::env(FUNC_SDC)]
set lines {}
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend lines $line
  }
}
close $source
set views_sdc $out/${design}_views.sdc
set sink [open $views_sdc w]
puts $sink [join $lines "\n"]
close $sink
set ::clock_tree_built 1
set ::flow_scan_free 0
set ::env(SIGNOFF_ROLE) [expr {$corner eq "none" ? "slow" : $corner}]
read_sdc $views_sdc

if {$corner eq "none"} {
  # Write the abstract, netlist, parasitics and constraints
  write_abstract_lef $out/$design.lef
  write_verilog $out/$design.v
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_spef $out/$design.spef
  write_sdc $out/$design.sdc
} else {
  # Write the timing model of this corner on extracted wires
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
}
puts "views: $corner written"
