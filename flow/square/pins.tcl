# Pin placement, square part

source flow/load.tcl
source flow/square/plan.tcl
set stage_dir $::env(STAGE_DIR)

# Read the order of release 2.0's pins along each edge
# The table gives each port's layer and rectangle on release 2.0's die. Only the order along each edge is kept, so
# every bus keeps the sequence that a top's wiring may follow.
set handle [open constraints/pins.txt]
set table {}
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name layer x0 y0 x1 y1
  lappend table [list $name $x0 $y0 $x1 $y1]
}
close $handle
set old_width [tcl::mathfunc::max {*}[lmap entry $table { lindex $entry 3 }]]
set old_height [tcl::mathfunc::max {*}[lmap entry $table { lindex $entry 4 }]]
set sides {north {} south {} west {} east {}}
foreach entry $table {
  lassign $entry name x0 y0 x1 y1
  if {$x0 == 0.0} {
    dict lappend sides west [list $y0 $name]
  } elseif {abs($x1 - $old_width) < 1e-6} {
    dict lappend sides east [list $y0 $name]
  } elseif {$y0 == 0.0} {
    dict lappend sides south [list $x0 $name]
  } elseif {abs($y1 - $old_height) < 1e-6} {
    dict lappend sides north [list $x0 $name]
  } else {
    error "pins: $name is on no edge of release 2.0's die"
  }
}
foreach side [dict keys $sides] {
  dict set sides $side [lmap entry [lsort -real -index 0 [dict get $sides $side]] { lindex $entry 1 }]
}

# Place one pin as a rectangle in um, fixed
set tech [ord::get_db_tech]
set placed {}
proc place_pin {name layer x0 y0 x1 y1} {
  global block tech dbu placed
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: $name is no port" }
  if {[dict exists $placed $name]} { error "pins: $name placed twice" }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $pin setPlacementStatus FIRM
  dict set placed $name 1
}

# Lay a run of pins on every second M5 track along the north or south edge, centred on a given x
# M5's 48 nm pitch divides the die's side, so the pins of every slot in a row fall on the top's tracks.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $um}]
set die_height [expr {[$die yMax] / $um}]
set pin_pitch 0.096
set pin_depth 0.084
proc place_run {names side centre} {
  global pin_pitch pin_depth die_height core_x0 core_x1
  set start [expr {0.048 * round(($centre - ([llength $names] - 1) * $pin_pitch / 2.0) / 0.048)}]
  set end [expr {$start + ([llength $names] - 1) * $pin_pitch + 0.024}]
  if {$start < $core_x0 || $end > $core_x1} { error "pins: the $side run at $centre um leaves the core" }
  set y0 [expr {$side eq "north" ? $die_height - $pin_depth : 0.0}]
  foreach name $names index [lsearch -all $names *] {
    set x [expr {$start + $index * $pin_pitch}]
    place_pin $name M5 $x $y0 [expr {$x + 0.024}] [expr {$y0 + $pin_depth}]
  }
  puts [format "pins: %d pins on the %s edge from x %.3f to %.3f um" [llength $names] $side $start $end]
  return [list $start $end]
}

# Pixel stream over the row-buffer channel, beside the pix_tready island
place_run [dict get $sides north] north [expr {($pixel_x0 + $pixel_x1) / 2.0}]

# Token stream under the back end, and the fabric ports at the middle of the south edge
set south [dict get $sides south]
set first_token [lsearch -glob $south tok_*]
set fabric [lrange $south 0 [expr {$first_token - 1}]]
set token [lrange $south $first_token end]
if {[llength [lsearch -all -inline -not -glob $token tok_*]] > 0} { error "pins: the token run holds other ports" }
set fabric_run [place_run $fabric south [expr {($core_x0 + $core_x1) / 2.0}]]
set token_run [place_run $token south [expr {($back_x0 + $back_x1) / 2.0}]]
if {[lindex $token_run 0] < [lindex $fabric_run 1] + 1.0} { error "pins: the token run meets the fabric run" }

# Ring pins on M4, flush with the west and east edges at the same y
# Each ring_out bit has exactly the layer, width and y of its ring_in bit, so that abutted engines join pin to pin.
# The bits sit on every second M4 track, centred in the always-on band that holds the ring registers.
set west [dict get $sides west]
set east [dict get $sides east]
if {[llength $west] != [llength $east]} { error "pins: [llength $west] ring inputs against [llength $east] outputs" }
set ring_start [expr {0.048 * round((($band_y0 + $band_y1) / 2.0 - ([llength $west] - 1) * $pin_pitch / 2.0) / 0.048)}]
foreach input $west output $east index [lsearch -all $west *] {
  if {[string map {ring_in_ ring_out_} $input] ne $output} { error "pins: $input faces $output" }
  set y [expr {$ring_start + $index * $pin_pitch}]
  place_pin $input M4 0.0 $y $pin_depth [expr {$y + 0.024}]
  place_pin $output M4 [expr {$die_width - $pin_depth}] $y $die_width [expr {$y + 0.024}]
}
puts [format "pins: %d ring pairs from y %.3f to %.3f um" [llength $west] $ring_start \
  [expr {$ring_start + ([llength $west] - 1) * $pin_pitch + 0.024}]]

# Require every port to be placed
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} { error "pins: port [$bterm getName] has no place" }
}

# Save
write_db $stage_dir/pins.odb
write_def $stage_dir/pins.def
source flow/report.tcl
report_stage pins $stage_dir
