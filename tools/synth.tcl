# Synthesis of match_engine

lassign $argv top filelist sdc outdir
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
file mkdir $outdir

set_thread_count 8

# Read the three Vt flavours at the slow corner
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read the macros last, because their views are in ns and pF and the first library sets the units
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $lef_dir/$macro.lef
}

# Bar cells that scan or routing can't take
# DFFHQx4 has no scan twin, the scan swap needs every flop as DFFHQN, and the fractional sizes crowd the pins.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep every register of the source
# Registers that are constant or equal from reset would else be dropped or joined, which the sign-off RTL check can't follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the two power domains apart
# core (VDD_SW) and aon (VDD_AO) stay modules with the ports of the source, so no logic moves across the domain
# edge and every cell's domain shows in its name.
set_keep_hierarchy -ports core aon

# Read the sources from the file list
set includes {}
set sources {}
set list_dir [file dirname $filelist]
set handle [open $filelist]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {(//|#).*$} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    foreach part [split [string trimright $dir +] +] { lappend includes $part }
    continue
  }
  if {![file exists $line] && [file exists [file join $list_dir $line]]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $handle
set include_args {}
foreach dir $includes {
  lappend include_args -include $dir
}
# Override top parameters given as NAME=VALUE words in PARAMETERS
set parameter_args {}
if {[info exists ::env(PARAMETERS)]} {
  foreach setting $::env(PARAMETERS) {
    lappend parameter_args -parameter $setting
  }
}
read_rtl -top $top {*}$include_args {*}$parameter_args $sources

# Constrain at the functional clocks
# The test controls stay free so that the scan and functional paths are both built for speed.
set ::test_ports_free 1
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -stages $outdir/stages

# Write the netlist and reports
write_netlist $outdir/$top.v
report_results > $outdir/results.txt
report_cell_usage > $outdir/cells.txt
report_design_area > $outdir/area.txt
report_checks -path_delay max -group_path_count 20 > $outdir/paths.txt
report_wns > $outdir/wns.txt
report_tns > $outdir/tns.txt
report_estimate -path_count 4 > $outdir/synth_estimate.txt
puts "synthesis done: $outdir/$top.v"
