# ECO eco1: timing of the patched layout

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source $::env(PNR_HOOKS)
set stage_dir $::env(STAGE_DIR)
time_as_signoff

# Time the layout on its extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC)
report_stage eco1 $stage_dir
report_clock_trees $stage_dir/trees.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $stage_dir/limits.txt
set limit_misses [regexp -all {\(VIOLATED\)} [read [set handle [open $stage_dir/limits.txt]]]]
close $handle
puts "report: slew and load limits missed at $limit_misses pins"

# Report the paths that the patch joins, in both layouts
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}
}
set handle [open $stage_dir/shared_paths.txt w]
foreach {label args} {
  "s5_hit, setup" {-to [get_pins -of_objects [get_cells {u_core/u_back_end.u_token_emitter.s5_hit$_DFFE_PP_}] -filter "direction==input && name==D"] -path_delay max}
  "s5_hit, hold" {-to [get_pins -of_objects [get_cells {u_core/u_back_end.u_token_emitter.s5_hit$_DFFE_PP_}] -filter "direction==input && name==D"] -path_delay min}
  "ahb_hrdata[0], setup" {-to [get_ports {ahb_hrdata[0]}] -path_delay max}
  "ahb_hrdata[0], hold" {-to [get_ports {ahb_hrdata[0]}] -path_delay min}
  "ahb_hwdata[0], setup" {-from [get_ports {ahb_hwdata[0]}] -path_delay max}
  "ahb_hwdata[0], hold" {-from [get_ports {ahb_hwdata[0]}] -path_delay min}
} {
  set slack [path_slack {*}[subst $args]]
  puts $handle "$label: $slack ps"
  puts "report: $label slack $slack ps"
}
close $handle

# Stop here for the start layout, which is timed the same way for comparison
if {[info exists ::env(START_ONLY)]} { exit 0 }

# Report each new register against the other sinks of its clock net
proc pin_slack {pin min_max} {
  set paths [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  format %.1f [expr {[get_property [lindex $paths 0] slack]}]
}
set handle [open $stage_dir/registers.txt w]
puts $handle [format "%-28s %-34s %8s %8s %9s %9s %9s %9s" register "clock net" setup hold "arrival" "net mean" "net min" "net max"]
foreach register {u_aon/spare_25_dffhqn_0 u_aon/spare_26_dffhqn_0 u_core/spare_11_dffhqn_0} {
  set clock_pin [get_pins $register/CLK]
  set net [[[$block findInst $register] findITerm CLK] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst $register]} {
      lappend others [clock_arrival [sta::db_to_sta_pin $iterm] max]
    }
  }
  set mean [expr {[::tcl::mathop::+ {*}$others] / double([llength $others])}]
  puts $handle [format "%-28s %-34s %8s %8s %9.1f %9.1f %9.1f %9.1f" $register [$net getName] \
    [pin_slack [get_pins $register/D] max] [pin_slack [get_pins $register/D] min] [clock_arrival $clock_pin max] \
    $mean [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
}
close $handle

# Report the hit path and the CONFIG ports
set handle [open $stage_dir/paths_eco1.txt w]
foreach {label args} {
  "hit term, setup" {-through [get_pins u_core/spare_11_ao22_0/Y] -path_delay max}
  "hit term, hold" {-through [get_pins u_core/spare_11_ao22_0/Y] -path_delay min}
  "ahb_hwdata[0] into CONFIG, setup" {-from [get_ports {ahb_hwdata[0]}] -to [get_pins u_aon/spare_25_dffhqn_0/D] -path_delay max}
  "ahb_hwdata[0] into CONFIG, hold" {-from [get_ports {ahb_hwdata[0]}] -to [get_pins u_aon/spare_25_dffhqn_0/D] -path_delay min}
  "CONFIG to ahb_hrdata[0], setup" {-from [get_pins u_aon/spare_25_dffhqn_0/CLK] -to [get_ports {ahb_hrdata[0]}] -path_delay max}
  "CONFIG to ahb_hrdata[0], hold" {-from [get_pins u_aon/spare_25_dffhqn_0/CLK] -to [get_ports {ahb_hrdata[0]}] -path_delay min}
  "ahb_hrdata[0], setup" {-to [get_ports {ahb_hrdata[0]}] -path_delay max}
} {
  set paths [find_timing_paths {*}[subst $args] -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [expr {[get_property [lindex $paths 0] slack]}]] : "none"}]
  puts $handle "$label: $slack ps"
  puts "report: $label slack $slack ps"
}
close $handle
report_checks -through [get_pins u_core/spare_11_ao22_0/Y] -path_delay max -fields {slew cap} -digits 1 >> $stage_dir/paths_eco1.txt
report_checks -from [get_ports {ahb_hwdata[0]}] -to [get_pins u_aon/spare_25_dffhqn_0/D] -path_delay min -digits 1 >> $stage_dir/paths_eco1.txt
