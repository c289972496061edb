# Design-rule markers of a routed stage of pce, as OpenROAD's detailed-route checker reads the
# technology LEF. The router's own check passes wires that this checker marks (line ends near
# blocks or staggered, short jogs), and sign-off's routing check uses this checker, so the layout
# is held to it. Runs in OpenROAD on the stage's DEF; writes MARKERS_STAGE/markers.rpt.

set stage $::env(MARKERS_STAGE)
set build $::env(BUILD)
set design $::env(DESIGN)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/$stage/$design.def
set block [ord::get_db_block]

# The checker works in tiles of seven gcells; give it gcells of 17/7 um as on the sign-off check
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(17 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# Check in strips of about 40 um across the die, one after the other, since the whole die at once
# took about 17 GB; the strips' reports are joined
set report $build/$stage/markers.rpt
file delete $report
set strip_width [expr {40 * [$block getDbUnitsPerMicron]}]
set joined [open $report.part w]
set strips 0
for {set x [$die xMin]} {$x < [$die xMax]} {set x [expr {$x + $strip_width}]} {
  set part $build/$stage/markers_strip.rpt
  file delete $part
  set right [expr {min($x + $strip_width, [$die xMax])}]
  drt::check_drc -box [list $x [$die yMin] $right [$die yMax]] -output_file $part -marker_name markers
  if {![file exists $part]} {
    error "markers: the checker wrote no report for the strip from x = $x"
  }
  set in [open $part]
  puts -nonewline $joined [read $in]
  close $in
  file delete $part
  incr strips
}
close $joined
file rename -force $report.part $report
set in [open $report]
set count [regexp -all {violation type:} [read $in]]
close $in
puts "markers: $count markers in $strips strips on $stage"
