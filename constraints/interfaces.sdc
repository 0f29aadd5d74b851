# Interfaces

# Board drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macro variation
# The macros have only a typical view, so they get twice the standard derate.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set eng [at_mean_arrival eng_clk]
set fab [at_mean_arrival fab_clk]

# Port groups: name, clock, budget in ps, inputs, outputs
# The stream budgets are the specification's at 1.2 GHz: the 1.1 GHz budgets of 365 and 455 ps scaled by 833/909.
set port_groups [list \
  pixel $eng 335 {pix_tdata[*] pix_tvalid pix_tlast pix_tuser} {pix_tready} \
  token $eng 417 {tok_tready} {tok_tdata[*] tok_tvalid tok_tlast} \
  ahb $fab 625 {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready} \
    {ahb_hrdata[*] ahb_hreadyout ahb_hresp} \
  ring $fab 650 {ring_in_data[*] ring_in_hdr[*]} {ring_out_data[*] ring_out_hdr[*]} \
  scan $eng 4000 \
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]} \
  scan $fab 4000 {scan_in[14] scan_in[15]} {scan_out[14] scan_out[15]}]

# Budgets of the mode's interfaces
foreach {name clock budget inputs outputs} $port_groups {
  if {$name ni $interfaces} continue
  set_input_delay {*}$clock -max $budget [get_ports $inputs]
  set_input_delay {*}$clock -min 0 [get_ports $inputs]
  set_output_delay {*}$clock -max $budget [get_ports $outputs]
  set_output_delay {*}$clock -min 0 [get_ports $outputs]
}

# Ports without a budget in this mode
# They carry nothing that the mode judges: scan data outside shift, the engine's streams while it is off, and every
# functional port during shift. Each gets a delay of 0 on its clock, so that it stays timed with its hold check, and
# one engine period bounds its paths in place of a budget.
foreach {name clock budget inputs outputs} $port_groups {
  if {$name in $interfaces} continue
  set_input_delay {*}$clock 0 [get_ports $inputs]
  set_output_delay {*}$clock 0 [get_ports $outputs]
  set_max_delay $eng_period -from [get_ports $inputs]
  set_max_delay $eng_period -to [get_ports $outputs]
}

# Asynchronous ports
# The power request and both resets are synchronized inside, and the acknowledge is a four-phase handshake that the
# power manager synchronizes, so they get one engine period for wire and buffers instead of a clock relation, and no
# hold check. The inputs count from the clock's source rather than the mean register arrival, because no register
# launches them. A reset also reaches the stream handshake outputs through logic, and with the latency in its input
# delay that path would lose the whole clock insertion delay.
set async_in [get_ports {pm_power_req eng_rst_n fab_rst_n}]
set_input_delay -clock fab_clk 0 [get_ports {pm_power_req fab_rst_n}]
set_input_delay -clock eng_clk 0 [get_ports eng_rst_n]
set_output_delay {*}$fab 0 [get_ports pm_power_ack]
set_max_delay $eng_period -ignore_clock_latency -from $async_in
set_max_delay $eng_period -ignore_clock_latency -to [get_ports pm_power_ack]
set_false_path -hold -from $async_in
set_false_path -hold -to [get_ports pm_power_ack]

# Clock crossings
# eng_clk and fab_clk are asynchronous, and every crossing goes through a synchronizer, a toggle handshake or a
# qualified quasi-static bus. One eng_clk period bounds the skew within a bus against the two-stage synchronizer
# of its qualifier, and hold has no meaning between unrelated edges.
set_max_delay $eng_period -ignore_clock_latency -from [get_clocks eng_clk] -to [get_clocks fab_clk]
set_max_delay $eng_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks eng_clk]
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks eng_clk]
