# Power grid

source flow/load.tcl
source flow/$::env(PART)/plan.tcl
source flow/domains.tcl
set stage_dir $::env(STAGE_DIR)

# Make the supply nets
foreach {name type} {VDD_SW POWER VDD_AO POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Join every cell to the switched rail, then the always-on ones to VDD_AO
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
connect_always_on

# Domains
set_voltage_domain -name CORE -power VDD_SW -ground VSS
set_voltage_domain -name AO_BAND -region ao_band -power VDD_AO -ground VSS
set_voltage_domain -name AO_ISLAND -region ao_island -power VDD_AO -ground VSS

# Build one grid for a domain
# M1 and M2 rails, the kit's M5 and M6 straps, wide M7, M8 at the given width and M9 at 1.6 um, both with the 1.0 um
# spacing that wide metal needs and below the 1.805 um at which a via needs two cuts. Via cut pitches on M6-M7 and M8-M9 avoid the V6 spacing and wire
# faults that the default arrays give.
proc build_grid {name domain m7_offset m8_width} {
  global m5_offset m6_offset
  define_pdn_grid -name $name -voltage_domains $domain -pins {M9}
  add_pdn_stripe -grid $name -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $name -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset $m7_offset
  add_pdn_stripe -grid $name -layer M8 -width $m8_width -spacing 1.0 -pitch [expr {2 * ($m8_width + 1.0)}] -offset 1.0
  add_pdn_stripe -grid $name -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
  add_pdn_connect -grid $name -layers {M1 M2}
  add_pdn_connect -grid $name -layers {M2 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# Switched grid over the engine and the macros
build_grid core CORE 1.0 1.6

# Always-on grid over the band
# Its M7 pairs fall halfway between the switched ones, so that one of them can run on north as the spine. Its M8
# straps are 1.8 um wide, just below the width that needs two cuts, because VDD_AO reaches the east ring stage from
# only three bumps along them.
build_grid band AO_BAND 6.4 1.8

# Always-on island under pix_tready, fed by the spine
define_pdn_grid -name island -voltage_domains AO_ISLAND
add_pdn_stripe -grid island -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid island -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid island -layer M7 -width 0.544 -spacing 0.4 -pitch 20.0 -offset [expr {$spine_x0 - $island_x0}]
add_pdn_connect -grid island -layers {M1 M2}
add_pdn_connect -grid island -layers {M2 M7} -cut_pitch 0.078

# Macro pins
# The macros carry VDD and VSS on M4 rails 1.5 um apart. A register file draws 8 mW in the power analysis from only
# 8.4 um of width, where the core's 5.4 um pitch leaves one M5 strap of each net, so its current crowds into a few
# M5-to-M6 vias. The macro grid therefore runs its own straps over each macro, M5 at 1.08 um, M6 at 2.7 um and M7 at
# 5.4 um, joined to the core's M8. Its halo is half the rows' keep-out, because the core's straps stop at the halo,
# and the rails of the first row beyond it would otherwise have no via up.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Draw the spine, a VSS and VDD_AO pair on M7 from the band's straps up to the island's
# Each half takes the exact x of the band's strap of its net nearest the planned place, since pdngen rounds strap
# places to the track grid, and a spine that overlaps a strap only in part leaves a notch that breaks RECTONLY.
set m7 [[ord::get_db_tech] findLayer M7]
foreach {name offset} {VSS 0.0 VDD_AO 0.944} {
  set planned [expr {round(($spine_x0 + $offset) * $dbu)}]
  set strap ""
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box yMax] > round(($band_y1 + $row_height) * $dbu)} continue
      if {$strap eq "" || abs([$box xMin] - $planned) < abs([lindex $strap 0] - $planned)} {
        set strap [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$strap eq "" || abs([lindex $strap 0] - $planned) > $dbu} { error "pdn: no $name strap on M7 under the spine" }
  set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  odb::dbSBox_create $wire $m7 [lindex $strap 0] [expr {round(($band_y1 - 2.0) * $dbu)}] \
    [lindex $strap 1] [expr {round($core_y1 * $dbu)}] STRIPE
  puts [format "pdn: %s spine on M7 at x %.3f" $name [expr {[lindex $strap 0] / double($dbu)}]]
}

# Bridge the ground straps on M9 across the domain edge
# The switched and always-on grids stop short of each other, and their M9 straps line up, so each pair of VSS
# straps is joined to make one ground.
set m9 [[ord::get_db_tech] findLayer M9]
set ground [$block findNet VSS]
set lower {}
set upper {}
foreach wire [$ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    if {[$box yMax] <= round(($band_y1 + $row_height) * $dbu)} {
      dict set lower [$box xMin] [list [$box xMax] [$box yMax]]
    } else {
      dict lappend upper [$box xMin] [list [$box xMax] [$box yMin]]
    }
  }
}
set bridges 0
set bridge_wire [odb::dbSWire_create $ground ROUTED]
dict for {x0 below} $lower {
  if {![dict exists $upper $x0]} continue
  lassign $below x1 top
  set bottom [tcl::mathfunc::min {*}[lmap entry [dict get $upper $x0] { lindex $entry 1 }]]
  odb::dbSBox_create $bridge_wire $m9 $x0 $top $x1 $bottom STRIPE
  incr bridges
}
puts "pdn: $bridges ground straps bridged on M9"

# List the bump sites and the feed points under each pad
# Sites sit on a 50 um grid from 25 um in at the south-west corner. The south row alternates VDD_AO and VSS, and the
# rows above alternate VDD_SW and VSS one site out of step, so each site's net follows (column + row). A pad is
# taken as 16 um square and joined by vias to every M9 strap of its net beneath it, so each such strap gets feed
# points at the pad's centre line and 6 um either side.
set pad 16.0
set die [$block getDieArea]
set sources {}
set bumps {}
for {set row 0} {25.0 + 50.0 * $row < [$die yMax] / double($dbu)} {incr row} {
  for {set column 0} {25.0 + 50.0 * $column < [$die xMax] / double($dbu)} {incr column} {
    set x [expr {25.0 + 50.0 * $column}]
    set y [expr {25.0 + 50.0 * $row}]
    if {($column + $row) % 2} {
      set name VSS
    } else {
      set name [expr {$row == 0 ? "VDD_AO" : "VDD_SW"}]
    }
    lappend bumps [list $name $x $y]
    set points {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) > $pad / 2} continue
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y * $dbu < [$box yMin] || $point_y * $dbu > [$box yMax]} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
    }
    if {[llength $points] == 0} { error "pdn: no $name strap on M9 under the bump at $x $y" }
    dict lappend sources $name {*}$points
  }
}
set handle [open $stage_dir/bumps.toml w]
puts $handle "# Generated by flow/pdn.tcl: bump feed points for the \[power\] table"
dict for {name points} $sources {
  puts $handle "sources.$name = \[[join $points {, }]\]"
  puts "pdn: [llength $points] feed points on $name"
}
close $handle
set handle [open $stage_dir/bumps.txt w]
puts $handle "# Generated by flow/pdn.tcl: net, x and y of each bump's centre and the pad's size, in um"
foreach bump $bumps {
  puts $handle "[join $bump { }] $pad"
}
close $handle

# Check the supply nets
foreach name {VDD_SW VDD_AO VSS} {
  check_power_grid -net $name
}

# Save
write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
source flow/report.tcl
report_stage pdn $stage_dir
