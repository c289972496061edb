# Marker repair of pce on the routed design: the nets that OpenROAD's route checker marks on the
# ECO's design (flow/markers.tcl, listed by scripts/marker_nets.py) lose their wires and are
# routed again, with the wires around them loaded as they are

source [file join [file dirname [info script]] settings.tcl]
read_corner_stage eco
timing_setup
set out $build/repair
set_deadline $eco_deadline

set list [open $out/nets.txt]
set names [split [string trim [read $list]] "\n"]
close $list
set block [ord::get_db_block]
set cleared 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "repair: the checker names net $name, which the design does not hold"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "repair: $cleared of [llength $names] marked nets lost their wires"

detailed_route -output_drc $out/drc.rpt -droute_time_limit $eco_route_time_limit -verbose 1
set wiring_faults [check_wiring]
puts "repair: $wiring_faults wiring faults"
global_connect

# Save before extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def

extract_parasitics -ext_model_file $extraction_rules -for_timing
puts "repair: after routing the marked nets again"
report_stage repair

set report [open $out/drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "repair: $markers router violations"
if {$markers > 0 || $wiring_faults > 0} {
  error "repair: $markers router violations and $wiring_faults wiring faults are left"
}
