# Routing of pce

source [file join [file dirname [info script]] settings.tcl]
read_corner_stage cts
timing_setup
set out $build/route
set_deadline $route_deadline

# Route globally; an overflow stops the run with the congestion report written
foreach {layers adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: at global route"
report_stage route
file rename -force $out/summary.rpt $out/summary_global.rpt

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_stage
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: after repair on global routes"
report_stage route
file rename -force $out/summary.rpt $out/summary_repaired.rpt
write_db $out/global.odb

# Count antenna faults on the global routes
puts "route: [check_antennas -report_file $out/antenna_global.rpt] antenna faults on global routes"

# Route in detail
detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "route: [check_antennas -report_file $out/antenna.rpt] antenna faults after detailed routing"
set wiring_faults [check_wiring]
puts "route: $wiring_faults wiring faults"
global_connect

# Save before extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "route: after detailed routing, extracted"
report_stage route

# Stop on what the router left: a marker in its report, or an open or dangling wire
set report [open $out/drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "route: $markers router violations"
if {$markers > 0 || $wiring_faults > 0} {
  error "route: $markers router violations and $wiring_faults wiring faults are left"
}
