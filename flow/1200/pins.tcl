# Pin placement

source flow/load.tcl
source flow/1200/plan.tcl
set stage_dir $::env(STAGE_DIR)

# Put every pin where the top expects it
# The pins keep the edges, layers, order and places of release 1.0. The placer would now order them by the new
# netlist, so they are read from a table instead.
set tech [ord::get_db_tech]
set placed {}
set handle [open constraints/pins.txt]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name layer x0 y0 x1 y1 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: the table places $name, which is no port" }
  if {[dict exists $placed $name]} { error "pins: the table places $name twice" }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $pin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  dict set placed $name 1
}
close $handle
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} { error "pins: port [$bterm getName] has no place in the table" }
}
puts "pins: [dict size $placed] pins placed from constraints/pins.txt"

# Save
write_db $stage_dir/pins.odb
write_def $stage_dir/pins.def
source flow/report.tcl
report_stage pins $stage_dir
