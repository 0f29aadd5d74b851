# ECO eco1: database of the patched layout

set final_dir $::env(FINAL_DIR)
set stage_dir $::env(STAGE_DIR)
set final_def $final_dir/match_engine.def

# Start from release 1.1's database and connect the spares as the route did
# The database of release 1.1 keeps its pin order, regions and cell flags, which a database read back from the DEF
# would not: the abstract written from one read from the DEF lists the supply pins first.
read_db $::env(START_DB)
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
source flow/eco1/connect.tcl

# Read the changed nets' wiring from the spliced DEF
set handle [open $final_def]
set text [read $handle]
close $handle
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set pattern "\n    - [string map {\[ \\\\\\\[ \] \\\\\\\] \\ \\\\\\\\} $name] .*?;\n"
  if {![regexp -- $pattern $text entry]} { error "eco1: no entry for net $name in $final_def" }
  set start [string first "+ ROUTED " $entry]
  if {$start < 0} { error "eco1: net $name has no wiring in $final_def" }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach statement [regexp -all -inline {(?:\+ ROUTED|NEW) [^\n]+} [string range $entry $start end]] {
    set statement [string trimright [string trim $statement] " ;"]

    # Take one path of a layer: a segment to a second point, a patch or a via at its point
    if {[regexp {^(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \)(.*)$} $statement -> layer_name x y rest]} {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} { error "eco1: net $name names layer $layer_name" }
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      set rest [string trim $rest]
      if {[regexp {^\( (\*|-?\d+) (\*|-?\d+) \)$} $rest -> x2 y2]} {
        $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
      } elseif {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> x1 y1 x2 y2]} {
        $encoder addRect $x1 $y1 $x2 $y2
      } elseif {[regexp {^(VIA\d+)$} $rest -> via_name]} {
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} { error "eco1: net $name names via $via_name" }
        $encoder addTechVia $via
      } elseif {$rest ne ""} {
        error "eco1: net $name has a path that the step does not read: $statement"
      }
    } else {
      error "eco1: net $name has a statement that the step does not read: $statement"
    }
  }
  $encoder end
}
puts "eco1: wiring of [dict size $changed] nets read from $final_def"

# Check that the database writes the spliced DEF again
write_def $stage_dir/check.def
puts "report: database written back as DEF"

# Check the wiring and the router's rules on the whole layout
set faults [wiring_faults]
drt::check_drc -output_file $stage_dir/drc_final.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
puts "report: wiring faults $faults, router violations $violations"
if {$faults > 0 || $violations > 0} { error "eco1: the patched layout has $faults wiring faults and $violations violations" }

# Write the database and the netlist
write_db $final_dir/eco1.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/match_engine.v
