# Finishing of pce: fill, supplies and the hand-off databases

source [file join [file dirname [info script]] settings.tcl]
read_corner_stage $::env(FINAL_FROM)
timing_setup
set out $build/final

# Fill the rows and join every supply pin
filler_placement $fill_cells
global_connect
check_placement

# Stop on a supply that is not in one piece with every pin on it
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "final: the $supply grid is not connected"
  }
}

# Save before extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Time the final design at both corners and write its parasitics
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_spef $out/$design.spef
puts "final: extracted"
report_stage final
