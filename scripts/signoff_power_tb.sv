// Power-down netlist testbench
`timescale 1ns/1ps

module signoff_power_tb;

  localparam int WAIT_CYCLES = 400;
  localparam int OFF_CYCLES = 300;
  localparam logic [31:0] ID = 32'h4C5A4D31;

  logic         eng_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         eng_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [127:0] pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tlast = 1'b0;
  logic         pix_tuser = 1'b0;
  logic         tok_tready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         pm_power_req = 1'b0;
  logic [255:0] ring_in_data = '0;
  logic [15:0]  ring_in_hdr = '0;

  logic         pix_tready;
  logic [63:0]  tok_tdata;
  logic         tok_tvalid;
  logic         tok_tlast;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         pm_power_ack;
  logic [255:0] ring_out_data;
  logic [15:0]  ring_out_hdr;
  logic [15:0]  scan_out;

  logic [271:0] ring_sent [$];
  logic [11:0]  read_address;
  logic         read_pending;
  int           errors;
  int           reads;
  int           ring_checks;

  match_engine dut (
    .eng_clk       (eng_clk),
    .eng_rst_n     (eng_rst_n),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .tok_tdata     (tok_tdata),
    .tok_tvalid    (tok_tvalid),
    .tok_tready    (tok_tready),
    .tok_tlast     (tok_tlast),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .pm_power_req  (pm_power_req),
    .pm_power_ack  (pm_power_ack),
    .ring_in_data  (ring_in_data),
    .ring_in_hdr   (ring_in_hdr),
    .ring_out_data (ring_out_data),
    .ring_out_hdr  (ring_out_hdr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  signoff_power_forces forces ();

  // Clocks at their functional periods
  // 833 ps does not halve on the 1 ps grid, so eng_clk is low for 1 ps less than it is high.
  always begin
    #0.416 eng_clk = 1'b1;
    #0.417 eng_clk = 1'b0;
  end
  always #0.625 fab_clk = ~fab_clk;

  // Wait for the acknowledge to reach a level
  task automatic wait_ack(input logic level, input string what);
    for (int cycle = 0; cycle < WAIT_CYCLES; cycle++) begin
      @(negedge fab_clk);
      if (pm_power_ack === level) begin
        $display("power: %s after %0d fab_clk cycles", what, cycle);
        return;
      end
    end
    $error("power: no %s within %0d fab_clk cycles (pm_power_ack %b)", what, WAIT_CYCLES, pm_power_ack);
    $display("POWER FAIL");
    $finish;
  endtask

  // Flag an output port that is unknown
  function automatic void check_known(input string name, input logic [255:0] value, input int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("power: cycle %0d: %s is unknown (%0h)", cycle, name, value);
    end
  endfunction

  // Flag a clamped output that is not at its clamp value
  function automatic void check_zero(input string name, input logic [255:0] value, input int cycle);
    if (value !== '0) begin
      errors++;
      if (errors <= 20) $display("power: cycle %0d: %s is %0h while isolated, not 0", cycle, name, value);
    end
  endfunction

  initial begin
    errors = 0;
    reads = 0;
    ring_checks = 0;
    read_pending = 1'b0;

    // Reset both domains
    repeat (20) @(negedge fab_clk);
    eng_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("power: resets released");

    // Power the engine up, then down
    pm_power_req = 1'b1;
    wait_ack(1'b1, "power-up acknowledge");
    repeat (20) @(negedge fab_clk);
    pm_power_req = 1'b0;
    wait_ack(1'b0, "power-down acknowledge");

    // Take every switched cell's outputs to X
    forces.apply();
    $display("power: %0d switched output nets forced to X", forces.NETS);

    // Toggle the ring and read the registers while the engine is off
    for (int cycle = 0; cycle < OFF_CYCLES; cycle++) begin
      @(negedge fab_clk);

      // Check every output port
      check_known("pix_tready", pix_tready, cycle);
      check_known("tok_tdata", tok_tdata, cycle);
      check_known("tok_tvalid", tok_tvalid, cycle);
      check_known("tok_tlast", tok_tlast, cycle);
      check_known("ahb_hrdata", ahb_hrdata, cycle);
      check_known("ahb_hreadyout", ahb_hreadyout, cycle);
      check_known("ahb_hresp", ahb_hresp, cycle);
      check_known("pm_power_ack", pm_power_ack, cycle);
      check_known("ring_out_data", ring_out_data, cycle);
      check_known("ring_out_hdr", ring_out_hdr, cycle);
      check_known("scan_out", scan_out, cycle);
      check_zero("pix_tready", pix_tready, cycle);
      check_zero("tok_tdata", tok_tdata, cycle);
      check_zero("tok_tvalid", tok_tvalid, cycle);
      check_zero("tok_tlast", tok_tlast, cycle);
      check_zero("scan_out[13:0]", scan_out[13:0], cycle);
      check_zero("pm_power_ack", pm_power_ack, cycle);

      // Compare the ring with what entered two cycles before
      if (ring_sent.size() == 2) begin
        ring_checks++;
        if ({ring_out_hdr, ring_out_data} !== ring_sent[0]) begin
          errors++;
          if (errors <= 20) $display("power: cycle %0d: ring_out %h, expected %h", cycle,
                                     {ring_out_hdr, ring_out_data}, ring_sent[0]);
        end
        void'(ring_sent.pop_front());
      end

      // Check the read data of the last register read
      // Counters read 0 while the engine is isolated.
      if (read_pending) begin
        reads++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          errors++;
          $display("power: cycle %0d: read of 0x%03h not completed at once", cycle, read_address);
        end else if (read_address == 12'h000 && ahb_hrdata !== ID) begin
          errors++;
          $display("power: cycle %0d: ID read %h", cycle, ahb_hrdata);
        end else if (read_address >= 12'h020 && ahb_hrdata !== 32'd0) begin
          errors++;
          $display("power: cycle %0d: counter at 0x%03h read %h while off", cycle, read_address, ahb_hrdata);
        end
      end

      // Drive new random inputs
      for (int word = 0; word < 8; word++) begin
        ring_in_data[32 * word +: 32] = $urandom;
      end
      ring_in_hdr = 16'($urandom);
      ring_sent.push_back({ring_in_hdr, ring_in_data});
      for (int word = 0; word < 4; word++) begin
        pix_tdata[32 * word +: 32] = $urandom;
      end
      pix_tvalid = 1'($urandom);
      pix_tlast = 1'($urandom);
      pix_tuser = 1'($urandom);
      tok_tready = 1'($urandom);

      // Start a read of the next register every other cycle
      if (cycle % 2 == 0) begin
        read_address = 12'((cycle / 2) % 15 * 4);
        ahb_hsel = 1'b1;
        ahb_haddr = read_address;
        ahb_htrans = 2'b10;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      read_pending = ahb_htrans == 2'b10;
      if (cycle % 100 == 0) $display("power: off cycle %0d, %0d errors so far", cycle, errors);
    end

    // Judge
    $display("power: %0d cycles with the engine forced to X, %0d ring words compared, %0d register reads",
             OFF_CYCLES, ring_checks, reads);
    if (errors != 0 || ring_checks < OFF_CYCLES - 2 || reads < OFF_CYCLES / 2 - 1) begin
      $error("power: %0d errors", errors);
      $display("POWER FAIL");
    end else begin
      $display("POWER PASS");
    end
    $finish;
  end

endmodule
