# Session setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# Read the Liberty of each corner: the flop, logic and buffer libraries of
# every Vt. LIB_CORNERS gives several (slow and fast for repair), LIB_CORNER one.
set corner_names {SS slow FF fast TT typical}
if {[info exists ::env(LIB_CORNERS)]} {
  set corners $::env(LIB_CORNERS)
} elseif {[info exists ::env(LIB_CORNER)]} {
  set corners [list $::env(LIB_CORNER)]
} else {
  set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}[lmap kit_corner $corners {dict get $corner_names $kit_corner}]
}
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach kit_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner [dict get $corner_names $kit_corner]] : {}}]
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  # The result store macro has a typical view only
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeregfile_128x64.lib

  # The hardened bank's timing view at the top
  if {[info exists ::env(BANK_VIEWS)]} {
    read_liberty {*}$corner_option $::env(BANK_VIEWS)/rmu_bank_[dict get $corner_names $kit_corner].lib
  }
}

# Read the database of the stage before, or the libraries for a new one
if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  if {[info exists ::env(BANK_LEF)]} {
    read_lef $::env(BANK_LEF)
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

source $platform_dir/setRC.tcl

# Estimate clock wires on M5 rather than the platform's average layer
set_wire_rc -clock -layer M5

# Keep the platform's excluded cells out of repair, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
