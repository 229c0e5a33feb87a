# Extraction of a routed database's wires into a SPEF (SPEF_OUT), in a
# session of its own. Extraction drops the router's patches from the
# database in memory (flow/eco.tcl writes its database before it for that
# reason), so a stage that changes a routed database and needs its wires
# reads them from this file instead.

source $::env(FLOW_DIR)/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to [file tail $::env(SPEF_OUT)]"
