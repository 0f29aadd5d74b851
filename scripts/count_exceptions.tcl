# Timing exception census

set mode $::env(MODE)
set sdc [expr {[info exists ::env(EXCEPTIONS_SDC)] ? $::env(EXCEPTIONS_SDC) : "$::env(MODE_SDC_DIR)/$mode.sdc"}]
set out_file $::env(OUT)
set platform $::env(PLATFORM_DIR)
set root [pwd]
set script [file normalize [info script]]
set start [clock seconds]
proc progress {text} { puts "exceptions: $::mode: $text at [expr {[clock seconds] - $::start}] s" }

# Read the slow corner, the routed block and its wires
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
read_db $::env(DB)
read_spef $::env(SPEF)
progress "read $::env(DB) and $::env(SPEF)"

namespace eval census {
  variable calls {}
  variable path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
  variable refused {set_logic_zero set_logic_one set_logic_dc set_disable_timing set_sense set_clock_sense
    set_disable_inferred_clock_gating set_min_pulse_width set_max_time_borrow unset_path_exceptions unset_case_analysis}
  variable limit 1000000000
}

# Name the constraint line that made a call, relative to the project
proc census::site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    set file [file normalize [dict get $frame file]]
    if {$file eq $::script} continue
    if {[string first $::root/ $file] == 0} { set file [string range $file [string length $::root/] end] }
    return $file:[dict get $frame line]
  }
  error "exceptions: a call came from no sourced file"
}

# Hold a path exception back until the delay limits are in
proc census::hold {command args} {
  variable calls
  lappend calls [list $command [site] $args]
}

# Record a constant and pass it on
proc census::constant {command args} {
  variable calls
  lappend calls [list $command [site] $args]
  real_$command {*}$args
}

proc census::refuse {command args} {
  error "exceptions: $command at [site] is an exception that this script can't count"
}

# Route every exception command through the census
foreach command $census::path_commands {
  rename ::$command ::census::real_$command
  interp alias {} ::$command {} ::census::hold $command
}
rename ::set_case_analysis ::census::real_set_case_analysis
interp alias {} ::set_case_analysis {} ::census::constant set_case_analysis
foreach command $census::refused {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::census::real_$command
  interp alias {} ::$command {} ::census::refuse $command
}

# Constrain the mode as sign-off does, with the test controls held
set ::clock_tree_built 1
set ::test_ports_free 0
source $sdc
set_operating_conditions -analysis_type on_chip_variation
progress "read $sdc with [llength $census::calls] exception calls"

# Split a path exception into the checks it acts on and its search filters
proc census::parse {command site arguments} {
  set filter {}
  set flags {}
  set groups {}
  set throughs 0
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge key]} {
      set objects [lindex $arguments [incr at]]
      if {![llength $objects]} { error "exceptions: $command at $site: $word matches nothing" }
      if {$key eq "through" && [incr throughs] > 1} { error "exceptions: $command at $site: more than one -through" }
      lappend filter $word $objects
    } elseif {$word eq "-group"} {
      set objects [lindex $arguments [incr at]]
      if {![llength $objects]} { error "exceptions: $command at $site: -group matches nothing" }
      lappend groups $objects
    } elseif {$word in {-comment -name}} {
      incr at
    } elseif {$word in {-setup -hold -start -end -ignore_clock_latency -reset_path
                        -asynchronous -logically_exclusive -physically_exclusive -allow_paths}} {
      lappend flags $word
    } elseif {![string is double -strict $word]} {
      error "exceptions: $command at $site: can't read '$word'"
    }
  }

  # Choose the checks
  set setup [expr {"-setup" in $flags}]
  set hold [expr {"-hold" in $flags}]
  switch $command {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_multicycle_path { set sides [expr {$hold ? "min" : "max min"}] }
    default { set sides [expr {$setup == $hold ? "max min" : ($setup ? "max" : "min")}] }
  }

  # Turn clock groups into one filter for each ordered pair
  if {$command ne "set_clock_groups"} {
    if {![llength $filter]} { error "exceptions: $command at $site: no -from, -to or -through, so it covers the whole design" }
    return [list $sides [list $filter]]
  }
  if {[llength $filter]} { error "exceptions: $command at $site: -from, -to or -through with -group" }
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} { lappend filters [list -from $one -to $other] }
    }
  }
  return [list $sides $filters]
}

proc census::clock_name {clock} {
  expr {$clock in {"" NULL} ? "" : [get_name $clock]}
}

# Tell whether a path end is a check: the layout tool also ends a path at an input port that drives nothing
proc census::checked {end} {
  set pin [$end pin]
  expr {![$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"}
}

# Read the timed paths of a filter on one side into {endpoint {pin slack check start inside joint}}
# A search frees the path ends of the one before, so each is read at once. The joint is the first input past the
# port, buffers and inverters, where a path from a port meets other logic.
proc census::ends {side filter {joints 0}} {
  set found {}
  foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count $census::limit -endpoint_path_count 1] {
    if {![checked $end]} continue
    set name [get_full_name [$end pin]]
    set slack [$end slack]
    if {[dict exists $found $name] && [lindex [dict get $found $name] 1] <= $slack} continue
    set start [get_property $end startpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set inside [expr {![$start is_top_level_port] && ![[$end pin] is_top_level_port] && $launch ne "" && $launch eq $capture}]
    set joint {}
    if {$joints} {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} continue
        set cell [[$pin instance] liberty_cell]
        if {$cell eq "NULL" || [$cell is_buffer] || [$cell is_inverter]} continue
        set joint $pin
        break
      }
    }
    dict set found $name [list [$end pin] $slack [$end check_role] [get_full_name $start] $inside $joint]
  }
  return $found
}

# Sum the checks by kind, the register pairs inside one clock and the tightest endpoint
proc census::describe {ends} {
  set roles {}
  set inside 0
  set example ""
  set worst ""
  dict for {name entry} $ends {
    lassign $entry pin slack role start same
    dict incr roles $role
    incr inside $same
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set example "$name ($role from $start)"
    }
  }
  set kinds [join [lmap {role count} [lsort -stride 2 -index 0 $roles] { list $role $count }] ", "]
  list $inside $kinds $example
}

# Give the names of an object list, shortened past four
proc census::names {word} {
  if {![regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} { return $word }
  set names [lmap object $word { expr {[catch {get_full_name $object} name] ? [get_name $object] : $name} }]
  if {[llength $names] > 4} { set names [list {*}[lrange $names 0 1] ... [lindex $names end] "([llength $names])"] }
  return "{[join $names]}"
}

# Collect the endpoints that have a timed path on the given sides
proc census::timed {sides} {
  set found {}
  foreach side $sides {
    foreach end [find_timing_paths -path_delay $side -group_path_count $census::limit -endpoint_path_count 1] {
      if {[checked $end]} { dict set found [get_full_name [$end pin]] 1 }
    }
  }
  return $found
}

set report [open $out_file w]
puts $report [join [list mode $mode $sdc] \t]

# Write each exception call
set index 0
foreach call $census::calls {
  lassign $call command site arguments
  incr index
  puts $report [join [list call $index $command $site [join [lmap word $arguments { census::names $word }]]] \t]
}

# Apply the delay limits, which remove no path and time some that had no clock
foreach call $census::calls {
  lassign $call command site arguments
  if {$command in {set_max_delay set_min_delay}} { census::real_$command {*}$arguments }
}

# Count the endpoints of each path exception before any path is cut
set index 0
set counted {}
set excepted {}
set acted {}
set joints {}
foreach call $census::calls {
  lassign $call command site arguments
  incr index
  if {$command ni $census::path_commands} continue
  lassign [census::parse $command $site $arguments] sides filters
  set both {}
  set own {}
  set merged {}
  foreach side {max min} {
    set found {}
    foreach filter $filters { set found [dict merge $found [census::ends $side $filter]] }
    set both [dict merge $both $found]
    if {$side ni $sides} continue
    dict set own $side [dict map {name entry} $found { lindex $entry 0 }]
    set merged [dict merge $merged $found]
  }
  lassign [census::describe $merged] inside kinds example
  dict set counted $index $own
  set excepted [dict merge $excepted $both]
  set acted [dict merge $acted $merged]
  puts $report [join [list covers $index $command $site $sides [dict size $both] [dict size $merged] $inside $kinds $example] \t]

  # Show where each port that a false path starts from reaches, and the gate where most of its paths join
  if {$command ne "set_false_path"} continue
  foreach {option objects} [lindex $filters 0] {
    if {$option ne "-from"} continue
    foreach object $objects {
      if {[sta::object_type $object] ne "Port"} continue
      set port [get_full_name $object]
      set found [census::ends max [list -from $object] 1]
      set counts {}
      set instances {}
      set inputs {}
      dict for {name entry} $found {
        set pin [lindex $entry 5]
        if {$pin eq ""} continue
        set cell [get_full_name [$pin instance]]
        dict incr counts $cell
        dict set instances $cell [$pin instance]
        dict lappend inputs $cell [lindex [split [get_full_name $pin] /] end]
      }
      set row [list reach $port [dict size $found]]
      if {[dict size $counts]} {
        lassign [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] cell shared
        set pins {}
        foreach input [lsort -unique [dict get $inputs $cell]] { lappend pins "$input [llength [lsearch -all [dict get $inputs $cell] $input]]" }
        lappend row $cell [get_property [dict get $instances $cell] ref_name] $shared [join $pins ", "]
        dict set joints $port [list $cell [dict get $instances $cell]]
      }
      puts $report [join $row \t]
    }
  }
}
puts $report [join [list excepted [dict size $excepted] [dict size $acted]] \t]
progress "counted the endpoints of [dict size $counted] path exception calls"

# Apply the exceptions that cut paths
foreach call $census::calls {
  lassign $call command site arguments
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} { census::real_$command {*}$arguments }
}

# Find the covered endpoints that keep no check on the side that an exception acts on
dict for {index own} $counted {
  set unchecked 0
  set example ""
  dict for {side pins} $own {
    if {![dict size $pins]} continue
    set left [census::ends $side [list -to [dict values $pins]]]
    foreach name [lsort [dict keys $pins]] {
      if {[dict exists $left $name]} continue
      incr unchecked
      if {$example eq ""} { set example "$name ([dict get {max setup min hold} $side])" }
    }
  }
  puts $report [join [list unchecked $index $unchecked $example] \t]
}

# Count the endpoints that keep paths through each joint gate once the exceptions are in
dict for {port entry} $joints {
  lassign $entry cell instance
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  set row [list kept $port $cell]
  foreach side {max min} { lappend row [dict size [census::ends $side [list -through $outputs]]] }
  puts $report [join $row \t]
}

# Count what stays timed
set setup_timed [census::timed max]
set all_timed [census::timed {max min}]
puts $report [join [list timed [dict size $setup_timed] [dict size $all_timed]] \t]
progress "[dict size $setup_timed] endpoints timed for setup, [dict size $all_timed] for setup or hold"

# Lift each constant in turn and count the endpoints that it leaves untimed
set index 0
foreach call $census::calls {
  lassign $call command site arguments
  incr index
  if {$command ne "set_case_analysis"} continue
  lassign $arguments value objects
  if {[llength $arguments] != 2 || ![llength $objects]} { error "exceptions: $command at $site: can't read '$arguments'" }
  census::real_unset_case_analysis $objects
  set lifted [census::timed {max min}]
  census::real_set_case_analysis $value $objects
  set lost [lsort [lmap name [dict keys $lifted] { if {[dict exists $all_timed $name]} continue; set name }]]
  set gained [llength [lmap name [dict keys $all_timed] { if {[dict exists $lifted $name]} continue; set name }]]
  puts $report [join [list constant $index $command $site $value [census::names $objects] [llength $lost] $gained [lindex $lost 0]] \t]
}

# Check that the constants are back as they were
if {[dict size [census::timed {max min}]] != [dict size $all_timed]} { error "exceptions: the constants did not restore the timed endpoints" }
puts $report done
close $report
progress "wrote $out_file"
