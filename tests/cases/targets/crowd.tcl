# Top crowded with spare banks and buffers

read_db $::env(ODB)
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster rmu_bank]
for {set number 0} {$number < 4} {incr number} {
  odb::dbInst_create $block $bank_master spare_bank$number
}

# Add spare buffers, since the placed top's cells alone fill too little of what the spare banks leave
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
for {set number 0} {$number < 3000} {incr number} {
  odb::dbInst_create $block $buffer_master spare_buffer$number
}
puts "crowd: 4 spare banks and 3000 spare buffers added"
write_db $::env(OUT)
