// Power state probes on the RTL
module power_state_probes;

  wire engine_in_reset = !power_state_tb.dut.u_core.rst_n;
  wire isolated = power_state_tb.dut.u_aon.u_power_control.isolation;

endmodule
