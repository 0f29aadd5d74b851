# Clock trees

set corners {slow fast typical}
source flow/load.tcl
source flow/$::env(PART)/plan.tcl
source flow/domains.tcl
source flow/spares.tcl
source flow/report.tcl
set stage_dir $::env(STAGE_DIR)
check_spares

# Signal layers and barred cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Estimate clock wires on M5
# The platform's clock figure of 51 ohm/um is that of the lowest layers, while the trunks run on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Move each macro's clock gate beside its clock pin
# A macro clock pin loads its gate with 25 fF, more than a whole leaf of registers, so the gate stands beside the
# pin as the largest ICG: the synthesized ICGx4 gives the pin 90 ps of slew at the slow corner, and ICGx8DC about
# 50. The tree builder takes the gate's clock input as a sink and balances the branch behind it against the
# registers, so the macro is clocked with the registers around it.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {clk$} [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set driver ""
    set strangers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other getInst] ne $inst} {
        incr strangers
      }
    }
    if {$driver eq "" || ![is_clock_gate $driver] || $strangers > 0} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    if {[dict exists $macro_gates $driver]} continue
    $driver swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    $driver setLocation [expr {[$inst getOrient] eq "MY" ? $x + $dbu : $x - $dbu - $width}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]
    $driver setPlacementStatus PLACED
    dict set macro_gates $driver 1
  }
}
puts "cts: [dict size $macro_gates] macro clock gates moved beside their pins"

# Place each root gate under its clock pin
# A gate fed straight from a clock port that feeds further gates takes the place of the tree's root buffer, so the
# gated tree starts where the free-running one does. Below the north pins it stands under the island.
set root_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || $output eq "NULL" || [llength [$net getBTerms]] == 0} continue
  set feeds_gates 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} { set feeds_gates 1 }
  }
  if {!$feeds_gates} continue
  set pin [lindex [$net getBTerms] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - round($row_height * $dbu))}]
  if {$y > round($island_y0 * $dbu)} {
    set y [expr {round(($island_y0 - 3 * $row_height) * $dbu)}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set root_gates $inst 1
  puts "cts: root gate [$inst getName] placed under [$pin getName]"
}

# Move every other gate to the centre of its sinks
# Placement leaves a gate near the logic of its enable, up to 100 um from its registers, and the tree builder then
# grows a trunk from there. At the centre the gate stands where the tree would branch. Gates that feed gates move
# after those, so that they take the new places into account.
proc gate_level {inst} {
  set driver ""
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_clock_gate [$iterm getInst]]} { set driver [$iterm getInst] }
    }
  }
  expr {$driver eq "" ? 0 : [gate_level $driver] + 1}
}
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && ![dict exists $root_gates $inst] && ![dict exists $macro_gates $inst]} {
    lappend gates [list [gate_level $inst] $inst]
  }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set inst [lindex $entry 1]
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} continue
  $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved gates moved to the centre of their sinks"

# Give every gate with more than 64 sinks the strongest ICG
# Behind a weak gate the tree builder adds a root buffer, a stage more on every branch below. ICGx8DC drives the
# first level itself, which took 35 ps off the insertion delay here.
set upsized 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [dict exists $macro_gates $inst]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] <= 65} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  incr upsized
}
puts "cts: $upsized gates with more than 64 sinks made ICGx8DC"
detailed_placement

# Build the trees
# LVT buffers keep the insertion delay short, and BUFx12 drives the trunks. Skew is bounded at 25 ps, so the
# builder does not trade it for slack, and the sink slew at the slow corner is held to the 60 ps that sign-off
# allows at the typical one. The builder balances the branches behind the clock gates against the rest of each tree.
source $::env(PNR_HOOKS)
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  {*}[clock_tree_limits 25 60]

# Put the new tree cells into their domains and legalize
global_connect
adopt_new_cells
detailed_placement
connect_always_on

# Time with the built trees
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/skew_before_repair.txt
report_clock_trees $stage_dir/trees_before_repair.txt
puts [format "cts: before repair wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [worst_negative_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair setup and hold at both corners
# 10 ps of hold margin covers the change from placement estimates to extracted wires.
repair_timing -setup -max_passes 10
adopt_new_cells
repair_timing -hold -hold_margin 10
adopt_new_cells

# Legalize and join the new cells to their supplies
detailed_placement
check_placement -verbose
global_connect
connect_always_on
check_always_on_input eng_rst_n
check_always_on_input scan_en
check_always_on_input test_mode
check_spares

# Save
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
estimate_parasitics -placement
report_stage cts $stage_dir
report_clock_skew -digits 1 > $stage_dir/skew.txt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.txt
report_clock_trees $stage_dir/trees.txt
