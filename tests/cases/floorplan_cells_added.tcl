# unplaced buffers for 8% of the core, as a netlist grown past its window would bring
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set added [expr {int(ceil(0.08 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create $block $master case_added_$index
}
puts "case: $added [$master getName] cells added"
