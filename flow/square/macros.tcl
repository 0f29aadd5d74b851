# Macro placement, square part

source flow/load.tcl
source flow/square/plan.tcl
set stage_dir $::env(STAGE_DIR)

# Find the macros of one role by master and instance path, in index order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Place one macro by its lower-left corner
# y rounds down to the 48 nm M4 pitch, which puts the pins on track. shift moves x off the common grid.
proc place_one {inst x y orient {shift 0.0}} {
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set x [expr {[snap_x $x] + $shift}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-28s %-18s %4s at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set windows [find_macros fakeram_256x128 {window}]
set links [find_macros fakeram_256x128 {link|chain}]
set rowbufs [find_macros fakeram_256x128 {row}]
set costs [find_macros fakeram7_64x256 {cost|tile}]
set heads [find_macros fakeregfile_128x64 {head}]
set hists [find_macros fakeregfile_128x64 {hist}]
foreach {role count} [list windows 4 links 2 rowbufs 2 costs 1 heads 2 hists 3] {
  if {[llength [set $role]] != $count} {
    error "macros: found [llength [set $role]] $role, expected $count"
  }
}

# Count the gates that read outputs of both macros
proc shared_readers {first second} {
  set readers {}
  foreach inst [list $first $second] {
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { dict set seen [[$load getInst] getName] 1 }
      }
    }
    lappend readers $seen
  }
  set count 0
  foreach name [dict keys [lindex $readers 0]] {
    if {[dict exists [lindex $readers 1] $name]} { incr count }
  }
  return $count
}

# Pair the window banks whose outputs meet in the first stage of the alignment mux
# Each bank pair then shares that stage in its own channel, so that neither channel is left without logic.
set best_score -1
foreach partner {1 2 3} {
  set rest [lsearch -all -inline -not [list 1 2 3] $partner]
  set score [expr {[shared_readers [lindex $windows 0] [lindex $windows $partner]] \
    + [shared_readers [lindex $windows [lindex $rest 0]] [lindex $windows [lindex $rest 1]]]}]
  puts "macros: window pairing 0-$partner [join $rest -] shares $score readers"
  if {$score > $best_score} {
    set best_score $score
    set pairs [list [lindex $windows 0] [lindex $windows $partner] \
      [lindex $windows [lindex $rest 0]] [lindex $windows [lindex $rest 1]]]
  }
}

# Window banks in two facing columns, one pair over the other
# The west macro of a pair is mirrored so that both pin edges face the channel between them.
foreach {west east} $pairs y [list $upper_y $lower_y] {
  place_one $west $window_x0 $y MY
  place_one $east $window_x1 $y R0
}

# Chain links in a column behind the east windows, pins east toward the logic
place_one [lindex $links 0] $link_x0 $upper_y MY
place_one [lindex $links 1] $link_x0 $lower_y MY

# Hash heads stacked across the links' channel, pins east
foreach head $heads row {1 2} {
  place_one $head $head_x0 [expr {$macro_top - $row * $regfile_height - ($row - 1) * $halo}] MY
}

# Row buffers in a facing pair, north centre
place_one [lindex $rowbufs 0] $rowbuf_x0 $upper_y MY
place_one [lindex $rowbufs 1] $rowbuf_x1 $upper_y R0

# Tile costs in the north-east corner, pins west
place_one [lindex $costs 0] $cost_x0 [expr {$macro_top - $cost_height}] R0

# Histograms stacked on the east edge under the tile costs, pins west toward the back end
# On the common grid their pins, 0.144 um apart, would lie under an M5 track, and the router then reaches them
# through vias that crowd each other. Half an M5 pitch to the east leaves them to M4 alone.
foreach hist $hists row {0 1 2} {
  place_one $hist $hist_x0 [expr {$hist_y0 + $row * ($regfile_height + $halo)}] R0 0.024
}

# Cut the rows under the macros and insert taps
# A tap every 25 um keeps every cell within the 30 um that ASAP7 allows.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Separate the domains by one empty row
source flow/domains.tcl
set cleared [clear_rows $core_x0 [expr {$band_y1 + 0.01}] $core_x1 [expr {$band_y1 + $row_height - 0.01}]]
incr cleared [clear_rows $island_x0 [expr {$island_y0 - $row_height + 0.01}] [expr {$island_x0 + $island_width}] \
  [expr {$island_y0 - 0.01}]]
puts "macros: $cleared rows cleared between the domains"

# Save
write_db $stage_dir/macros.odb
write_def $stage_dir/macros.def
source flow/report.tcl
report_stage macros $stage_dir
