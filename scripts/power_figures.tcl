# Power of each state on the routed layout

# Cap the thread count
# flow/load.tcl pins the layout stages at 8 threads, more than this step may take.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREADS))}]
}

set ::clock_tree_built 1
set corners {typical}
source flow/load.tcl
set out_dir $::env(FIGURES_DIR)

# Read the extracted wires of the final layout
read_spef $::env(SPEF)
puts "power_figures: typical corner, wires of $::env(SPEF)"

# Tag each cell with its class and rail while the clocks are still defined
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set cells {}
set counts {}
set macros [open $out_dir/macros.tsv w]
puts $macros "instance\tmaster\trail"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set rail none
  foreach iterm [$db_inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set rail [[$iterm getNet] getName]
    }
  }
  if {[$master isBlock]} {
    set class macro
    puts $macros "$name\t[$master getName]\t$rail"
  } else {
    set class logic
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set class clock
        break
      }
    }
    if {$class eq "logic" && [dict exists $registers $name]} {
      set class register
    }
  }
  lappend cells $inst "$class $rail"
  dict incr counts "$class $rail"
}
close $macros
puts "power_figures: [expr {[llength $cells] / 2}] cells tagged: [join [lsort [dict keys $counts]] {, }]"

# Drop the clocks, so that every clock pin takes the simulated activity as sign-off does
# With a clock defined, the timer gives its network two transitions a period and ignores what the run saw, which
# would hide gated and stopped clocks.
delete_clock [all_clocks]

# Read one activity file: duration in ps, then net, transitions and share of time high
proc read_activity {path} {
  set handle [open $path]
  set toggles {}
  set duration 0
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {$line eq "" || [string match #* $line]} continue
    if {[lindex $line 0] eq "duration_ps" && [llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
      set duration [lindex $line 1]
    } elseif {[llength $line] == 3 && [string is integer -strict [lindex $line 1]]
              && [string is double -strict [lindex $line 2]]} {
      dict set toggles [lindex $line 0] [lrange $line 1 2]
    } else {
      close $handle
      error "power_figures: $path line $number can't be read: $line"
    }
  }
  close $handle
  if {$duration <= 0 || [dict size $toggles] == 0} {
    error "power_figures: $path gives no duration or no nets"
  }
  return [list $duration $toggles]
}

# Take the total of a power report
proc report_total {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] || ![string is double -strict $total]} {
    error "power_figures: no total in $path"
  }
  return $total
}

set scene [sta::cmd_scene]
foreach {state path} $::env(ACTIVITY_FILES) {
  lassign [read_activity $path] duration toggles
  puts "power_figures: $state: [dict size $toggles] nets over [format %.1f [expr {$duration / 1e3}]] ns"

  # Set each net's transitions per ps on all of its pins
  set groups {}
  set missing {}
  set busiest {}
  set most -1
  foreach net [get_nets *] {
    set name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $toggles $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $toggles $name] count duty
    set pins [get_pins -quiet -of_objects $net]
    dict lappend groups [format "%.6g %.4f" [expr {double($count) / $duration}] $duty] {*}$pins
    if {$count > $most && [llength $pins]} {
      set most $count
      set busiest [lindex $pins 0]
    }
  }
  foreach name $missing {
    if {$name ni {VDD_SW VDD_AO VSS}} {
      error "power_figures: $state: net $name is not in $path"
    }
  }
  dict for {key pins} $groups {
    lassign $key density duty
    set_power_activity -pins $pins -density $density -duty $duty
  }
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} continue
    if {![dict exists $toggles $name]} {
      error "power_figures: $state: port $name is not in $path"
    }
    lassign [dict get $toggles $name] count duty
    set_power_activity -input_ports $port -density [expr {double($count) / $duration}] -duty $duty
  }

  # Check the units on the busiest pin
  # The density is per time unit of the session; a unit other than 1 ps would scale every figure.
  set seen [lindex [get_property $busiest activity] 0]
  set wanted [expr {double($most) * 1e12 / $duration}]
  if {$wanted <= 0 || abs($seen - $wanted) > 1e-3 * $wanted} {
    error "power_figures: $state: [get_full_name $busiest] has $seen transitions/s, $wanted wanted"
  }
  puts "power_figures: $state: activity set in [dict size $groups] groups,\
    [get_full_name $busiest] at [format %.4g $seen] /s"
  report_activity_annotation

  # Sum the power of the cells by class and rail
  report_power -digits 6 > $out_dir/$state.power.txt
  set sums {}
  foreach {inst key} $cells {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {![dict exists $sums $key]} {
      dict set sums $key {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $sums $key] number internal_sum switching_sum leakage_sum total_sum
    dict set sums $key [list [incr number] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}] \
      [expr {$leakage_sum + $leakage}] [expr {$total_sum + $total}]]
  }

  # Sum the leakage by threshold flavour
  set flavours {R {0 0.0} L {0 0.0} SL {0 0.0}}
  foreach {inst key} $cells {
    set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    lassign [dict get $flavours $flavour] number leakage_sum
    dict set flavours $flavour [list [incr number] [expr {$leakage_sum + $leakage}]]
  }
  set table [open $out_dir/$state.vt.tsv w]
  puts $table "flavour\tcells\tleakage_w"
  dict for {flavour values} $flavours {
    if {[lindex $values 0] == 0} { error "power_figures: $state: no cell of flavour $flavour" }
    puts $table [join [concat [dict get {R RVT L LVT SL SLVT} $flavour] $values] \t]
  }
  close $table

  set table [open $out_dir/$state.tsv.new w]
  puts $table "class\trail\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set cell_total 0.0
  dict for {key values} $sums {
    puts $table [join [concat $key $values] \t]
    set cell_total [expr {$cell_total + [lindex $values 4]}]
  }
  close $table

  # Compare the sum with the timer's own total
  set reported [report_total $out_dir/$state.power.txt]
  if {abs($reported - $cell_total) > 1e-3 * $reported} {
    error "power_figures: $state: cells sum to $cell_total W, the report gives $reported W"
  }
  file rename -force $out_dir/$state.tsv.new $out_dir/$state.tsv
  puts [format "power_figures: %s: cells %.3f mW, report %.3f mW" $state [expr {$cell_total * 1e3}] \
    [expr {$reported * 1e3}]]
}
puts "power_figures: done"
