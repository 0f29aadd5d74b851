# Timing by class at the slow corner

set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

# Give a time of the session's unit in ps
proc ps {value} {
  format %.1f [expr {$value / [sta::time_sta_ui 1e-12]}]
}

# Load the slow corner with the mode's own case analysis
# A routed database comes with its SPEF. A placed one is estimated as the flow does, with ideal clocks before the
# tree is built.
set corners {slow}
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
set ::test_ports_free 0
set ::env(STAGE_IN) $::env(DB)
set ::env(SDC) $::env(MODE_SDC_DIR)/$mode.sdc
source [file dirname [info script]]/../flow/load.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source $::env(PNR_HOOKS)
time_as_signoff

set handle [open $out/$mode.txt w]
puts $handle "# mode $mode, slow corner, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, database $::env(DB)"

# Write the macro clock-gate enables
# Every macro has one gate. Release 1.2's register files have one for each port.
set gates {}
foreach macro {window0 window1 window2 window3 link0 link1 rowbuf0 rowbuf1 cost head0 head1 hist0 hist1 hist2} {
  set found [get_pins -quiet u_core/u_$macro.u_macro_gate.u_cell/ENA]
  if {[llength $found] == 0} {
    set found [get_pins -quiet [list u_core/u_$macro.u_read_gate.u_cell/ENA u_core/u_$macro.u_write_gate.u_cell/ENA]]
  }
  if {[llength $found] == 0} { error "timing_classes: no clock gate found for u_$macro" }
  lappend gates {*}$found
}
foreach pin $gates {
  puts $handle "macro_gate [get_full_name $pin] [ps [get_property $pin slack_max]]"
}

# Write the engine root gate's enable
set root [get_pins -quiet u_core/u_engine_gate.u_cell/ENA]
if {[llength $root] != 1} { error "timing_classes: engine root gate enable not found" }
puts $handle "root_gate [get_full_name $root] [ps [get_property $root slack_max]]"

# Write the worst path of each stream port group, inputs and outputs apart
# In off the clamps hold pix_tready and tok_tvalid at 0, so those outputs have no timed path there.
foreach {group direction ports} {
  pixel in {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}
  pixel out {pix_tready}
  token in {tok_tready}
  token out {tok_tdata[*] tok_tvalid tok_tlast}
} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $ports] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $handle "port ${group}_$direction none"
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  puts $handle "port ${group}_$direction [ps $worst]"
}

# Write the 20 worst endpoints over every group
with_output_to_variable text [list report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 4]
set endpoints {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+\([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
    lappend endpoints [list $pin $slack]
  }
}
if {[llength $endpoints] < 20} { error "timing_classes: only [llength $endpoints] endpoints read from the report" }
set rank 0
foreach entry [lrange [lsort -real -index 1 $endpoints] 0 19] {
  puts $handle "endpoint [incr rank] [lindex $entry 0] [ps [lindex $entry 1]]"
}
puts $handle "worst_setup [ps [worst_slack -max]]"
close $handle
puts "timing_classes: $mode written to $out/$mode.txt"
