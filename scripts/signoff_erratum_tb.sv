// STREAM_ERROR across the clock crossing
`timescale 1ps/1ps

module signoff_erratum_tb;

  localparam int MAX_BEATS = 1024;
  localparam int MAX_TOKENS = 2048;
  localparam int SKEW = 50;
  localparam int RESET_FAB_CYCLES = 16;
  localparam int STATUS_POLLS = 4000;
  localparam longint WATCHDOG = 64'd60_000_000;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IMAGE_WIDTH = 12'h00C;
  localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h010;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h8;
  localparam logic [31:0] ST_ENGINE_ON = 32'h001;
  localparam logic [31:0] ST_BUSY = 32'h002;
  localparam logic [31:0] ST_DONE = 32'h004;
  localparam logic [31:0] ST_STREAM_ERROR = 32'h100;

  // Place the bad beats
  // The pair follows a gap that empties both skid slots, so that the two beats
  // are taken in consecutive cycles.
  localparam int PAIR_BEAT = 12;
  localparam int PAIR_GAP = 12;
  localparam int HOLD_BEAT = 8;
  localparam int LATE_BEAT = 20;

  logic         eng_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         eng_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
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

  // Generate the clocks
  // fab_clk starts phase/phases of its own period after eng_clk. The START
  // crossing ties the engine's cycles to fab_clk, so this phase alone reaches
  // only part of the relative phase at the bad beats. A delay of whole engine
  // cycles before the pair (+delay) reaches the rest.
  int eng_period = 833;
  int fab_period = 1250;
  int phase = 0;
  int phases = 16;
  int fab_offset;

  initial begin
    void'($value$plusargs("eng_period=%d", eng_period));
    forever begin
      #(eng_period / 2) eng_clk = 1'b1;
      #(eng_period - eng_period / 2) eng_clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("fab_period=%d", fab_period));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("phases=%d", phases));
    fab_offset = phase * fab_period / phases;
    #(fab_offset);
    forever begin
      #(fab_period / 2) fab_clk = 1'b1;
      #(fab_period - fab_period / 2) fab_clk = 1'b0;
    end
  end

  int     errors = 0;
  longint cycle = 0;
  string  test_name = "pair";
  int     delay = 0;

  function automatic void stop(input string text);
    $display("ERROR: erratum: [cycle %0d] %s", cycle, text);
    $display("ERRATUM FAIL");
    $fatal(1, "erratum: %s", text);
  endfunction

  function automatic void error(input string text);
    $display("ERROR: erratum: [cycle %0d] %s", cycle, text);
    errors++;
  endfunction

  // Load the case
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
    if (height > 32 || beat_count / 2 <= LATE_BEAT)
      stop($sformatf("%s must be one stripe with more than %0d beats a pass", case_folder, LATE_BEAT));
    beats[beat_count - 1] = 'x;
    tokens[token_count - 1] = 'x;
    $readmemh({case_folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({case_folder, "/tokens.hex"}, tokens, 0, token_count - 1);
    if ($isunknown(beats[beat_count - 1]) || $isunknown(tokens[token_count - 1]))
      stop($sformatf("a file of %s is shorter than its config.hex", case_folder));
  endtask

  // Plan the current image's stream
  // Each beat may wait a number of idle cycles and have its flags inverted.
  // The source stops before hold_beat until the test lets it go on.
  int  gap_before [MAX_BEATS];
  bit  flip_last [MAX_BEATS];
  bit  flip_user [MAX_BEATS];
  int  hold_beat;
  bit  source_on = 1'b0;
  bit  source_released;

  function automatic void plan_clean();
    for (int i = 0; i < beat_count; i++) begin
      gap_before[i] = 0;
      flip_last[i] = 1'b0;
      flip_user[i] = 1'b0;
    end
    hold_beat = -1;
    source_released = 1'b0;
  endfunction

  // Drive the pixel source
  int  beat_next = 0;
  int  idle_cycles = 0;
  bit  beat_taken = 1'b0;

  always @(posedge eng_clk) begin
    #(SKEW);
    if (beat_taken) begin
      beat_taken = 1'b0;
      pix_tvalid = 1'b0;
      idle_cycles = 0;
    end
    if (!pix_tvalid && source_on && beat_next < beat_count && !(beat_next == hold_beat && !source_released)) begin
      if (idle_cycles < gap_before[beat_next]) begin
        idle_cycles++;
      end else begin
        pix_tvalid = 1'b1;
        {pix_tuser, pix_tlast, pix_tdata} = beats[beat_next][129:0];
        pix_tuser ^= flip_user[beat_next];
        pix_tlast ^= flip_last[beat_next];
      end
    end
  end

  // Watch the stream pins
  // A transfer is taken at the rising edge, so the edge's time and cycle
  // are kept for each bad beat.
  int     token_next = 0;
  longint taken_cycle [MAX_BEATS];
  longint taken_time [MAX_BEATS];

  always @(posedge eng_clk) begin
    cycle++;
    if (pix_tvalid && pix_tready) begin
      if ({pix_tuser ^ flip_user[beat_next], pix_tlast ^ flip_last[beat_next], pix_tdata} !== beats[beat_next][129:0])
        error($sformatf("beat %0d transferred with other data than the source offered", beat_next));
      taken_cycle[beat_next] = cycle;
      taken_time[beat_next] = $time;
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
      end
    end
  end

  // Keep the latest fab_clk edges
  longint fab_edges [$];

  always @(posedge fab_clk) begin
    fab_edges.push_back($time);
    if (fab_edges.size() > 8) void'(fab_edges.pop_front());
  end

  // Count flips of the engine's error toggle
  int toggle_flips = 0;

  always @(dut.stream_error_toggle) begin
    if (eng_rst_n && pm_power_ack) toggle_flips++;
  end

  // Drive AHB-Lite transfers one at a time
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge fab_clk);
    #(SKEW);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fab_clk);
    #(SKEW);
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
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_access(1'b0, REG_STATUS, '0, status);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] status;
    read_status(status);
    if (status !== expected) error($sformatf("STATUS %03h %s, expected %03h", status, when, expected));
  endtask

  // Start an image and let the source run
  task automatic start_image();
    beat_next = 0;
    token_next = 0;
    idle_cycles = 0;
    write_register(REG_IMAGE_WIDTH, width);
    write_register(REG_IMAGE_HEIGHT, height);
    write_register(REG_CONTROL, CTRL_START);
    source_on = 1'b1;
  endtask

  // Wait for the end of an image and read its STATUS
  task automatic finish_image(output logic [31:0] status);
    int polls = 0;
    wait (token_next == token_count);
    do begin
      read_status(status);
      polls++;
    end while (!status[2] && polls < STATUS_POLLS);
    if (!status[2]) error($sformatf("no DONE after the end-of-image token (STATUS %03h)", status));
    if (beat_next != beat_count) error($sformatf("%0d beats transferred, expected %0d", beat_next, beat_count));
    source_on = 1'b0;
  endtask

  // Find the fab_clk edge after the pair
  // The toggle of release 1.2 holds its middle value for exactly one engine
  // period, from the edge after the first bad beat to the edge after the
  // second. The fab_clk edge that the window contains, if any, is reported.
  int  window_edge;
  bit  window_hit;

  task automatic judge_window();
    longint opens;
    longint closes;
    opens = taken_time[PAIR_BEAT + 1];
    closes = opens + eng_period;
    #(fab_period + 1);
    window_edge = -1;
    foreach (fab_edges[i]) begin
      if (fab_edges[i] > opens && window_edge < 0) window_edge = int'(fab_edges[i] - opens);
    end
    window_hit = window_edge >= 0 && opens + window_edge <= closes;
  endtask

  task automatic test_pair();
    logic [31:0] status;

    // Run an image with two bad beats in consecutive cycles
    plan_clean();
    gap_before[PAIR_BEAT] = PAIR_GAP + delay;
    flip_last[PAIR_BEAT] = 1'b1;
    flip_last[PAIR_BEAT + 1] = 1'b1;
    toggle_flips = 0;
    start_image();
    $display("erratum: image 1 started, beats %0d and %0d with pix_tlast inverted after %0d idle cycles",
             PAIR_BEAT, PAIR_BEAT + 1, PAIR_GAP + delay);
    wait (beat_next > PAIR_BEAT + 1);
    if (taken_cycle[PAIR_BEAT + 1] != taken_cycle[PAIR_BEAT] + 1)
      stop($sformatf("bad beats taken %0d cycles apart, not in consecutive cycles",
                     taken_cycle[PAIR_BEAT + 1] - taken_cycle[PAIR_BEAT]));
    judge_window();
    if (window_hit)
      $display("erratum: bad beats at cycles %0d and %0d, fab_clk edge %0d ps into the one-period window",
               taken_cycle[PAIR_BEAT], taken_cycle[PAIR_BEAT + 1], window_edge);
    else
      $display("erratum: bad beats at cycles %0d and %0d, no fab_clk edge in the one-period window (next edge at %0d ps)",
               taken_cycle[PAIR_BEAT], taken_cycle[PAIR_BEAT + 1], window_edge);
    finish_image(status);
    $display("erratum: image 1 done, STATUS %03h, error toggle flipped %0d times", status, toggle_flips);
    if (!status[8])
      error($sformatf("STREAM_ERROR missed after two bad beats in consecutive cycles (STATUS %03h, %s)", status,
                      window_hit ? "fab_clk edge in the window" : "no fab_clk edge in the window"));
    else if (status !== (ST_ENGINE_ON | ST_DONE | ST_STREAM_ERROR))
      error($sformatf("STATUS %03h after image 1, expected %03h", status, ST_ENGINE_ON | ST_DONE | ST_STREAM_ERROR));

    // Check that the bit holds until CLEAR
    repeat (20) @(posedge fab_clk);
    if (status[8]) expect_status(ST_ENGINE_ON | ST_DONE | ST_STREAM_ERROR, "20 fab_clk cycles later");
    write_register(REG_CONTROL, CTRL_CLEAR);
    expect_status(ST_ENGINE_ON, "after CLEAR");

    // Run an image with pix_tuser missing on its first beat
    plan_clean();
    flip_user[0] = 1'b1;
    start_image();
    $display("erratum: image 2 started, pix_tuser missing on beat 0");
    finish_image(status);
    $display("erratum: image 2 done, STATUS %03h", status);
    if (status !== (ST_ENGINE_ON | ST_DONE | ST_STREAM_ERROR))
      error($sformatf("STATUS %03h after a bad first beat, expected %03h", status, ST_ENGINE_ON | ST_DONE | ST_STREAM_ERROR));
    write_register(REG_CONTROL, CTRL_CLEAR);

    // Run a clean image
    plan_clean();
    start_image();
    $display("erratum: image 3 started, no bad beat");
    finish_image(status);
    $display("erratum: image 3 done, STATUS %03h", status);
    if (status !== (ST_ENGINE_ON | ST_DONE))
      error($sformatf("STATUS %03h after a clean image, expected %03h", status, ST_ENGINE_ON | ST_DONE));
  endtask

  // Clear the bit during an image, then send one more bad beat
  task automatic test_clear();
    logic [31:0] status;
    int polls = 0;

    plan_clean();
    flip_user[1] = 1'b1;
    flip_last[LATE_BEAT] = 1'b1;
    hold_beat = HOLD_BEAT;
    start_image();
    $display("erratum: image started, pix_tuser on beat 1, source held before beat %0d", HOLD_BEAT);
    do begin
      read_status(status);
      polls++;
    end while (!status[8] && polls < STATUS_POLLS);
    if (status !== (ST_ENGINE_ON | ST_BUSY | ST_STREAM_ERROR))
      error($sformatf("STATUS %03h after the first bad beat, expected %03h", status, ST_ENGINE_ON | ST_BUSY | ST_STREAM_ERROR));
    write_register(REG_CONTROL, CTRL_CLEAR);
    expect_status(ST_ENGINE_ON | ST_BUSY, "after CLEAR during the image");
    source_released = 1'b1;
    $display("erratum: CLEAR written with %0d beats taken, source released, pix_tlast inverted on beat %0d",
             beat_next, LATE_BEAT);
    finish_image(status);
    $display("erratum: image done, STATUS %03h", status);
    if (!status[8])
      error($sformatf("STREAM_ERROR not set by the bad beat after CLEAR (STATUS %03h)", status));
    else if (status !== (ST_ENGINE_ON | ST_DONE | ST_STREAM_ERROR))
      error($sformatf("STATUS %03h at the end, expected %03h", status, ST_ENGINE_ON | ST_DONE | ST_STREAM_ERROR));
  endtask

  initial begin
    logic [31:0] status;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("delay=%d", delay));
    load_case();
    #1;
    $display("erratum: test %s, %s (%0d x %0d), eng_clk %0d ps, fab_clk %0d ps from %0d ps (phase %0d of %0d), delay %0d",
             test_name, case_folder, width, height, eng_period, fab_period, fab_offset, phase, phases, delay);

    // Reset both sides, then power the engine up
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    #(SKEW);
    eng_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    #(SKEW);
    pm_power_req = 1'b1;
    wait (pm_power_ack === 1'b1);
    do read_status(status); while (!status[0]);
    if (status !== ST_ENGINE_ON) error($sformatf("STATUS %03h after power-up, expected ENGINE_ON alone", status));
    $display("erratum: engine on at cycle %0d", cycle);

    case (test_name)
      "pair":  test_pair();
      "clear": test_clear();
      default: stop($sformatf("no test %s", test_name));
    endcase

    $display("erratum: %0d errors", errors);
    if (errors == 0) $display("ERRATUM PASS");
    else begin
      $display("ERRATUM FAIL");
      $error("erratum: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG);
    stop($sformatf("watchdog: beat %0d of %0d, token %0d of %0d", beat_next, beat_count, token_next, token_count));
  end

endmodule
