# Delays of the final layout at one corner

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "sdf: unknown corner '$corner', expected slow or fast"
}
set sdf_file $::env(SDF_FILE)
set latency_file $::env(LATENCY_FILE)
file mkdir [file dirname $sdf_file] [file dirname $latency_file]

# Cap the thread count
# flow/load.tcl pins the layout stages at 8 threads, more than a simulation set-up may take.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREADS))}]
}

# Load the corner and the extracted wires
# The macros have one timing view, and the SPEF one extraction, so both corners share them.
set corners [list $corner]
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(SPEF)
set ::test_ports_free 0
read_sdc $::env(SDC)
source $::env(PNR_HOOKS)

# Write the delays
# The arcs that the timer leaves out (set, reset and tied inputs) are filled in, or they would read 0 in the file.
write_sdf -divider . -digits 4 -no_timestamp -compute_unused_arcs $sdf_file

# Write the mean register clock arrival of each clock, halfway between the late and early arrivals
set handle [open $latency_file w]
foreach clock {eng_clk fab_clk} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"]
  if {[llength $pins] == 0} {
    error "sdf: no register pins on $clock"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([clock_arrival $pin max] + [clock_arrival $pin min]) / 2.0}]
  }
  set latency [expr {$total / [llength $pins]}]
  puts $handle [format "latency %s %.1f" $clock $latency]
  puts [format "sdf: %s reaches its %d registers at %.1f ps on average" $clock [llength $pins] $latency]
}
close $handle

# Give the skew between the read and write clocks of each register file
# A head is read and written at one address on one edge, and the macro model returns the new word when the write
# clock arrives first (runs/netsim-3.rst).
foreach macro [get_cells -hierarchical *u_macro -filter "ref_name==fakeregfile_128x64"] {
  set name [get_full_name $macro]
  set read [clock_arrival [get_pins $name/rclk] max]
  set write [clock_arrival [get_pins $name/wclk] max]
  set first [expr {$write < $read ? "write" : "read"}]
  puts [format "sdf: %s read clock %.1f ps, write clock %.1f ps, %s clock first by %.1f ps" $name $read $write \
    $first [expr {abs($read - $write)}]]
}

puts [format "report: %s corner delays written to %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner $sdf_file [worst_slack -max] [worst_slack -min]]
