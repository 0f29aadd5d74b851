# Power grid without the lower VDD_SW straps on M8 west of the histogram column

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]

# Place the cut at release 2.0's share of the die
# On its 313.20 x 156.60 um die the straps below y 135 um are cut back to x 250 um. They carry the current of the
# lower two bump rows across the block, so the drop must rise past the limit. A cut below y 115 um was enough at
# release 1.0's power and not at release 1.1's (2.24% against 3%). The straps above stay, because the macro grids
# reach VDD_SW through them, and the part east of the cut stays, because a histogram register file there reaches
# VDD_SW only through these straps, and without it the grid falls apart instead of dropping. The square part takes
# the same shares of its own die.
set die [$block getDieArea]
set cut_y [expr {[$die yMin] + round(135.0 / 156.6 * [$die dy])}]
set keep_x [expr {[$die xMin] + round(250.0 / 313.2 * [$die dx])}]
set cut_text [format "below y %.3f um west of x %.3f um" [expr {double($cut_y) / $dbu}] [expr {double($keep_x) / $dbu}]]

# Cut the M8 straps
set removed 0
foreach wire [[$block findNet VDD_SW] getSWires] {
  set cut {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} continue
    if {[$box yMax] > $cut_y || [$box xMin] >= $keep_x} continue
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
  error "ir_straps: no VDD_SW strap on M8 $cut_text"
}
puts "ir_straps: $removed VDD_SW straps on M8 $cut_text cut back"
write_db $::env(STAGE_OUT)
