# Cells grown by repair well past the utilization band
# expect: ^FAIL  utilization
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

# 3,300 um2 of extra buffers is about ten points of utilization
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
for {set i 0} {$i < int(3300.0 / $buffer_area)} {incr i} {
  odb::dbInst_create $block $buffer repair_buffer_$i
}
