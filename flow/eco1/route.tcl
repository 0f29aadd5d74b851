# ECO eco1: spare cells wired on the lower masks

set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(START_DEF)
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
set block [ord::get_db_block]

# Connect the spare cells
source flow/eco1/connect.tcl

# Take the wires off the changed nets
set handle [open $stage_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $handle $name
}
close $handle

# Hold every other net's wires as special wiring
# The router moves neighbouring wires, clock trunks included, unless they are special, so the held nets become
# special for this session alone. Their DEF text is kept from the start layout, and only the changed nets' new
# wiring is taken from this session.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco1: $held nets held as special wiring"

# Route the changed nets on M1 to M4 only
# The held M2 wires cross the spare groups, so pin access needs M1 as well. M5 and above, with their vias from V4,
# keep the start layout's shapes exactly.
set_routing_layers -signal M1-M4 -clock M1-M4
set tie_nets [lsearch -all -inline [dict keys $changed] *spare_*_low]
keep_to_layers $tie_nets M3-M4
proc marker_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Try the router's seeds in turn until a route has no marker and no ring
# A tie net that still reaches all four inputs of an OAI22 came back as a ring through two of its pins on M1, which
# the wiring check reports as a loop, so the tie nets keep to M3 and M4 but for their ways into pins.
set clean 0
foreach seed {0 1 2 3 4} {
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -guide_file $stage_dir/route.guide
  detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -or_seed $seed -output_drc $stage_dir/drc.rpt -verbose 1
  set markers [marker_count $stage_dir/drc.rpt]
  set faults [wiring_faults]
  puts "eco1: seed $seed leaves $markers markers and $faults wiring faults"
  if {$markers == 0 && $faults == 0} {
    set clean 1
    break
  }
}
if {!$clean} { error "eco1: no seed routed the changed nets clean" }
write_def $stage_dir/route.def
puts "eco1: routed [dict size $changed] nets with no marker"
