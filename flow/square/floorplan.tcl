# Floorplan, square part

set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set_thread_count 8

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design match_engine
set ::test_ports_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Sum the netlist's area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
  }
}

# Size a square core for 52% utilization
# The planned area allows for what the layout adds to the netlist, as release 2.0's layout measured it: scan flops
# (SDFHx1 is 0.073 um2 larger than DFFHQNx1), then 8.8% for the clock trees, repair and hold buffers, and 200 um2
# of taps. The side must be a whole number of 0.27 um rows and of 0.432 um site and M5 steps, so it moves in
# 2.16 um steps, and the nearest step to the target is taken. The design is never padded to reach the band.
set margin 2.16
set side_step 2.16
set target_utilization 0.52
set planned_cells [expr {($cell_area + 0.0729 * $flops) * 1.088 + 200.0}]
set target_side [expr {sqrt(($planned_cells + $macro_area) / $target_utilization)}]
set core_width [format %.2f [expr {round($target_side / $side_step) * $side_step}]]
set core_height $core_width
set planned_utilization [expr {100.0 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (%d flops), planned %.0f um2, macros %.0f um2, side %.2f um for 52%%, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $flops $planned_cells $macro_area $target_side $core_width $core_height \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# Warn when the planned cells leave the utilization band
if {$planned_utilization < 51.0 || $planned_utilization > 53.0} {
  puts [format "floorplan: WARNING planned utilization %.1f%% is outside 51 to 53%%" $planned_utilization]
} else {
  puts [format "floorplan: planned utilization %.1f%%" $planned_utilization]
}

# Make the die with a margin of eight rows
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Fence the always-on cells
# The south band holds u_aon, and the north island holds the pix_tready clamp. Both are exclusive, so no switched
# cell lands on the always-on rail.
source flow/square/plan.tcl
# Each box reaches half a row past its outer rails, into the margin or the empty row that macros.tcl leaves, so that
# the power grid keeps the vias on those rails.
set reach [expr {$row_height / 2}]
set band [odb::dbRegion_create $block ao_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [expr {round($core_x0 * $dbu)}] [expr {round(($band_y0 - $reach) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($band_y1 + $reach) * $dbu)}]
set band_group [odb::dbGroup_create $band ao_band]
set island [odb::dbRegion_create $block ao_island]
$island setRegionType EXCLUSIVE
odb::dbBox_create $island [expr {round($island_x0 * $dbu)}] [expr {round(($island_y0 - $reach) * $dbu)}] \
  [expr {round(($island_x0 + $island_width) * $dbu)}] [expr {round(($island_y0 + $island_height + $reach) * $dbu)}]
set island_group [odb::dbGroup_create $island ao_island]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_aon/u_pix_tready_clamp.* $name]} {
    $island_group addInst $inst
  } elseif {[string match u_aon/* $name]} {
    $band_group addInst $inst
  }
}
puts "floorplan: [llength [$band_group getInsts]] cells in the band, [llength [$island_group getInsts]] in the island"

# Save
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
source flow/report.tcl
report_stage floorplan $stage_dir
