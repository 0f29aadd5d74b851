# Timer correlation session

set mode $::env(MODE)
set corner $::env(CORNER)
set variant $::env(VARIANT)
set mode_sdc $::env(MODE_SDC_DIR)/$mode.sdc
set out $::env(OUT)
file mkdir $out
set side [expr {$corner eq "slow" ? "max" : "min"}]

# Give a time of the session's unit in ps
proc ps {value} {
  format %.4f [expr {$value / [sta::time_sta_ui 1e-12]}]
}

# Cap the thread count
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREADS))}]
}

# Copy the mode's constraints without the board drive, as the views do
proc copy_constraints {path handle} {
  set source [open $path]
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      incr dropped [copy_constraints $inner $handle]
    } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
    } else {
      puts $handle $line
    }
  }
  close $source
  return $dropped
}

if {$variant eq "signoff"} {
  # Load sign-off's own layout export, Liberty copies and extraction as its timer does, in the open timer
  # Sign-off reads its own copies of the sequential libraries, so any copy in its folder replaces the kit's file.
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      set path $lib_dir/asap7sc7p5t_$name
      if {[file exists $::env(SIGNOFF_DIR)/liberty$path]} { set path $::env(SIGNOFF_DIR)/liberty$path }
      read_liberty $path
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(SIGNOFF_DIR)/layout/final.odb

  # Read the wires before the constraints too, because the port budgets count from the mean clock arrival at the
  # time the SDC is read
  set ::env(SPEF) $::env(SIGNOFF_DIR)/parasitics/$tag.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $tag
  set ::env(SIGNOFF_ROLE) $corner
  set ::env(SDC) $mode_sdc
  read_sdc $::env(SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
} else {
  # Copy the mode's constraints without the board drive, as the views do, except in the variant that keeps it
  if {$variant eq "signoff_sdc"} {
    set ::env(SDC) $mode_sdc
  } else {
    set ::env(SDC) $out/${mode}_${corner}.sdc
    set handle [open $::env(SDC) w]
    set dropped [copy_constraints $mode_sdc $handle]
    close $handle
    if {$dropped == 0} { error "correlation: $mode_sdc has no set_driving_cell to drop" }
  }

  # Load one corner as the views do, then the wires
  set corners [list $corner]
  set ::clock_tree_built 1
  source flow/load.tcl
  read_spef $::env(SPEF)
  set ::test_ports_free 0
  read_sdc $::env(SDC)

  # Time the gates one input at a time, except in the variant that keeps the default
  if {$variant ne "together"} {
    source $::env(PNR_HOOKS)
    time_as_signoff
  }
}
puts "correlation: $mode $corner $variant: $::env(SDC), $::env(SPEF)"

# Count the drivers without extracted wires
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "correlation: no count of unannotated drivers in the annotation report"
}
puts "correlation: $unannotated nets without parasitics"

# Write the worst endpoints
# The report gives the worst path of each endpoint, group by group, so the overall order is made afterwards.
with_output_to_variable text [list report_checks -path_delay $side -group_path_count 40 -endpoint_path_count 1 -format end -digits 4]
set handle [open $out/worst.txt w]
set count 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+\([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
    puts $handle "$pin [ps $slack]"
    incr count
  }
}
close $handle
if {$count < 10} { error "correlation: only $count endpoints read from the report" }
puts "correlation: worst $side slack [ps [worst_slack -$side]] ps, $count endpoints written"

# Write the slack at each listed endpoint
proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { error "correlation: endpoint $name not found" }
  return $object
}
if {[info exists ::env(ENDPOINTS)]} {
  set source [open $::env(ENDPOINTS)]
  set handle [open $out/at.txt w]
  set listed 0
  foreach name [split [string trim [read $source]] \n] {
    puts $handle "$name [ps [get_property [endpoint $name] slack_$side]]"
    incr listed
  }
  close $source
  close $handle
  puts "correlation: slack at $listed listed endpoints written"
}

# Time the release 1.0 path from front[0] to u_link1's address in off at SS
if {$mode eq "off" && $corner eq "slow"} {
  set cells [get_cells -hierarchical {*u_match_compare.front?0?$_DFFE_PP_}]
  if {[llength $cells] != 1} { error "correlation: [llength $cells] cells match front\[0\]" }
  set from [get_pins -of_objects $cells -filter "name == CLK"]
  set handle [open $out/link1.txt w]
  foreach to [get_pins {u_core/u_link1.u_macro/addr_in[*]}] {
    set name [get_full_name $to]
    with_output_to_variable text [list report_checks -path_delay max -from $from -to $to -format end -digits 4]
    if {![regexp -line {^\S+\s+\([^)]*\)\s+\S+\s+\S+\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
      error "correlation: no path from front\[0\] to $name"
    }
    puts $handle "$name [ps $slack] [ps [get_property $to slack_max]]"
  }
  close $handle
  puts "correlation: release 1.0 path written to $out/link1.txt"
}
