# supply pins of the buffers that placement added
global_connect

# The spares keep their legal places from here on, so that no later legalization moves them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
