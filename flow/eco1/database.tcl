# ECO eco1: database of the spliced layout

set platform $::env(PLATFORM_DIR)
set final_dir $::env(FINAL_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $final_dir/match_engine.def
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)

# Check the wiring and the router's rules on the whole layout
set faults [wiring_faults]
drt::check_drc -output_file $::env(STAGE_DIR)/drc_final.rpt
set block [ord::get_db_block]
set violations [[$block findMarkerCategory DRC] getMarkerCount]
puts "report: wiring faults $faults, router violations $violations"
if {$faults > 0 || $violations > 0} { error "eco1: the spliced layout has $faults wiring faults and $violations violations" }

# Write the database and the netlist
write_db $final_dir/eco1.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/match_engine.v
