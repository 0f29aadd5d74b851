# ECO eco1: slack of the terms of the s5_hit comparison in release 1.1

set corners {slow}
set ::clock_tree_built 1
source flow/load.tcl
source $::env(PNR_HOOKS)
time_as_signoff
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Report the setup slack through each input of the last AND of the comparison
# The AND5 takes the four equality terms of eight pixel bits each and the advance term, ahead of the AO21 that holds
# s5_hit while advance is low.
set handle [open $::env(REPORT) w]
puts $handle [format "%-22s %-18s %10s" pin net "setup (ps)"]
foreach pin {A B C D E} {
  set sta_pin [get_pins u_core/_086892_/$pin]
  set paths [find_timing_paths -through $sta_pin -path_delay max -group_path_count 1]
  set net [get_full_name [get_nets -of_objects $sta_pin]]
  puts $handle [format "%-22s %-18s %10.1f" u_core/_086892_/$pin $net [get_property [lindex $paths 0] slack]]
}
close $handle
