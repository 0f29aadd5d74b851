# IR solution of each rail at the peak workload

# Cap the thread count
# flow/load.tcl pins the layout stages at 8 threads, more than the hand-off steps may take.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREADS))}]
}

set corners {typical}
source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

# Read the bumps first, so that a rail without any fails before the long steps
set sources {}
set handle [open $::env(BUMPS)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 4} { error "ir_map: unread bump line: $line" }
  lassign $line name x y size
  dict lappend sources $name "$x, $y, $size"
}
close $handle
foreach name {VDD_SW VDD_AO VSS} {
  if {![dict exists $sources $name]} { error "ir_map: $name has no bumps in $::env(BUMPS)" }
}

# Give M8 and M9 a resistance
# The kit's LEF has none for them. 0.01 kohm/um at the least width is the figure of the flow's estimate and of sign-off.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Read the extracted wires of the final layout
read_spef $::env(SPEF)

# Read the toggles of the peak run
set handle [open $::env(ACTIVITY)]
set toggles {}
set duration 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 3 && [lindex $line 0] ne "duration_ps"} { error "ir_map: unread activity line: $line" }
  if {[lindex $line 0] eq "duration_ps"} {
    set duration [lindex $line 1]
  } else {
    dict set toggles [lindex $line 0] [lrange $line 1 2]
  }
}
close $handle
if {$duration <= 0 || [dict size $toggles] == 0} { error "ir_map: no duration or no nets in $::env(ACTIVITY)" }

# Set each net's activity per eng_clk cycle on its pins, leaving the clock networks to their clocks
set period [get_property [get_clocks eng_clk] period]
set groups {}
set missing {}
set nets 0
foreach net [get_nets *] {
  set name [[sta::sta_to_db_net $net] getName]
  if {![dict exists $toggles $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $toggles $name] count duty
  set key [format "%.4g %.3f" [expr {$count * $period / $duration}] $duty]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_clock]} { dict lappend groups $key $pin }
  }
  incr nets
}
dict for {key pins} $groups {
  lassign $key activity duty
  set_power_activity -pins $pins -activity $activity -duty $duty -clock eng_clk
}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || ![dict exists $toggles $name]} continue
  lassign [dict get $toggles $name] count duty
  set_power_activity -input_ports $port -activity [expr {$count * $period / $duration}] -duty $duty -clock eng_clk
}
puts "ir_map: activity of the peak run on $nets nets, [dict size $groups] groups; not in the run: [join $missing {, }]"
foreach name $missing {
  if {[lsearch -exact {VDD_SW VDD_AO VSS} $name] < 0} { error "ir_map: net $name is not in the peak run" }
}
report_activity_annotation

# Give the macros their specified power
# Each macro is taken as accessed in every cycle, at the power that the locked limits give its master, in place of
# what its Liberty view gives.
source scripts/macro_power.tcl
set macro_power [read_macro_power $::env(SIGNOFF_LIMITS)]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_power $master]} { error "ir_map: $::env(SIGNOFF_LIMITS) gives no power for macro $master" }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
}

# Sum the power of the cells
report_power > $stage_dir/power.txt
set cell_total 0.0
set groups_read 0
set handle [open $stage_dir/power.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group power]} {
    set cell_total [expr {$cell_total + $power}]
    incr groups_read
  }
}
close $handle
if {$groups_read != 3} { error "ir_map: $groups_read of 3 cell groups read from $stage_dir/power.txt" }
puts [format "ir_map: cells %.1f mW, macros %.1f mW" [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}]]

# Solve each rail fed at its own bumps
set report [open $stage_dir/report.txt.new w]
puts $report [format "power at the peak workload: cells %.1f mW, macros %.1f mW, total %.1f mW" \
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
  set line [format "%-7s worst drop %.3f mV at 1.00 times" $name [expr {$worst * 1e3}]]
  puts $report $line
  puts "ir_map: $line"
}
close $report
file rename -force $stage_dir/report.txt.new $stage_dir/report.txt
