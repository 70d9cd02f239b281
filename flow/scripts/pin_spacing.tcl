# Pin spacing chosen at the floorplan, passed to place_pins
set spacing [odb::dbDoubleProperty_find [ord::get_db_block] pin_min_distance]
if {$spacing eq "NULL"} {
  error "the floorplan holds no pin spacing"
}
set ::env(PLACE_PINS_ARGS) [format "-min_distance %.3f" [$spacing getValue]]
