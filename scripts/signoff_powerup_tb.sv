// Power-up from a random engine state
`timescale 1ns/1ps

module signoff_powerup_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_TOKENS = 32768;
  localparam real SKEW_NS = 0.05;
  localparam int RESET_FAB_CYCLES = 24;
  localparam int OFF_FAB_CYCLES = 40;
  localparam int ACK_FAB_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 150000;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IMAGE_WIDTH = 12'h00C;
  localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h010;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] ST_ENGINE_ON = 32'h001;
  localparam logic [31:0] ST_BUSY = 32'h002;
  localparam logic [31:0] ST_DONE = 32'h004;
  localparam logic [31:0] ST_ERRORS = 32'h188;

  // The engine pin stays released, so only power_control resets the engine
  logic         eng_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         eng_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic [127:0] pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tlast = 1'b0;
  logic         pix_tuser = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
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
    .tok_tready    (1'b1),
    .tok_tlast     (tok_tlast),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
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

  // Run eng_clk at 833 ps, low for 1 ps less than high because 833 ps does not halve on the 1 ps grid
  always begin
    #0.416 eng_clk = 1'b1;
    #0.417 eng_clk = 1'b0;
  end

  initial begin
    #0.314;
    forever #0.625 fab_clk = ~fab_clk;
  end

  int     errors = 0;
  longint cycle = 0;
  longint fab_cycle = 0;

  always @(posedge fab_clk) fab_cycle++;

  function automatic void stop(input string text);
    $display("ERROR: powerup: [cycle %0d] %s", cycle, text);
    $display("POWERUP FAIL");
    $fatal(1, "powerup: %s", text);
  endfunction

  function automatic void error(input string text);
    $display("ERROR: powerup: [cycle %0d] %s", cycle, text);
    errors++;
    if (errors == 20) stop("too many errors");
  endfunction

  // Case
  string        case_folder = "";
  int           width;
  int           height;
  int           beat_count;
  int           token_count;
  logic [131:0] beats [MAX_BEATS];
  logic [67:0]  tokens [MAX_TOKENS];

  task automatic load_case();
    logic [31:0] config_words [6];
    if (!$value$plusargs("case=%s", case_folder)) stop("no +case=FOLDER given");
    for (int i = 0; i < 6; i++) config_words[i] = 'x;
    $readmemh({case_folder, "/config.hex"}, config_words);
    if ($isunknown(config_words[5])) stop($sformatf("cannot read %s/config.hex", case_folder));
    width = config_words[0];
    height = config_words[1];
    beat_count = config_words[2];
    token_count = config_words[3];
    if (beat_count > MAX_BEATS || token_count > MAX_TOKENS)
      stop($sformatf("%s is larger than this bench holds", case_folder));
    beats[beat_count - 1] = 'x;
    tokens[token_count - 1] = 'x;
    $readmemh({case_folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({case_folder, "/tokens.hex"}, tokens, 0, token_count - 1);
    if ($isunknown(beats[beat_count - 1]) || $isunknown(tokens[token_count - 1]))
      stop($sformatf("a file of %s is shorter than its config.hex", case_folder));
    $display("powerup: %s is %0d x %0d, %0d beats, %0d tokens", case_folder, width, height, beat_count, token_count);
  endtask

  // Clear the engine reset synchronizer before the first clock edge
  // Its reset is asserted as the rail comes up, so in silicon it holds 0 from
  // the start. The random start draws it without applying that reset, because
  // its reset input never falls, and an engine that took one edge out of reset
  // would clear the reset count and open the window by itself.
  initial begin
    #0.01;
    force dut.u_core.u_reset_sync.stage1 = 1'b0;
    force dut.u_core.u_reset_sync.stage2 = 1'b0;
    #0.01;
    release dut.u_core.u_reset_sync.stage1;
    release dut.u_core.u_reset_sync.stage2;
  end

  // Watch the power-up reset inside the core
  // These references never fail a run. The make step reads the start state's
  // class to see that some seed depends on engine_waking.
  bit         powering = 1'b1;
  int         reset_cycles = 0;
  int         window_cycles = 0;
  int         early_window_cycles = 0;
  logic [3:0] start_count;
  logic       start_window;
  bit         start_seen = 1'b0;

  always @(posedge eng_clk) begin
    if (powering && !dut.u_core.rst_n) begin
      if (!start_seen) begin
        start_count = dut.u_core.reset_count;
        start_window = dut.u_core.window_open;
        start_seen = 1'b1;
      end
      reset_cycles++;
      if (dut.u_core.reset_window) begin
        window_cycles++;
        if (!pm_power_req) early_window_cycles++;
      end
    end
  end

  // Pin monitor
  bit beat_taken = 1'b0;
  int beat_next = 0;
  int token_next = 0;

  always @(negedge eng_clk) begin
    cycle++;
    if (pix_tvalid && pix_tready) begin
      if ({pix_tuser, pix_tlast, pix_tdata} !== beats[beat_next][129:0])
        error($sformatf("beat %0d transferred with other data than the source offered", beat_next));
      beat_next++;
      beat_taken = 1'b1;
    end
    if (tok_tvalid) begin
      if (token_next >= token_count) begin
        error($sformatf("token after the end-of-image token (data %016h)", tok_tdata));
      end else begin
        if ({tok_tlast, tok_tdata} !== tokens[token_next][64:0])
          error($sformatf("token %0d: got last %0d data %016h, expected last %0d data %016h", token_next, tok_tlast,
                          tok_tdata, tokens[token_next][64], tokens[token_next][63:0]));
        token_next++;
        if (token_next % 4096 == 0) $display("powerup: %0d tokens at cycle %0d", token_next, cycle);
      end
    end
  end

  // Pixel source, offering every beat at once
  always @(posedge eng_clk) begin
    #(SKEW_NS);
    if (beat_taken) begin
      beat_taken = 1'b0;
      pix_tvalid = 1'b0;
    end
    if (!pix_tvalid && beat_next < beat_count && case_folder != "" && pm_power_ack) begin
      pix_tvalid = 1'b1;
      {pix_tuser, pix_tlast, pix_tdata} = beats[beat_next][129:0];
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge fab_clk);
    #(SKEW_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fab_clk);
    #(SKEW_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    forever begin
      @(negedge fab_clk);
      rdata = ahb_hrdata;
      if (ahb_hreadyout) break;
      @(posedge fab_clk);
    end
    if (ahb_hresp) error($sformatf("ERROR response to the access of %03h", address));
    @(posedge fab_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, '0, data);
  endtask

  initial begin
    logic [31:0] status;
    longint      start;
    int          seed;
    if (!$value$plusargs("seed=%d", seed)) stop("no +seed=N given");
    $display("powerup: seed %0d", seed);
    load_case();

    // Reset the always-on side alone
    // The falling edge of fab_rst_n asserts its synchronizer at once, and
    // power_control then holds the engine in reset.
    #(SKEW_NS);
    fab_rst_n = 1'b0;
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    #(SKEW_NS);
    fab_rst_n = 1'b1;
    repeat (OFF_FAB_CYCLES) @(posedge fab_clk);
    if (pm_power_ack !== 1'b0) error($sformatf("pm_power_ack is %b before the request", pm_power_ack));

    // Request the rail and wait for the engine
    #(SKEW_NS);
    pm_power_req = 1'b1;
    start = fab_cycle;
    $display("powerup: rail requested at fab_clk cycle %0d", start);
    while (pm_power_ack !== 1'b1) begin
      @(posedge fab_clk);
      if (fab_cycle - start > ACK_FAB_CYCLES)
        stop($sformatf("no pm_power_ack within %0d fab_clk cycles of the request", ACK_FAB_CYCLES));
    end
    powering = 1'b0;
    $display("powerup: pm_power_ack after %0d fab_clk cycles", fab_cycle - start);
    $display("powerup: reset count %0d and window flop %0d at the start, reset window open in %0d of %0d reset cycles, %0d before the request",
             start_count, start_window, window_cycles, reset_cycles, early_window_cycles);

    // Without engine_waking the window opens only from a count below eight or a window flop that starts at 1
    if (start_count[3] && !start_window)
      $display("powerup: the start state leaves the reset window to engine_waking");
    else
      $display("powerup: the start state opens the reset window without engine_waking");
    if (early_window_cycles == 0)
      $display("powerup: the reset window stayed shut until the rail request");

    // Check STATUS after power-up
    do read_register(REG_STATUS, status); while (!status[0]);
    if ((status & (ST_BUSY | ST_DONE | ST_ERRORS)) != 0)
      error($sformatf("STATUS %03h after power-up, expected ENGINE_ON alone", status));

    // Run the image with the sink always ready
    write_register(REG_IMAGE_WIDTH, width);
    write_register(REG_IMAGE_HEIGHT, height);
    write_register(REG_CONTROL, CTRL_START);
    $display("powerup: START at cycle %0d", cycle);
    wait (token_next == token_count);
    $display("powerup: end-of-image token at cycle %0d", cycle);
    repeat (20) @(posedge fab_clk);
    read_register(REG_STATUS, status);
    if ((status & (ST_BUSY | ST_DONE | ST_ERRORS)) != ST_DONE)
      error($sformatf("STATUS %03h after the image, expected DONE alone", status));
    if (beat_next != beat_count) error($sformatf("%0d beats transferred, expected %0d", beat_next, beat_count));

    // Judge
    $display("powerup: %0d tokens checked, %0d errors", token_next, errors);
    if (errors == 0) $display("POWERUP PASS");
    else begin
      $error("powerup: %0d errors", errors);
      $display("POWERUP FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_CYCLES * 0.833);
    stop($sformatf("watchdog: %0d of %0d tokens after %0d cycles", token_next, token_count, WATCHDOG_CYCLES));
  end

endmodule
