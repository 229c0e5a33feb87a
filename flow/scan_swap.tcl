# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]

# Keep the TAP's flops out of the chains, since the TAP controls test
set kept {u_tap.*}

# Replace each DFFHQN by SDFHx1 under the same name, with SE on scan_en and SI
# open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
  if {[string match $kept $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to [$scan_master getName]"

global_connect
write_db $build_dir/scan.odb
