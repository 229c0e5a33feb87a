# Top crowded with spare banks

read_db $::env(ODB)
set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster rmu_bank]
for {set number 0} {$number < 4} {incr number} {
  odb::dbInst_create $block $bank_master spare_bank$number
}
puts "crowd: 4 spare banks added"
write_db $::env(OUT)
