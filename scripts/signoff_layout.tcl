# Layout figures and clock-tree slew

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

# Read the kit at one corner
# A session holds one corner, because the slew that a pin's properties give is the worst over the corners.
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $report_file w]
set start [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::start}] s" }
puts "signoff_layout: $mode $corner: read $::env(DEF)"

# Sum cells, taps and macros, and count the clock pins that the trees must reach
# Clock gates are part of the trees. A spare flop has its clock tied off, so no tree reaches it.
set cells 0
set slvt 0
set registers 0
set clock_gates 0
set spare_registers 0
set macro_clocks 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_clocks [llength [lsearch -all -regexp [lmap mterm [$master getMTerms] {$mterm getName}] {clk$}]]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match ICG* $name]} {
      incr clock_gates
    } elseif {[$master isSequential]} {
      set clock_net [[$inst findITerm CLK] getNet]
      set tied 0
      if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
      }
      if {$tied} { incr spare_registers } else { incr registers }
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $report [format "figure cells %d" $cells]
puts $report [format "figure registers %d" $registers]
puts $report [format "figure clock_gates %d" $clock_gates]
puts $report [format "figure spare_registers %d" $spare_registers]
puts $report [format "figure macro_clock_pins %d" $macro_clocks]
puts $report [format "figure slvt_cells %d" $slvt]
puts $report [format "figure cell_area_um2 %.1f" $cell_area]
puts $report [format "figure tap_area_um2 %.1f" $tap_area]
puts $report [format "figure macro_area_um2 %.1f" $macro_area]
puts $report [format "figure core_area_um2 %.1f" $core_area]
puts $report [format "figure core_width_um %.3f" [expr {[$core dx] / double($dbu)}]]
puts $report [format "figure core_height_um %.3f" [expr {[$core dy] / double($dbu)}]]
puts $report [format "figure die_width_um %.3f" [expr {[$die dx] / double($dbu)}]]
puts $report [format "figure die_height_um %.3f" [expr {[$die dy] / double($dbu)}]]
puts "signoff_layout: $mode $corner: $cells cells, $slvt SLVT, core [format %.0f $core_area] um2 at [elapsed]"

# Extract the routed wires and hand them to the timer
# The layout tool's timer sees extracted wires only once they are read back from a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef

# Constrain the mode with propagated clocks
set ::clock_tree_built 1
set mode_sdc $::env(MODE_SDC_DIR)/$mode.sdc
read_sdc $mode_sdc
puts "signoff_layout: $mode $corner: read $mode_sdc at [elapsed]"

# Walk a clock tree from its port through buffers, inverters, clock gates and any other gates
# Each pin is kept with its kind: tree for the pins of the tree's cells, sink for register and macro clock pins, and
# load for any other pin of a register on a clock net.
proc walk_tree {clock} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $clock] getNet]]
  set pins {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set port [[$iterm getMTerm] getName]
      set name [string map {\\ {}} "[$inst getName]/$port"]
      if {[$iterm isOutputSignal]} {
        set kind tree
      } elseif {[string match ICG* [$master getName]] && $port eq "CLK"} {
        set kind tree
        if {[[$inst findITerm GCLK] getNet] ne "NULL"} { lappend nets [[$inst findITerm GCLK] getNet] }
      } elseif {[$master isBlock] || ([$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        set kind sink
      } elseif {![$master isSequential]} {
        set kind tree
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        set kind load
      }
      dict set pins $name [list $kind [$master getName] $port [sta::db_to_sta_pin $iterm]]
    }
  }
  return $pins
}

# Read the slew of every tree pin, the worse of rise and fall
foreach clock {eng_clk fab_clk} {
  set pins [walk_tree $clock]
  set counts {tree 0 sink 0 load 0}
  set found 0
  dict for {name entry} $pins {
    lassign $entry kind master port pin
    dict incr counts $kind
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    puts $report [format "slew %s %s %s %s %s %s %.2f" $clock $corner $kind $master $port $name $slew]
    incr found
  }
  puts "signoff_layout: $mode $corner: $clock has [dict get $counts tree] buffer pins,\
    [dict get $counts sink] clock pins of registers and macros, [dict get $counts load] other loads;\
    slew read at $found at [elapsed]"
  puts $report "read $clock $corner $found [dict size $pins]"
}
close $report
