# Picture of pce at a stage

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $build/$stage/$design.def

# Drop the reserved-track blockages and supply wires from this copy, so that the cells show
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

set picture $build/$stage/$design.png
file delete $picture
# Show placement density, since single cells are below a pixel at this size
save_image -width 800 -display_option {"Heat Maps/Placement Density" true} $picture
if {![file exists $picture]} {
  error "picture: no image written"
}
