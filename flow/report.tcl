# Stage report

proc report_stage {stage folder} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Count cells and area by kind
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set flops 0
  set fillers 0
  set placed 0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[string match FILLER* [$master getName]]} {
      incr fillers
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
      if {[$master isSequential]} { incr flops }
    }
    if {[$inst isPlaced]} { incr placed }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  # Write the report
  set report [open $folder/report.txt w]
  puts $report "stage $stage"
  puts $report [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
  puts $report [format "cells %d (%d registers), cell area %.1f um2, taps %.1f um2, macros %.1f um2" $cells $flops $cell_area $tap_area $macro_area]
  puts $report [format "threshold flavours: RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" [dict get $flavours R] \
    [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]
  puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
  puts $report "placed instances $placed of [llength [$block getInsts]], $fillers of them fillers"
  puts $report [format "wns %.1f ps" [worst_negative_slack -max]]
  puts $report [format "tns %.1f ps" [total_negative_slack -max]]
  puts $report [format "worst hold slack %.1f ps" [worst_slack -min]]

  # Give each corner's slack once several are loaded
  global corners
  if {[info exists corners] && [llength $corners] > 1} {
    foreach corner {slow fast} {
      puts $report [format "%s corner: wns %.1f ps, tns %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
  }

  # Give the worst clock pin slew behind a built tree, the largest over the corners
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $report [format "worst clock pin slew %.1f ps at %s" $worst $worst_pin]
  }
  close $report
  report_checks -path_delay max -group_path_count 20 -format end > $folder/endpoints.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $folder/paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/hold.txt
  puts "report: [join [split [string trimright [read [set handle [open $folder/report.txt]]]] \n] {; }]"
  close $handle
}

# Tell whether a cell is an integrated clock gate
proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Report the insertion delay and skew of each clock tree
# A tree holds the register clock pins behind one clock gate, or behind a clock port with no gate between, and the
# macro clock pins form one more. With the slow and fast corners loaded, the latest arrivals come from the slow one
# and the earliest from the fast one.
proc report_clock_trees {file} {
  if {[info commands clock_arrival] eq ""} { source $::env(PNR_HOOKS) }
  set block [ord::get_db_block]
  set trees {}
  foreach clock {eng_clk fab_clk} {
    set queue [list [list [[$block findBTerm $clock] getNet] "$clock free-running"]]
    set seen {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net tree
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_clock_gate $inst]} {
          set output [[$inst findITerm GCLK] getNet]
          if {$pin eq "CLK" && $output ne "NULL"} { lappend queue [list $output "$clock [$inst getName]"] }
        } elseif {[$master isBlock]} {
          if {[regexp {clk$} $pin]} { dict lappend trees "$clock macro clock pins" [sta::db_to_sta_pin $iterm] }
        } elseif {[$master isSequential]} {
          if {$pin eq "CLK"} { dict lappend trees $tree [sta::db_to_sta_pin $iterm] }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $tree] }
          }
        }
      }
    }
  }

  # Write one row a tree, the largest first
  set rows {}
  dict for {tree pins} $trees {
    set late [lmap pin $pins { clock_arrival $pin max }]
    set early [lmap pin $pins { clock_arrival $pin min }]
    set row [list $tree [llength $pins]]
    foreach values [list $late $early] {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend row $low [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}] $high \
        [expr {$high - $low}]
    }
    lappend rows $row
  }
  set handle [open $file w]
  puts $handle [format "%-70s %6s  %-27s  %-27s" "" "" "latest arrival (ps)" "earliest arrival (ps)"]
  puts $handle [format "%-70s %6s  %6s %6s %6s %6s  %6s %6s %6s %6s" tree pins min mean max skew min mean max skew]
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts $handle [format "%-70s %6d  %6.1f %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f %6.1f" {*}$row]
  }
  close $handle
}
