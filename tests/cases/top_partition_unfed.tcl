# remove the vias that join u_part0's M5 VDD straps to the M6 straps above
set block [ord::get_db_block]
set box [[$block findInst u_part0] getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} {
      continue
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ne "M5"} {
      continue
    }
    if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
        [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "case: $removed M5 vias removed over u_part0"
