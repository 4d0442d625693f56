# Three thousand extra buffers in the bank

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
for {set i 0} {$i < 3000} {incr i} {
  odb::dbInst_create $block $master extra_buffer_$i
}
