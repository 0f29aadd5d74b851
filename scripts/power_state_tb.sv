// Power state netlist testbench
`timescale 1ns/1ps

module power_state_tb;

  localparam real SKEW_NS = 0.05;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam real FAB_PHASE_NS = 0.314;
  localparam int ACK_CYCLES = 200;
  localparam int SETTLE_CYCLES = 200;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TOKENS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4D31;
  localparam logic [31:0] ST_ENGINE_ON = 32'h001;
  localparam logic [31:0] ST_BUSY = 32'h002;
  localparam logic [31:0] ST_BIST_BUSY = 32'h010;

  logic         eng_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         eng_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         pm_power_req = 1'b0;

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

  string   state = "idle";
  real     eng_period_ns = 0.833;
  real     window_from_ns = 1000.0;
  int      window_cycles = 2000;
  bit      in_window = 1'b0;
  bit      want_on;
  int      errors = 0;

  match_engine dut (
    .eng_clk       (eng_clk),
    .eng_rst_n     (eng_rst_n),
    .pix_tdata     (128'd0),
    .pix_tvalid    (1'b0),
    .pix_tready    (pix_tready),
    .pix_tlast     (1'b0),
    .pix_tuser     (1'b0),
    .tok_tdata     (tok_tdata),
    .tok_tvalid    (tok_tvalid),
    .tok_tready    (1'b1),
    .tok_tlast     (tok_tlast),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .pm_power_req  (pm_power_req),
    .pm_power_ack  (pm_power_ack),
    .ring_in_data  (256'd0),
    .ring_in_hdr   (16'd0),
    .ring_out_data (ring_out_data),
    .ring_out_hdr  (ring_out_hdr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  power_state_probes probes ();

  // Run the clocks as the locked bench does
  initial begin : eng_clock
    real high_ns;
    void'($value$plusargs("period_ns=%f", eng_period_ns));
    high_ns = $rtoi(eng_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      eng_clk = 1'b1;
      #(high_ns);
      eng_clk = 1'b0;
      #(eng_period_ns - high_ns);
    end
  end

  initial begin : fab_clock
    #(FAB_PHASE_NS);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  function automatic void fail(input string message);
    $display("power_state: FAIL at %0.3f ns: %s", $realtime, message);
    $display("POWER_STATE FAIL");
    $finish;
  endfunction

  // Wait for the acknowledge to reach a level
  task automatic wait_ack(input logic level, input string what);
    for (int cycle = 0; cycle < ACK_CYCLES; cycle++) begin
      @(posedge fab_clk);
      if (pm_power_ack === level) begin
        $display("power_state: %s after %0d fab_clk cycles", what, cycle);
        return;
      end
    end
    fail($sformatf("no %s within %0d fab_clk cycles (pm_power_ack %b)", what, ACK_CYCLES, pm_power_ack));
  endtask

  // Read one register with a single transfer
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge fab_clk);
    #(SKEW_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge fab_clk);
    #(SKEW_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("read of 0x%03h: hreadyout %b, hresp %b", address, ahb_hreadyout, ahb_hresp));
    data = ahb_hrdata;
  endtask

  // Check the registers and probes against the expected state
  task automatic check_state(input string what);
    logic [31:0] value;
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("%s: ID reads %h", what, value));
    ahb_read(REG_STATUS, value);
    if ($isunknown(value) || value[0] !== want_on || (value & (ST_BUSY | ST_BIST_BUSY)) != 0)
      fail($sformatf("%s: STATUS reads %h", what, value));
    if (!want_on) begin
      ahb_read(REG_TOKENS, value);
      if (value !== 32'd0)
        fail($sformatf("%s: TOKENS reads %h while the engine is off", what, value));
    end
    $display("power_state: %s: STATUS %h, engine reset %b, isolation %b", what, value, probes.engine_in_reset,
             probes.isolated);
    if (probes.engine_in_reset !== !want_on || probes.isolated !== !want_on)
      fail($sformatf("%s: engine reset %b and isolation %b, %b wanted", what, probes.engine_in_reset,
                     probes.isolated, !want_on));
  endtask

  // Check the ports and probes in every cycle of the window
  always @(negedge eng_clk) begin
    if (in_window) begin
      if (pm_power_ack !== want_on || pix_tready !== 1'b0 || tok_tvalid !== 1'b0 ||
          probes.engine_in_reset !== !want_on || probes.isolated !== !want_on) begin
        errors++;
        if (errors <= 10)
          $display("power_state: %0.3f ns: pm_power_ack %b, pix_tready %b, tok_tvalid %b, engine reset %b, %s %b",
                   $realtime, pm_power_ack, pix_tready, tok_tvalid, probes.engine_in_reset, "isolation",
                   probes.isolated);
      end
    end
  end

  initial begin
    void'($value$plusargs("state=%s", state));
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (state == "idle")
      want_on = 1'b1;
    else if (state == "held")
      want_on = 1'b0;
    else
      fail($sformatf("unknown state %s (idle or held)", state));
    $display("power_state: state %s, eng_clk %0.3f ns, window of %0d eng_clk cycles from %0.3f ns", state,
             eng_period_ns, window_cycles, window_from_ns);

    // Reset both domains with the request high
    pm_power_req = 1'b1;
    repeat (24) @(posedge fab_clk);
    #(SKEW_NS);
    fab_rst_n = 1'b1;
    @(posedge eng_clk);
    #(SKEW_NS);
    eng_rst_n = 1'b1;
    wait_ack(1'b1, "power-up acknowledge");
    repeat (8) @(posedge fab_clk);
    if (!(probes.engine_in_reset === 1'b0 && probes.isolated === 1'b0))
      fail($sformatf("engine not running after power-up: engine reset %b, isolation %b", probes.engine_in_reset,
                     probes.isolated));

    // Power the engine down for the held state
    if (state == "held") begin
      @(posedge fab_clk);
      #(SKEW_NS);
      pm_power_req = 1'b0;
      wait_ack(1'b0, "power-down acknowledge");
    end
    check_state("before the window");

    // Settle, then wait for the window
    repeat (SETTLE_CYCLES) @(posedge eng_clk);
    if ($realtime > window_from_ns)
      fail($sformatf("state %s settled only at %0.3f ns, after the window start", state, $realtime));
    #(window_from_ns - $realtime);
    in_window = 1'b1;
    $display("power_state: window open at %0.3f ns", $realtime);
    for (int part = 0; part < 4; part++) begin
      #(window_cycles * eng_period_ns / 4.0);
      $display("power_state: %0d of %0d window cycles, %0d errors", (part + 1) * window_cycles / 4, window_cycles,
               errors);
    end
    in_window = 1'b0;
    $display("power_state: window closed at %0.3f ns", $realtime);
    if (errors != 0)
      fail($sformatf("%0d cycles out of state %s", errors, state));
    $display("POWER_STATE PASS");
    $finish;
  end

endmodule
