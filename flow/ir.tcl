# IR estimate

set corners {typical}
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
set scale $::env(IR_SCALE)

# Give M8 and M9 a resistance
# The kit's LEF has none for them, which stops the analysis. 0.01 kohm/um at the least width (0.4 ohm a square) is
# the figure that sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Estimate the wires for their switching power
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Set the workload
# The peak workload is stood in for by 0.2 toggles a cycle of eng_clk on every net and a new word on the ring in every
# cycle of fab_clk. The drop is solved at this workload and scaled, since it is linear in the currents. Each pin gets
# its activity by name rather than by a design-wide setting, which would override the ring's own.
set_power_activity -input -activity 0.2 -clock eng_clk
set_power_activity -input_ports [get_ports {ring_in_*}] -activity 1.0 -clock fab_clk
set other_pins {}
foreach pin [get_pins *] {
  if {![get_property $pin is_clock]} { lappend other_pins $pin }
}
set_power_activity -pins $other_pins -activity 0.2 -clock eng_clk

# Find the ring's nets, from its input ports and registers on through logic to the next register or port
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match ring_in_* [$bterm getName]]} { lappend frontier [$bterm getNet] }
}
foreach inst [$block getInsts] {
  if {![string match u_aon/u_ring_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend frontier [$iterm getNet] }
  }
}
set ring_nets {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [dict exists $ring_nets [$net getName]]} continue
  dict set ring_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
    }
  }
}

# Let the ring's pins toggle every fab_clk cycle
set ring_pins {}
foreach net [get_nets *] {
  if {[dict exists $ring_nets [[sta::sta_to_db_net $net] getName]]} {
    lappend ring_pins {*}[get_pins -of_objects $net]
  }
}
set_power_activity -pins $ring_pins -activity 1.0 -clock fab_clk
puts "ir: [llength $ring_pins] ring pins toggle every fab_clk cycle"

# Give the macros their specified power
# Each macro is taken as accessed in every cycle at the power that the limits give, in place of what its Liberty
# view gives.
source scripts/macro_power.tcl
set macro_power [read_macro_power $::env(SIGNOFF_LIMITS)]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_power $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
}

# Sum the power of the cells
report_power > $stage_dir/power.txt
set cell_total 0.0
set handle [open $stage_dir/power.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group power]} {
    set cell_total [expr {$cell_total + $power}]
  }
}
close $handle
puts [format "ir: cells %.1f mW, macros %.1f mW" [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}]]

# Feed each rail at its own bumps
set handle [open $::env(BUMPS)]
set sources {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line name x y size
  dict lappend sources $name "$x, $y, $size"
}
close $handle

# Solve each rail and scale its worst drop
set report [open $stage_dir/report.txt w]
puts $report [format "power at the workload: cells %.1f mW, macros %.1f mW, total %.1f mW" \
  [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] [expr {($cell_total + $macro_total) * 1e3}]]
foreach {name volts} {VDD_SW 0.7 VDD_AO 0.7 VSS 0.0} {
  set vsrc $stage_dir/$name.vsrc
  set handle [open $vsrc w]
  foreach source [dict get $sources $name] {
    puts $handle "$source, $volts"
  }
  close $handle
  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -vsrc $vsrc -voltage_file $stage_dir/$name.voltage.csv

  # Take the worst pin voltage from the solution
  set worst 0.0
  set handle [open $stage_dir/$name.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$volts > 0 ? $volts - $voltage : $voltage}]
    if {$drop > $worst} { set worst $drop }
  }
  close $handle
  set line [format "%-7s worst drop %.2f mV (%.2f%%) at 1.00 times, %.2f mV (%.2f%%) at %.2f times" $name \
    [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] [expr {$worst * $scale * 1e3}] \
    [expr {$worst * $scale / 0.7 * 100}] $scale]
  puts $report $line
  puts "ir: $line"
}
close $report
