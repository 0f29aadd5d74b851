# Port timing of the routed block

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# Read the kit at one corner
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
puts "views_block: $mode $corner: read $::env(DB) and $::env(SPEF)"

# Cut the paths that ignore clock latency
# A timing model holds the clock tree inside its arcs, so a top can't leave the latency out of a path through it.
# Such paths (crossings, the asynchronous ports) are cut here and in the model's session alike, and compared in
# neither.
rename set_max_delay sdc_set_max_delay
set ::cut_paths 0
proc set_max_delay {args} {
  if {"-ignore_clock_latency" ni $args} {
    return [sdc_set_max_delay {*}$args]
  }
  set kept {}
  while {[llength $args] > 0} {
    set args [lassign $args word]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      set args [lassign $args value]
      lappend kept $word $value
    } elseif {$word in {-rise -fall}} {
      lappend kept $word
    }
  }
  incr ::cut_paths
  set_false_path -setup {*}$kept
}

# Read the mode's constraints as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "views_block: read $::env(SDC), $::cut_paths set_max_delay -ignore_clock_latency cut"

# Time the gates as the model's session does
source $::env(PNR_HOOKS)
time_as_signoff

# Time without credit for shared clock paths
# The credit between a port's launching register and its reference register can't pass through a model's pins.
set sta_crpr_enabled 0

# Write the constraints as read
write_sdc $out/block.sdc

# Give the clock arrival at every reference pin
set references [open $out/references.txt w]
set source [open $out/block.sdc]
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
close $source
foreach reference $pins {
  regexp {\{([^\}]+)\}} $reference -> name
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $name]]
  foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    puts $references "$name $clock $early $late"
  }
}
close $references
puts "views_block: [llength $pins] reference pins"

# Find an input's worst slack at registers, macros and outputs
# An input with set_max_delay -from can also end at a gate that a constant blocks, which no model has.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
proc input_slack {port delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -from $port -to $::endpoints -format slack_only]
  set worst INF
  foreach {-> slack} [regexp -all -line -inline {^\S+\s+(-?[\d.]+)\s*$} $text] {
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Give every port's worst setup and hold slack
set slacks [open $out/block_slack.txt w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD_SW VDD_AO VSS}} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    puts $slacks "$name $direction [input_slack $port max] [input_slack $port min]"
  } else {
    puts $slacks "$name $direction [get_property $port slack_max] [get_property $port slack_min]"
  }
  incr count
}
close $slacks
puts "views_block: $count ports written to $out/block_slack.txt"
