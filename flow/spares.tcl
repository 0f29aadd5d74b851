# Spare cells

# Cells of one group, with their counts
# A group covers a small metal-only fix: inverters, two-input gates of both polarities, a complex gate of each
# polarity, multiplexers made of AO22 and an inverter, a buffer, two flops and a constant 1. The ECO of release 1.2
# built a one-bit register with its decode from one group and lacked AND2, OR2 and a constant 1 there, so those and
# a second AO22 and flop were added. The flop gives QN only.
set spare_kit {
  INVx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 2
  TIEHIx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Make one group of spares at a point, all inputs on one tie cell
# The groups take the domain's name prefix, so that each sits in the power domain that the UPF gives its module.
# Gates and the tie cell are dont-touch. The flop stays free, because the tree builder stops at a dont-touch flop,
# and its clock is tied low, so that no tree reaches it and no scan chain takes it.
proc add_spare_group {index x y domain} {
  global spare_kit spare_tie row_height core_y0
  set block [ord::get_db_block]
  set db [ord::get_db]
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set prefix [expr {$domain eq "ao" ? "u_aon" : "u_core"}]
  set name [format "%s/spare_%02d" $prefix $index]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $net
  set cells [list $tie]
  dict for {master count} $spare_kit {
    regexp {^([A-Z0-9]+)x} $master -> kind
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[string tolower $kind]_$i]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      lappend cells $inst
    }
  }

  # Lay the cells out in two rows from the point, for the legalizer to settle
  set row_y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  set offsets {0.0 0.0}
  set row 0
  foreach inst $cells {
    set cell_x [expr {$x + [lindex $offsets $row]}]
    $inst setLocation [expr {round($cell_x * $um)}] [expr {round(($row_y + $row * $row_height) * $um)}]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth] / $um}]
    set row [expr {1 - $row}]
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    if {$domain eq "ao"} { [$block findGroup ao_band] addInst $inst }
  }
  $net setDoNotTouch 1
  return $cells
}

# List the spare cells by group
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(core|aon)/spare_(\d+)_} [$inst getName] -> domain index]} {
      dict lappend groups [list $index [expr {$domain eq "aon" ? "ao" : "sw"}]] $inst
    }
  }
  return $groups
}

# Spread the groups over the switched area and along the always-on band
# Points on a 2 um grid that keep clear of the macros, the island and the core edge are candidates. Each next group
# takes the candidate farthest from those already taken, which fills the channels between macros too.
proc add_spares {switched always_on} {
  global core_x0 core_y0 core_x1 core_y1 band_y0 band_y1 island_x0 island_y0 island_width
  set block [ord::get_db_block]
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set clearance 5.0
  set keepouts [list [list [expr {$island_x0 - $clearance}] [expr {$island_y0 - $clearance}] \
    [expr {$island_x0 + $island_width + $clearance}] $core_y1]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / $um - $clearance}] [expr {[$box yMin] / $um - $clearance}] \
      [expr {[$box xMax] / $um + $clearance}] [expr {[$box yMax] / $um + $clearance}]]
  }
  set candidates {}
  for {set x [expr {$core_x0 + 4.0}]} {$x < $core_x1 - 8.0} {set x [expr {$x + 2.0}]} {
    for {set y [expr {$band_y1 + 4.0}]} {$y < $core_y1 - 4.0} {set y [expr {$y + 2.0}]} {
      set free 1
      foreach area $keepouts {
        lassign $area x0 y0 x1 y1
        if {$x + 3.0 > $x0 && $x < $x1 && $y + 1.0 > $y0 && $y < $y1} { set free 0; break }
      }
      if {$free} { lappend candidates [list $x $y] }
    }
  }
  if {[llength $candidates] < $switched} { error "spares: only [llength $candidates] free points in the switched area" }

  # Take the first group at the middle of the area below the macros, then the farthest points
  set middle [list [expr {($core_x0 + $core_x1) / 2}] [expr {$band_y1 + 10.0}]]
  set distance [lmap point $candidates { expr {hypot([lindex $point 0] - [lindex $middle 0], [lindex $point 1] - [lindex $middle 1])} }]
  set points {}
  set pick [lsearch -exact $distance [tcl::mathfunc::min {*}$distance]]
  while {[llength $points] < $switched} {
    set chosen [lindex $candidates $pick]
    lappend points $chosen
    set best -1.0
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      lassign [lindex $candidates $i] x y
      set gap [expr {min([lindex $distance $i], hypot($x - [lindex $chosen 0], $y - [lindex $chosen 1]))}]
      lset distance $i $gap
      if {$gap > $best} {
        set best $gap
        set pick $i
      }
    }
  }

  # Place the switched groups, then evenly spaced ones along the middle of the band
  set index 0
  foreach point [lsort -real -index 0 $points] {
    add_spare_group $index {*}$point sw
    incr index
  }
  set band_width [expr {$core_x1 - $core_x0}]
  for {set i 0} {$i < $always_on} {incr i} {
    add_spare_group $index [expr {$core_x0 + ($i + 0.5) * $band_width / $always_on}] [expr {($band_y0 + $band_y1) / 2}] ao
    incr index
  }
  puts "spares: $switched groups in the switched area and $always_on in the always-on band"
}

# Stop the stage if a group lost or changed a cell
proc check_spares {} {
  global spare_kit spare_tie
  set expected [dict create $spare_tie 1 {*}$spare_kit]
  set groups [spare_groups]
  if {[dict size $groups] == 0} { error "spares: none in the design" }
  dict for {key cells} $groups {
    set found {}
    foreach inst $cells {
      dict incr found [[$inst getMaster] getName]
      if {![$inst isPlaced]} { error "spares: [$inst getName] is not placed" }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
      error "spares: group [lindex $key 0] holds [lsort -stride 2 $found], expected [lsort -stride 2 $expected]"
    }
  }
  puts "spares: [dict size $groups] groups complete"
}

# Write where each group sits and what it holds
proc write_spares {file} {
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set handle [open $file w]
  puts $handle [format "%-5s %-6s %8s %8s  %s" group domain x_um y_um "instance master x_um y_um"]
  dict for {key cells} [spare_groups] {
    lassign $key index domain
    set xs [lmap inst $cells { expr {[lindex [$inst getLocation] 0] / $um} }]
    set ys [lmap inst $cells { expr {[lindex [$inst getLocation] 1] / $um} }]
    puts $handle [format "%-5d %-6s %8.2f %8.2f" [scan $index %d] [expr {$domain eq "ao" ? "VDD_AO" : "VDD_SW"}] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
    foreach inst $cells x $xs y $ys {
      puts $handle [format "      %-34s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
    }
  }
  close $handle
}
