# Bank master before the top's finish: give the rmu_bank master in the top's
# database the M6 obstructions of the released abstract again.
#
# Why: the floorplan reads the abstract without its M6 obstructions and lays
# them over each bank as obstructions of the design (flow/rmu/floorplan.tcl),
# so that the global router keeps M7's capacity over the banks. Sign-off
# compares the master in the final database with the released LEF ([[macro]]
# in signoff/rmu.toml); on top-21 its macros check read "1 differences from
# the LEF that the layout was made with: the obstructions on M6". The routes
# are done, and the design's obstructions cover the same shapes, so the boxes
# change nothing that the finish makes: fill keeps off the bank by its
# outline, and the GDS takes the bank's own layout.
#
# Inputs: STAGE_INPUT (the Vt swap's database), BANK_LEF (the released
# abstract). Writes master.odb in BUILD_DIR.

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The M6 obstructions of the released abstract, read as the floorplan reads them
set file [open $::env(BANK_LEF)]
set lines [split [read $file] \n]
close $file
set rects {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^  (OBS|PIN|END)\M} $line -> section]} {
    set layer ""
  }
  regexp {^    LAYER (\S+) ;$} $line -> layer
  if {$section eq "OBS" && $layer eq "M6"} {
    if {[regexp {^ +RECT +([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+) ;$} $line -> x0 y0 x1 y1]} {
      lappend rects [list $x0 $y0 $x1 $y1]
    } elseif {![regexp {^    LAYER M6 ;$} $line]} {
      error "bank_master: line not understood in $::env(BANK_LEF): $line"
    }
  }
}
if {![llength $rects]} {
  error "bank_master: no M6 obstruction in $::env(BANK_LEF)"
}

set master [[ord::get_db] findMaster rmu_bank]
if {$master eq "NULL"} {
  error "bank_master: no rmu_bank master in the database"
}
set m6 [$tech findLayer M6]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m6} {
    error "bank_master: the rmu_bank master already has M6 obstructions"
  }
}
foreach rect $rects {
  lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
  if {[odb::dbBox_create $master $m6 $x0 $y0 $x1 $y1] eq "NULL"} {
    error "bank_master: M6 obstruction [join $rect { }] not created"
  }
}
write_db $build_dir/master.odb
puts "bank_master: [llength $rects] M6 obstructions of [file tail $::env(BANK_LEF)] given to the rmu_bank master"
