// Netlist run monitor
module netsim_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  netsim_forces forces ();

  bit           off = 1'b0;
  int           periods = 0;
  int           pin_checks = 0;
  int           ring_checks = 0;
  int           errors = 0;
  logic [271:0] ring_seen [$];

  // Log an asynchronous event, so that timing check violations next to it can be told apart
  function automatic void event_line(input string what);
    $display("netsim: event %s at %0d ps", what, longint'($realtime * 1000.0));
  endfunction

  always @(match_engine_tb.eng_rst_n) event_line($sformatf("eng_rst_n %b", match_engine_tb.eng_rst_n));
  always @(match_engine_tb.fab_rst_n) event_line($sformatf("fab_rst_n %b", match_engine_tb.fab_rst_n));

  // Force the switched outputs once the acknowledge has fallen, and release them when the request rises
  // The board may cut VDD_SW only after pm_power_ack falls, and raises pm_power_req only once the rail is stable.
  always @(negedge match_engine_tb.pm_power_ack) begin
    if (match_engine_tb.pm_power_req === 1'b0 && match_engine_tb.fab_rst_n === 1'b1 && !off) begin
      forces.apply();
      off = 1'b1;
      periods++;
      ring_seen.delete();
      event_line("off");
      $display("netsim: engine off, %0d switched output nets forced to X", forces.NETS);
    end
  end

  always @(posedge match_engine_tb.pm_power_req) begin
    if (off) begin
      forces.lift();
      off = 1'b0;
      event_line("release");
    end
  end

  // Report an unknown output pin
  function automatic void check_known(input string name, input logic [255:0] value);
    pin_checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("netsim: [%0.3f ns] %s is unknown (%h) while the engine is off", $realtime, name, value);
    end
  endfunction

  task automatic check_pins();
    check_known("pix_tready", match_engine_tb.pix_tready);
    check_known("tok_tdata", match_engine_tb.tok_tdata);
    check_known("tok_tvalid", match_engine_tb.tok_tvalid);
    check_known("tok_tlast", match_engine_tb.tok_tlast);
    check_known("ahb_hrdata", match_engine_tb.ahb_hrdata);
    check_known("ahb_hreadyout", match_engine_tb.ahb_hreadyout);
    check_known("ahb_hresp", match_engine_tb.ahb_hresp);
    check_known("pm_power_ack", match_engine_tb.pm_power_ack);
    check_known("ring_out_data", match_engine_tb.ring_out_data);
    check_known("ring_out_hdr", match_engine_tb.ring_out_hdr);
    check_known("scan_out", match_engine_tb.scan_out);
  endtask

  // Check every output pin where the bench samples them
  always @(negedge match_engine_tb.eng_clk) begin
    if (off)
      check_pins();
  end

  // Compare the ring output with the input of two fab_clk cycles before, letting no X pass
  always @(negedge match_engine_tb.fab_clk) begin
    logic [271:0] got;
    if (off) begin
      check_pins();
      got = {match_engine_tb.ring_out_hdr, match_engine_tb.ring_out_data};
      if (ring_seen.size() == 2) begin
        ring_checks++;
        if (got !== ring_seen[0]) begin
          errors++;
          if (errors <= 20)
            $display("netsim: [%0.3f ns] ring_out %h, expected %h", $realtime, got, ring_seen[0]);
        end
        void'(ring_seen.pop_front());
      end
      ring_seen.push_back({match_engine_tb.ring_in_hdr, match_engine_tb.ring_in_data});
    end
  end

  // Write CONFIG and read it back once the test has finished, with +config_access
  // The bench's own AHB master runs the transfers, because no test drives the bus while the bench waits out its last
  // 20 eng_clk cycles. Only a netlist with the CONFIG register takes the write.
  localparam logic [11:0] CONFIG_ADDRESS = 12'h01C;
  bit          config_access = 1'b0;
  bit          config_done = 1'b0;
  logic [31:0] config_reset;
  logic [31:0] config_written;

  initial begin
    config_access = $test$plusargs("config_access");
    if (config_access) begin
      wait (match_engine_tb.test_done);
      match_engine_tb.ahb_clear();
      match_engine_tb.ahb_add_read(CONFIG_ADDRESS);
      match_engine_tb.ahb_add_write(CONFIG_ADDRESS, 32'h0000_0001);
      match_engine_tb.ahb_add_read(CONFIG_ADDRESS);
      match_engine_tb.ahb_run();
      config_reset = match_engine_tb.ahb_op_rdata[0];
      config_written = match_engine_tb.ahb_op_rdata[2];
      config_done = 1'b1;
      $display("netsim: CONFIG read %08h, wrote 00000001, read %08h", config_reset, config_written);
      if (config_reset !== 32'h0 || config_written !== 32'h1) begin
        errors++;
        $display("netsim: [%0.3f ns] CONFIG read %08h and then %08h, expected 00000000 and 00000001", $realtime,
                 config_reset, config_written);
      end
    end
  end

  // Judge at the end of the bench
  final begin
    if (config_access && !config_done) begin
      errors++;
      $display("netsim: the CONFIG access did not finish before the end of the run");
    end
    $display("netsim: %0d periods off, %0d pin checks, %0d ring words compared, %0d errors", periods, pin_checks,
             ring_checks, errors);
    if (errors == 0 && periods > 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL");
  end

endmodule
