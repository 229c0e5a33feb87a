# Fill and final views

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# Fill the rows with plain fillers. Decaps would bring first-metal shapes
# next to routed wires.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Write the database and DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
puts "finish: final views written"
