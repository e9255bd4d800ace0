foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
    $inst setPlacementStatus FIRM
    break
  }
}
