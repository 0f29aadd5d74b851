# Placement

source flow/load.tcl
source flow/$::env(PART)/plan.tcl
source flow/domains.tcl
source flow/spares.tcl
set stage_dir $::env(STAGE_DIR)

# Signal layers and barred cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Split eng_rst_n into an always-on and a switched branch
# The synchronizer in the band must see the pin while VDD_SW is off, so its branch runs from a port buffer in the
# island through a strong trunk buffer there to a buffer at the top of the band, all on VDD_AO. The engine's loads
# hang on a switched buffer beside the island, so the 130 um trunk feeds no reset pin that a coupled glitch could
# trip. The split comes before global placement, whose timing-driven buffering would start a switched tree at the
# pin, and the nets and buffers up to the band are dont-touch for every later repair.
proc reset_buffer {name master x y group} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  if {$group ne ""} { [$block findGroup $group] addInst $inst }
  return $inst
}
proc reset_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$driver findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}
set pin_net [[$block findBTerm eng_rst_n] getNet]
set always_on_loads {}
set switched_loads {}
foreach iterm [$pin_net getITerms] {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [string match ao_* [$group getName]]} {
    lappend always_on_loads $iterm
  } else {
    lappend switched_loads $iterm
  }
  $iterm disconnect
}
if {[llength $always_on_loads] == 0 || [llength $switched_loads] == 0} {
  error "place: eng_rst_n has [llength $always_on_loads] always-on and [llength $switched_loads] switched loads"
}

# Place the reset buffers FIRM under the pin
# Global placement would pull the band buffer along the band to its load, which leaves 210 um of wire on the trunk,
# and the switched buffer down to its loads, which stretches the port buffer's net.
set pin_box [[$block findBTerm eng_rst_n] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set port_buffer [reset_buffer eng_rst_n_port_buffer BUFx4_ASAP7_75t_R $pin_x [expr {$island_y0 + $row_height}] \
  ao_island]
set trunk_buffer [reset_buffer eng_rst_n_trunk_buffer BUFx12f_ASAP7_75t_R $pin_x $island_y0 ao_island]
set band_buffer [reset_buffer eng_rst_n_band_buffer BUFx12f_ASAP7_75t_R $pin_x [expr {$band_y1 - $row_height}] \
  ao_band]
set core_buffer [reset_buffer eng_rst_n_core_buffer BUFx4_ASAP7_75t_R $pin_x [expr {$island_y0 - 2 * $row_height}] ""]
set reset_buffers [list $port_buffer $trunk_buffer $band_buffer $core_buffer]

# Connect the branches and keep them
[$port_buffer findITerm A] connect $pin_net
set island_net [reset_net eng_rst_n_island $port_buffer [list [$trunk_buffer findITerm A] [$core_buffer findITerm A]]]
set trunk_net [reset_net eng_rst_n_trunk $trunk_buffer [list [$band_buffer findITerm A]]]
set band_net [reset_net eng_rst_n_band $band_buffer $always_on_loads]
reset_net eng_rst_n_core $core_buffer $switched_loads
foreach object [concat $pin_net $island_net $trunk_net $band_net $reset_buffers] {
  $object setDoNotTouch 1
}
puts "place: eng_rst_n split into [llength $always_on_loads] always-on and [llength $switched_loads] switched loads"

# Split test_mode into an always-on and a switched branch
# Its always-on loads force isolation off and bypass the fabric reset synchronizer, so they must see the pin while
# VDD_SW is off. A port buffer that the placer pulls up towards the engine's loads would stand on VDD_SW above the
# band, so the port buffer and the always-on branch are placed in the band and kept from later repairs.
set pin_net [[$block findBTerm test_mode] getNet]
set always_on_loads {}
set switched_loads {}
foreach iterm [$pin_net getITerms] {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [string match ao_* [$group getName]]} {
    lappend always_on_loads $iterm
  } else {
    lappend switched_loads $iterm
  }
  $iterm disconnect
}
if {[llength $always_on_loads] == 0 || [llength $switched_loads] == 0} {
  error "place: test_mode has [llength $always_on_loads] always-on and [llength $switched_loads] switched loads"
}
set pin_box [[$block findBTerm test_mode] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_x [expr {$core_x0 + round(($pin_x - $core_x0) / 0.054) * 0.054}]
set port_buffer [reset_buffer test_mode_port_buffer BUFx4_ASAP7_75t_R $pin_x [expr {$band_y0 + $row_height}] ao_band]
set core_buffer [reset_buffer test_mode_core_buffer BUFx4_ASAP7_75t_R $pin_x [expr {$band_y1 + $row_height}] ""]
$port_buffer setPlacementStatus PLACED
$core_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $pin_net
set band_net [reset_net test_mode_band $port_buffer [concat $always_on_loads [list [$core_buffer findITerm A]]]]
reset_net test_mode_core $core_buffer $switched_loads
foreach object [list $pin_net $band_net $port_buffer] {
  $object setDoNotTouch 1
}
puts "place: test_mode split into [llength $always_on_loads] always-on and [llength $switched_loads] switched loads"

# Keep room for hold buffers along each pin edge
# Every macro input needs a few hold buffers after the clock tree, so global placement may fill only 40% of a strip
# 4 um wide in front of the pins. The legalizer takes such a strip as blocked, so the strips go before it runs.
set strips {}
set core [$block getCoreArea]
set reach [expr {round(4.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {min($x0 + $reach, [$core xMax])}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {max($x1 - $reach, [$core xMin])}]
  }
  set strip [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $strip setMaxDensity 40
  lappend strips $strip
}

# Timing-driven global placement from the scan stage's places
global_placement -timing_driven -skip_initial_place -density uniform
estimate_parasitics -placement

# Record the paths as the netlist gives them, before repair
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_before_repair.txt
puts [format "place: before repair wns %.1f ps, tns %.1f ps" [worst_negative_slack -max] [total_negative_slack -max]]

# Add spare groups for metal-only fixes
# They go in once the logic has its places, so that they land among it, and the legalizer settles them with the rest.
add_spares 24 4

# Buffer every port and keep the buffers
# Later repairs would otherwise take out a port buffer that gains no time, and sign-off wants one at every port.
buffer_ports
adopt_new_cells
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "place: $kept port buffers kept"

# Repair slew, load and fanout
repair_design
adopt_new_cells

# Legalize, the reset buffers too, and fix those again
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
foreach inst $reset_buffers {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $reset_buffers {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Repair setup with ideal clocks
repair_timing -setup -max_passes 10
adopt_new_cells

# Legalize again and tidy
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Join new cells to their supplies
global_connect
connect_always_on
check_always_on_input eng_rst_n
check_always_on_input scan_en
check_always_on_input test_mode
check_spares
write_spares $stage_dir/spares.txt

# Save
write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
estimate_parasitics -placement
source flow/report.tcl
report_stage place $stage_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/worst_paths.txt
