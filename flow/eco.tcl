# Timing ECO of pce on the routed design

source [file join [file dirname [info script]] settings.tcl]
read_corner_stage route
timing_setup
set out $build/eco
set_deadline $eco_deadline

# Time the routed design as it stands
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "eco: before repair"
report_stage eco
file rename -force $out/summary.rpt $out/summary_before.rpt

# Repair setup and hold on extracted wires, routing each round and undoing rounds that lose
unset_dont_use $hold_cells
repair_routed_timing -rounds $eco_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] -design_args [list -case_ports -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin] \
  -route_args [list -droute_time_limit $eco_route_time_limit] {*}$eco_options
set_dont_use $hold_cells
puts "eco: [check_wiring] wiring faults"
global_connect

# Save before the last extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def

extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "eco: after repair"
report_stage eco
