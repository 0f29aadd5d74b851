# Hand-off views

set view $::env(VIEW)
set view_file $::env(VIEW_FILE)
set work_dir $::env(WORK_DIR)
file mkdir [file dirname $view_file] $work_dir

# Cap the thread count
# flow/load.tcl pins the layout stages at 8 threads, more than the views may take.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREADS))}]
}

# Write the abstract
# Every layer in use is blocked whole, so the top routes nothing over the block and reaches it only at its pins.
# The obstruction also covers the rail pins on M9, so the finishing step cuts it open around them.
if {$view eq "lef"} {
  read_db $::env(STAGE_IN)
  write_abstract_lef -bloat_occupied_layers $view_file
  puts "report: abstract with [llength [[ord::get_db_block] getBTerms]] pins written to $view_file"
  exit
}

# Copy the mode's constraints without the board drive
# The timing model can count the driving cell on the clock ports into every arc, so the views are written from a
# flat copy of the SDC without set_driving_cell.
set mode $::env(MODE)
set corner $::env(CORNER)
proc copy_constraints {path handle} {
  set source [open $path]
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      incr dropped [copy_constraints $inner $handle]
    } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string index $line end] eq "\\"} { error "views: $path continues a set_driving_cell line" }
      incr dropped
    } else {
      puts $handle $line
    }
  }
  close $source
  return $dropped
}
set mode_sdc $::env(MODE_SDC_DIR)/$mode.sdc
set ::env(SDC) $work_dir/${mode}_${corner}.sdc
set handle [open $::env(SDC) w]
set dropped [copy_constraints $mode_sdc $handle]
close $handle
if {$dropped == 0} { error "views: $mode_sdc has no set_driving_cell to drop" }
puts "views: $::env(SDC) written, $dropped set_driving_cell lines dropped"

# Load the corner alone, then the extracted wires
# A session holds one corner, because with several the fast model takes the slow corner's delays. The SDC is read
# again on the extracted wires, as sign-off reads it, with the test controls held.
set corners [list $corner]
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(SPEF)
set ::test_ports_free 0
read_sdc $::env(SDC)

# Time the gates as sign-off does
source $::env(PNR_HOOKS)
time_as_signoff

# Write the timing model
write_timing_model -library_name match_engine_${mode}_${corner} $view_file
puts [format "report: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps, model written to %s" $mode $corner \
  [worst_slack -max] [worst_slack -min] $view_file]
