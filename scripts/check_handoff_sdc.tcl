# Port timing of one mode under one constraint file

set sdc_file $::env(SDC_FILE)
set figures $::env(FIGURES)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir [file dirname $figures]

proc say {text} {
  puts "check_handoff_sdc: $text"
  flush stdout
}

# Read both corners, as the hand-off file was written
# A session of one corner picks the reference pins for that corner alone, and the clock pessimism that is removed
# then moves the port slacks by several ps, so both sides are read the way the hand-off file was made.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# Read the constraints after the clock tree
set ::clock_tree_built 1
say "reading $sdc_file"
read_sdc $sdc_file

# Time the gates as sign-off does
source $::env(PNR_HOOKS)
time_as_signoff

# Write each port's worst setup and hold slack
set handle [open $figures w]
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach name $ports {
  set port [get_ports $name]
  puts $handle [format "port %s %s %s" $name [get_property $port slack_max] [get_property $port slack_min]]
}

# Write the clock arrival at each reference pin
set sdc_copy [file rootname $figures].sdc
write_sdc -digits 3 $sdc_copy
set source [open $sdc_copy]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
close $source
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  puts $handle [format "reference %s %s %s" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Write the worst slacks
puts $handle [format "worst %s %s" [worst_slack -max] [worst_slack -min]]
close $handle
say [format "%d ports and %d reference pins written to %s, worst setup slack %.2f ps, worst hold slack %.2f ps" \
  [llength $ports] [llength $references] $figures [worst_slack -max] [worst_slack -min]]
