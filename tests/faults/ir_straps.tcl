# Power grid without the lower VDD_SW straps on M8 west of the histogram column

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]

# Place the cut at the part's shares of the die: the west and east ends of the cut and its top
# On release 2.0's 313.20 x 156.60 um die the straps below y 135 um are cut back to x 250 um (shares 0, 250/313.2 and
# 135/156.6). They carry the current of the lower two bump rows across the block, so the drop must rise past the
# limit. A cut below y 115 um was enough at release 1.0's power and not at release 1.1's (2.24% against 3%). The
# straps above stay, because the macro grids reach VDD_SW through them, and the part east of the cut stays, because
# a histogram register file there reaches VDD_SW only through these straps, and without it the grid falls apart
# instead of dropping. On the square die the tall macros at the west edge and the histograms at the east edge reach
# VDD_SW only through the straps at their own height, so its cut spares both ends and takes the logic between them.
set shares [expr {[info exists ::env(IR_CUT_SHARES)] ? $::env(IR_CUT_SHARES) : "0 0.798212 0.862069"}]
if {[llength $shares] != 3} { error "ir_straps: IR_CUT_SHARES must give three shares, not '$shares'" }
lassign $shares west_share east_share top_share
set die [$block getDieArea]
set cut_x0 [expr {[$die xMin] + round($west_share * [$die dx])}]
set cut_x1 [expr {[$die xMin] + round($east_share * [$die dx])}]
set cut_y [expr {[$die yMin] + round($top_share * [$die dy])}]
set cut_text [format "below y %.3f um from x %.3f to %.3f um" [expr {double($cut_y) / $dbu}] \
  [expr {double($cut_x0) / $dbu}] [expr {double($cut_x1) / $dbu}]]

# Cut the M8 straps, keeping what lies outside the cut
set removed 0
foreach wire [[$block findNet VDD_SW] getSWires] {
  set cut {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} continue
    if {[$box yMax] > $cut_y || [$box xMin] >= $cut_x1 || [$box xMax] <= $cut_x0} continue
    lappend cut [list $box [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  foreach entry $cut {
    lassign $entry box x0 x1 y0 y1
    odb::dbSBox_destroy $box
    if {$x0 < $cut_x0} {
      odb::dbSBox_create $wire $m8 $x0 $y0 $cut_x0 $y1 STRIPE
    }
    if {$x1 > $cut_x1} {
      odb::dbSBox_create $wire $m8 $cut_x1 $y0 $x1 $y1 STRIPE
    }
    incr removed
  }
}
if {$removed == 0} {
  error "ir_straps: no VDD_SW strap on M8 $cut_text"
}
puts "ir_straps: $removed VDD_SW straps on M8 $cut_text cut"
write_db $::env(STAGE_OUT)
