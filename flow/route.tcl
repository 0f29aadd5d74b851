# Routing

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/$::env(PART)/plan.tcl
source flow/domains.tcl
source flow/spares.tcl
set stage_dir $::env(STAGE_DIR)

# Signal layers and barred cells
# Signals stay on M2 to M7 and clocks on M4 to M7. M1 carries only the cells' own pins, and M8 and M9 the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_wire_rc -clock -layer M5

# Global route capacity by layer
# M2 loses half its tracks to the cells' pin access and the M1-M2 rails, and M5 to M7 a share to the straps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global route wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [worst_negative_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair timing on the global routes
global_route -start_incremental
repair_timing -setup -max_passes 5
adopt_new_cells
repair_timing -hold -hold_margin 5
adopt_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
global_connect
connect_always_on
check_always_on_input eng_rst_n
check_always_on_input scan_en
check_always_on_input test_mode

# Record the global route
write_db $stage_dir/global_route.odb
file mkdir $stage_dir/global_route
source flow/report.tcl
report_stage global_route $stage_dir/global_route

# Check antennas and mend any with metal bridges
if {[check_antennas -report_file $stage_dir/antenna.txt] > 0} {
  repair_antennas "" -jumper_only
}

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Fill the rows
# Each gap takes a filler of its neighbours' threshold flavour.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
connect_always_on
check_placement -verbose
check_spares

# Save before extraction, which drops the router's patches
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# Time on extracted wires
# The timer sees them only once they come back through a SPEF. The SDC is read again, so that the port budgets count
# from the mean clock arrival on these wires, as at sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
read_sdc $::env(SDC)
report_stage route $stage_dir
