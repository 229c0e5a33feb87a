# Doctored databases

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {$::env(LEVEL) eq "rmu_bank"} {
  # Move three cells in five to their SLVT twins
  set index 0
  set swapped 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    set twin [[ord::get_db] findMaster [regsub {_[LR]$} [$master getName] _SL]]
    if {[incr index] % 5 < 3 && $twin ne "NULL" && $twin ne $master} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "doctor: $swapped cells swapped to SLVT"

  # Add hold buffers worth a sixth of the cell area, which also fills the bank past 60%
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count [expr {int($cell_area / 6 / ([$buffer getWidth] * double([$buffer getHeight])))}]
  for {set number 0} {$number < $count} {incr number} {
    odb::dbInst_create $block $buffer hold$number
  }
  puts "doctor: $count hold buffers added"
} else {
  # Widen the channel between B0 and B1 by 5 um
  set bank [$block findInst {g_bank\[1\].u_bank}]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + 5 * $dbu}] $y
  $bank setPlacementStatus FIRM
  puts "doctor: B1 moved 5 um east"
}

write_db $::env(OUT)
