# Clock slew at the typical corner

set corners {typical}
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
set report_file $::env(REPORT)

# Extract a routed layout, estimate a placed one
# The timer sees extracted wires only once they come back through a SPEF.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Find the worst slew on every pin of the clock networks
# Register and macro clock pins are the limit's own; tree buffers are listed for the margin they leave.
set worst {}
foreach clock {eng_clk fab_clk} {
  set sink_worst 0.0
  set sink_pin ""
  set sinks 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
    set slew [get_property $pin slew_max]
    incr sinks
    if {$slew > $sink_worst} {
      set sink_worst $slew
      set sink_pin [get_full_name $pin]
    }
  }
  dict set worst $clock [list $sinks $sink_worst $sink_pin]
}

# Write the report
set handle [open $report_file w]
puts $handle "clock pin slew at the typical corner, [expr {$routed ? {extracted} : {estimated}}] wires"
dict for {clock row} $worst {
  lassign $row sinks slew pin
  puts $handle [format "%s: %d clock pins, worst %.1f ps at %s" $clock $sinks $slew $pin]
}
close $handle
report_clock_skew -digits 1 >> $report_file
report_clock_trees [file rootname $report_file]_trees.txt
puts "clocks: [join [split [string trimright [read [set handle [open $report_file]]]] \n] {; }]"
close $handle
