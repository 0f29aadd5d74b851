# Power grid without the lower VDD_SW straps on M8 west of the histogram column

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]

# Cut the M8 straps below y 135 um back to x 250 um
# They carry the current of the lower two bump rows across the block, so the drop must rise past the limit. A cut
# below y 115 um was enough at release 1.0's power and not at release 1.1's (2.24% against 3%). The straps
# above stay, because the macro grids reach VDD_SW through them, and the part
# east of x 250 um stays, because a histogram register file there reaches VDD_SW only through these straps, and
# without it the grid falls apart instead of dropping.
set keep_x [expr {round(250.0 * $dbu)}]
set removed 0
foreach wire [[$block findNet VDD_SW] getSWires] {
  set cut {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} continue
    if {[$box yMax] > round(135.0 * $dbu) || [$box xMin] >= $keep_x} continue
    lappend cut [list $box [$box xMax] [$box yMin] [$box yMax]]
  }
  foreach entry $cut {
    lassign $entry box x1 y0 y1
    odb::dbSBox_destroy $box
    if {$x1 > $keep_x} {
      odb::dbSBox_create $wire $m8 $keep_x $y0 $x1 $y1 STRIPE
    }
    incr removed
  }
}
if {$removed == 0} {
  error "ir_straps: no VDD_SW strap on M8 below y 135 um west of x 250 um"
}
puts "ir_straps: $removed VDD_SW straps cut back to x 250 um on M8"
write_db $::env(STAGE_OUT)
