# Placed design check

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF)
set mode_files $::env(MODE_SDC)
set stage_logs [expr {[info exists ::env(STAGE_LOGS)] ? $::env(STAGE_LOGS) : {}}]
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
set results {}

proc say {text} {
  puts "check_placed: $text"
  flush stdout
}

proc result {name problems summary} {
  lappend ::results [list $name [llength $problems]]
  puts [format "%s  %s: %s" [expr {[llength $problems] ? "FAIL" : "PASS"}] $name $summary]
  foreach problem [lrange $problems 0 11] {
    puts "        $problem"
  }
  if {[llength $problems] > 12} {
    puts "        ... and [expr {[llength $problems] - 12}] more"
  }
  flush stdout
}

# Read the kit, the slow corner and the placed DEF
say "reading the kit and $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the functional constraints and time with ideal clocks
set func_sdc [lindex $mode_files 0]
say "reading $func_sdc"
tee -variable sdc_messages [list read_sdc $func_sdc]
say "checking the timing setup"
tee -quiet -variable setup_report {check_setup -verbose}
# Take the spare flops out of the unclocked pins
# Their clocks are tied low on purpose, so that no tree or scan chain takes them. Any other unclocked pin stays a
# problem.
set problems {}
set warning ""
set listed {}
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    set warning $text
    lappend problems $text
  } elseif {[string match "*unclocked*" $warning] && [regexp {^  (\S+)$} $line -> pin]} {
    lappend listed $pin
  }
}
set spares [lsearch -all -inline -regexp $listed {(^|/)spare_\d+_dff[a-z]*_\d+/CLK$}]
if {[llength $listed] > 0 && [llength $spares] == [llength $listed]} {
  set problems [lsearch -all -inline -not -glob $problems "*unclocked register/latch pins*"]
  say "[llength $spares] spare flops have their clocks tied low, as the flow leaves them"
}
set lines [llength [split [string trim $setup_report] \n]]
result "constrained" $problems "check_setup on $func_sdc: [expr {$problems eq {} ? "no warning" : "$lines lines, see the log"}]"
if {$problems ne {}} {
  puts [string range $setup_report 0 4000]
}

# Read the other modes for their names alone
foreach sdc [lrange $mode_files 1 end] {
  say "reading $sdc for its object names"
  tee -variable more -quiet [list read_sdc $sdc]
  foreach line [split $more \n] {
    if {[string trim $line] ne ""} { append sdc_messages "$sdc: $line\n" }
  }
}

# Find constraints that match nothing, here and in the stage logs
set problems {}
foreach line [split $sdc_messages \n] {
  if {[regexp {STA-[0-9]+\].*(not found|no valid objects)} $line]} {
    lappend problems [string trim $line]
  }
}
foreach log $stage_logs {
  if {![file exists $log]} {
    lappend problems "$log is missing"
    continue
  }
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[regexp {STA-[0-9]+\].*(not found|no valid objects)} $line]} {
      lappend problems "$log: [string trim $line]"
    }
  }
  close $handle
}
result "constraint names" $problems "[llength $mode_files] mode files read, [llength $stage_logs] stage logs searched"

# Check every macro's place
# A macro need not sit on the site grid, because the rows are cut under it and its halo. Its origin must be on the
# manufacturing grid and its signal pins on the tracks of their layer.
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid_step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set problems {}
set boxes {}
set pins_checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name reaches outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is [$inst getOrient], allowed R0 or MY"
  }
  if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
    lappend problems [format "%s at (%.4f, %.4f) um is off the manufacturing grid" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # Check that each signal pin is centred on a track of its layer
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {![info exists tracks($layer)]} {
      set grid [$block findTrackGrid $layer]
      set tracks($layer) [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    }
    set pin [$iterm getBBox]
    if {$horizontal} {
      set position [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set position [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {[lsearch -exact -integer -sorted $tracks($layer) $position] < 0} { incr off_track }
    incr pins_checked
  }
  if {$off_track} {
    lappend problems "$name has $off_track signal pins off the tracks of their layer"
  }
}
result "macros" $problems "[llength $boxes] macros and $pins_checked signal pins checked for core, orientation, grid, overlap and tracks"

# Check that every supply pin is on a supply net
say "checking the supply pins"
set problems {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {![$net isSpecial] || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}

# Check that each supply net is one piece that reaches its cells
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
}
foreach name [lsort $supplies] {
  say "checking the grid of $name"
  set grid_messages {}
  set failed [catch {tee -variable grid_messages [list check_power_grid -net $name]} message]
  if {$failed} {
    lappend problems "check_power_grid -net $name: $message"
  }
  foreach line [split $grid_messages \n] {
    if {[regexp {^\[(WARNING|ERROR) PSM} $line]} {
      lappend problems "$name: [string trim $line]"
    }
  }
}
result "supplies" $problems "$supply_pins supply pins on [join [lsort $supplies] {, }], each grid checked"

# Sum up
set failed 0
foreach entry $results {
  if {[lindex $entry 1]} { incr failed }
}
say "[expr {[llength $results] - $failed}] checks passed, $failed failed"
if {$failed} {
  exit 1
}
