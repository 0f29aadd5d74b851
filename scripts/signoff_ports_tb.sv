// Stream ports across idle engine periods
`timescale 1ns/1ps

module signoff_ports_tb;

  localparam int MAX_IMAGES = 4;
  localparam int MAX_BEATS = 512;
  localparam int MAX_TOKENS = 1024;
  localparam int MAX_POSITIONS = 512;
  localparam real SKEW_NS = 0.05;

  // Registers and STATUS bits
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IMAGE_WIDTH = 12'h00C;
  localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL = 12'h014;
  localparam logic [11:0] REG_SEARCHED = 12'h024;
  localparam logic [11:0] REG_TOKENS = 12'h030;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h038;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_BIST_START = 32'h2;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h4;
  localparam logic [31:0] CTRL_CLEAR = 32'h8;

  localparam logic [31:0] ST_ENGINE_ON = 32'h001;
  localparam logic [31:0] ST_BUSY = 32'h002;
  localparam logic [31:0] ST_DONE = 32'h004;
  localparam logic [31:0] ST_BIST_BUSY = 32'h010;
  localparam logic [31:0] ST_BIST_DONE = 32'h020;
  localparam logic [31:0] ST_SNAPSHOT_VALID = 32'h040;
  localparam logic [31:0] ST_ERRORS = 32'h188;

  // Idle periods, hold times and limits in eng_clk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int TOKEN_HOLD_CYCLES = 400;
  localparam int PARAMETER_HOLD_CYCLES = 300;
  localparam int SOURCE_PAUSE_CYCLES = 300;
  localparam int SINK_LOW_AFTER_HOLD = 64;
  localparam int DRAIN_HOLD_CYCLES = 300;
  localparam int BIST_MIN_CYCLES = 20 * 256;
  localparam int BIST_MAX_CYCLES = 5184;

  logic         eng_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         eng_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [127:0] pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tlast = 1'b0;
  logic         pix_tuser = 1'b0;
  logic         tok_tready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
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
    .ring_in_data  (ring_in_data),
    .ring_in_hdr   (ring_in_hdr),
    .ring_out_data (ring_out_data),
    .ring_out_hdr  (ring_out_hdr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Root clock of the engine, where the design has a root gate
  logic root_clock;
  logic root_gated;

  signoff_ports_probe probe (
    .root_clock (root_clock),
    .present    (root_gated)
  );

  // Clocks at their functional periods, fab_clk shifted so that the phases slide
  // 833 ps does not halve on the 1 ps grid, so eng_clk is low for 1 ps less than it is high.
  always begin
    #0.416 eng_clk = 1'b1;
    #0.417 eng_clk = 1'b0;
  end

  initial begin
    #0.314;
    forever #0.625 fab_clk = ~fab_clk;
  end

  int errors = 0;
  longint cycle = 0;
  string case_root = "tests/cases";

  // Stop after a screenful, because one lost transfer shifts every later comparison
  function automatic void error(input string text);
    $display("ERROR: ports: [cycle %0d] %s", cycle, text);
    errors++;
    if (errors == 20) begin
      $display("PORTS FAIL");
      $fatal(1, "ports: too many errors");
    end
  endfunction

  // Cases
  string       image_case [MAX_IMAGES];
  int          image_width [MAX_IMAGES];
  int          image_height [MAX_IMAGES];
  int          beat_base [MAX_IMAGES + 1];
  int          token_base [MAX_IMAGES + 1];
  int          searched [MAX_IMAGES];
  logic [131:0] beats [MAX_BEATS];
  logic [67:0]  tokens [MAX_TOKENS];
  logic [63:0]  commands [MAX_POSITIONS];
  int          image_count = 0;

  function automatic int beat_count(input int image);
    return beat_base[image + 1] - beat_base[image];
  endfunction

  function automatic int token_count(input int image);
    return token_base[image + 1] - token_base[image];
  endfunction

  // Read one case into the next image slot
  task automatic load_case(input string name);
    logic [31:0] config_words [6];
    string folder;
    int positions;
    int image;
    image = image_count;
    folder = {case_root, "/", name};
    for (int i = 0; i < 6; i++) config_words[i] = 'x;
    $readmemh({folder, "/config.hex"}, config_words);
    if ($isunknown(config_words[5])) $fatal(1, "ports: cannot read %s/config.hex", folder);
    positions = config_words[4];
    if (beat_base[image] + config_words[2] > MAX_BEATS || token_base[image] + config_words[3] > MAX_TOKENS ||
        positions > MAX_POSITIONS)
      $fatal(1, "ports: case %s is larger than this bench holds", name);
    image_case[image] = name;
    image_width[image] = config_words[0];
    image_height[image] = config_words[1];
    beat_base[image + 1] = beat_base[image] + config_words[2];
    token_base[image + 1] = token_base[image] + config_words[3];
    beats[beat_base[image + 1] - 1] = 'x;
    tokens[token_base[image + 1] - 1] = 'x;
    commands[positions - 1] = 'x;
    $readmemh({folder, "/beats.hex"}, beats, beat_base[image], beat_base[image + 1] - 1);
    $readmemh({folder, "/tokens.hex"}, tokens, token_base[image], token_base[image + 1] - 1);
    $readmemh({folder, "/commands.hex"}, commands, 0, positions - 1);
    if ($isunknown(beats[beat_base[image + 1] - 1]) || $isunknown(tokens[token_base[image + 1] - 1]) ||
        $isunknown(commands[positions - 1]))
      $fatal(1, "ports: a file of %s is shorter than its config.hex", folder);

    // Count the searched positions, which SEARCHED must report
    searched[image] = 0;
    for (int p = 0; p < positions; p++)
      if (commands[p][63:62] != 2'd2) searched[image]++;
    image_count++;
    $display("ports: image %0d is %s, %0d x %0d, %0d beats, %0d tokens, %0d searched", image, name,
             image_width[image], image_height[image], beat_count(image), token_count(image), searched[image]);
  endtask

  // Root gate state, one sample a cycle
  int   root_edges = 0;
  int   root_edges_seen = 0;
  bit   root_closed = 1'b0;
  bit   root_was_closed = 1'b0;

  always @(posedge root_clock) root_edges++;

  // Windows in which the root gate is watched
  string  window_name = "";
  longint window_cycles = 0;
  longint window_closed = 0;
  int     window_closings = 0;
  longint token_wait_closed = 0;
  longint beat_wait_closed = 0;
  longint ready_closed = 0;

  task automatic open_window(input string name);
    window_name = name;
    window_cycles = 0;
    window_closed = 0;
    window_closings = 0;
    root_was_closed = 1'b0;
  endtask

  // Report the gate in the window and, with a gate present, require it to have closed
  task automatic close_window(input bit must_close);
    if (root_gated)
      $display("ports: %s: root gate closed in %0d of %0d cycles, %0d closings", window_name, window_closed,
               window_cycles, window_closings);
    if (root_gated && must_close && window_closed == 0)
      error($sformatf("%s: the root gate never closed, so this case did not exercise its wake-up", window_name));
    window_name = "";
  endtask

  // Pin monitor
  // Transfers are counted on the falling edge, from the pins alone.
  bit     checking = 1'b0;
  bit     pix_open = 1'b0;
  int     pix_image = 0;
  int     beat_next = 0;
  bit     beat_taken = 1'b0;
  int     beat_transfers [MAX_IMAGES];
  bit     tok_expect = 1'b0;
  int     tok_image = 0;
  int     token_next = 0;
  int     token_transfers [MAX_IMAGES];
  bit     token_held = 1'b0;
  logic [64:0] token_held_value;
  logic [64:0] token_taken_value = 'x;
  longint end_token_cycle = -1;
  int     sink_low = 0;

  // Sink hold: tok_tready low while token hold_token is offered, for hold_cycles samples
  int     hold_token = -1;
  int     hold_cycles = 0;
  int     hold_count = 0;
  int     hold_transfers = 0;

  // Analysis beat spacing, judged only while the source has offered every beat of the pass at once
  int     pass_index = 0;
  int     pass_beat = 0;
  bit     pass_steady = 1'b0;
  longint pass_beat_cycle = 0;
  int     spacing_checked = 0;
  int     spacing_after_match = 0;

  function automatic int pass_beats(input int image, input int pass);
    int rows;
    rows = image_height[image] - 32 * (pass / 2);
    if (rows > 32) rows = 32;
    return (image_width[image] * rows + 3) / 4;
  endfunction

  always @(negedge eng_clk) begin
    cycle++;
    root_closed = root_gated && root_edges == root_edges_seen;
    root_edges_seen = root_edges;
    if (window_name != "") begin
      window_cycles++;
      if (root_closed) window_closed++;
      if (root_closed && !root_was_closed) window_closings++;
    end
    root_was_closed = root_closed;

    if (checking) begin
      if ($isunknown({pix_tready, tok_tvalid})) error("pix_tready or tok_tvalid unknown");
      if (root_closed && tok_tvalid && !tok_tready) token_wait_closed++;
      if (root_closed && pix_tvalid && !pix_tready) beat_wait_closed++;
      if (root_closed && pix_tready) ready_closed++;

      // Pixel port open only from START to the last beat of the image
      if (pix_tready && !pix_open)
        error($sformatf("pix_tready is 1 outside an image (beat %0d offered: %0d)", beat_next, pix_tvalid));
      if (pix_open && pass_index % 2 == 0 && pass_beat > 0 && !pix_tvalid) pass_steady = 1'b0;
      if (pix_tvalid && pix_tready && pix_open) begin
        if ({pix_tuser, pix_tlast, pix_tdata} !== beats[beat_next][129:0])
          error($sformatf("beat %0d transferred with other data than the source offered", beat_next));
        beat_transfers[pix_image]++;

        // Analysis pass: the first two beats back to back, then one every four cycles
        if (pass_index % 2 == 0) begin
          if (pass_beat == 0) begin
            pass_steady = 1'b1;
          end else if (pass_steady) begin
            spacing_checked++;
            if (pass_index > 0) spacing_after_match++;
            if (cycle - pass_beat_cycle != (pass_beat == 1 ? 1 : 4))
              error($sformatf("image %0d: analysis beat %0d of stripe %0d taken %0d cycles after the one before, expected %0d",
                              pix_image, pass_beat, pass_index / 2, cycle - pass_beat_cycle, pass_beat == 1 ? 1 : 4));
          end
          pass_beat_cycle = cycle;
        end
        pass_beat++;
        if (pass_beat == pass_beats(pix_image, pass_index)) begin
          pass_index++;
          pass_beat = 0;
        end

        beat_next++;
        beat_taken = 1'b1;
        if (beat_next == beat_base[pix_image + 1]) pix_open = 1'b0;
      end

      // Token port: every token once and in order, held until taken
      if (token_held && (!tok_tvalid || {tok_tlast, tok_tdata} !== token_held_value))
        error($sformatf("token %0d of image %0d dropped or changed before tok_tready", token_next - token_base[tok_image],
                        tok_image));
      if (tok_tvalid && !tok_expect) begin
        if (end_token_cycle >= 0 && {tok_tlast, tok_tdata} === token_taken_value)
          error($sformatf("end-of-image token repeated %0d cycles after its transfer", cycle - end_token_cycle));
        else if (end_token_cycle >= 0)
          error($sformatf("tok_tvalid %0d cycles after the end-of-image token was taken (data %016h, last %0d)",
                          cycle - end_token_cycle, tok_tdata, tok_tlast));
        else
          error($sformatf("tok_tvalid with no image running (data %016h)", tok_tdata));
      end else if (tok_tvalid) begin
        if (!token_held && token_next > token_base[tok_image] && {tok_tlast, tok_tdata} === token_taken_value &&
            tokens[token_next][64:0] !== token_taken_value)
          error($sformatf("token %0d of image %0d repeated", token_next - 1 - token_base[tok_image], tok_image));
        else if ({tok_tlast, tok_tdata} !== tokens[token_next][64:0])
          error($sformatf("token %0d of image %0d: got last %0d data %016h, expected last %0d data %016h",
                          token_next - token_base[tok_image], tok_image, tok_tlast, tok_tdata,
                          tokens[token_next][64], tokens[token_next][63:0]));
        if (token_next - token_base[tok_image] == hold_token && !tok_tready) hold_count++;
        if (tok_tready) begin
          token_transfers[tok_image]++;
          if (token_next - token_base[tok_image] == hold_token) begin
            hold_transfers++;
            hold_token = -1;
            sink_low = SINK_LOW_AFTER_HOLD;
          end
          token_taken_value = {tok_tlast, tok_tdata};
          token_next++;
          token_held = 1'b0;
          if (token_next == token_base[tok_image + 1]) begin
            tok_expect = 1'b0;
            end_token_cycle = cycle;
          end
        end else begin
          token_held = 1'b1;
          token_held_value = {tok_tlast, tok_tdata};
        end
      end
    end
  end

  // Pixel source
  // It offers beats up to source_limit, holding each until taken, and pauses once after beat pause_after.
  int      source_limit = 0;
  int      pause_after = -1;
  int      pause_left = 0;
  logic [31:0] junk = 32'h1234_5678;

  function automatic logic [31:0] junk_word();
    junk ^= junk << 13;
    junk ^= junk >> 17;
    junk ^= junk << 5;
    return junk;
  endfunction

  always @(posedge eng_clk) begin
    #(SKEW_NS);
    if (beat_taken) begin
      beat_taken = 1'b0;
      pix_tvalid = 1'b0;
      if (beat_next - 1 == pause_after) pause_left = SOURCE_PAUSE_CYCLES;
    end
    if (pause_left > 0) pause_left--;
    if (!pix_tvalid) begin
      if (beat_next < source_limit && pause_left == 0) begin
        pix_tvalid = 1'b1;
        {pix_tuser, pix_tlast, pix_tdata} = beats[beat_next][129:0];
      end else begin
        pix_tdata = {junk_word(), junk_word(), junk_word(), junk_word()};
        pix_tlast = junk[3];
        pix_tuser = junk[7];
      end
    end
  end

  // Token sink
  always @(posedge eng_clk) begin
    #(SKEW_NS);
    if (sink_low > 0) begin
      sink_low--;
      tok_tready = 1'b0;
    end else begin
      tok_tready = !(hold_token >= 0 && token_next - token_base[tok_image] == hold_token && hold_count < hold_cycles);
    end
  end

  // Ring inputs move on every fab_clk cycle
  always @(posedge fab_clk) begin
    #(SKEW_NS);
    for (int word = 0; word < 8; word++) ring_in_data[32 * word +: 32] = $urandom;
    ring_in_hdr = 16'($urandom);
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

  // Poll STATUS until the masked bits equal value, or fail after the timeout
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_eng,
                             input string what, output logic [31:0] status);
    longint deadline;
    deadline = cycle + timeout_eng;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value) break;
      if (cycle > deadline) begin
        error($sformatf("%s: STATUS %03h after %0d cycles, waiting for %03h under %03h", what, status,
                        timeout_eng, value, mask));
        break;
      end
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if ((status & mask) != value)
      error($sformatf("%s: STATUS %03h, expected %03h under %03h", what, status, value, mask));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge eng_clk);
  endtask

  // Start an image; offer_next lets the source offer the next image's first beat after this one's last
  task automatic start_image(input int image, input bit offer_next);
    $display("ports: START of image %0d (%s) at cycle %0d", image, image_case[image], cycle);
    write_register(REG_IMAGE_WIDTH, image_width[image]);
    write_register(REG_IMAGE_HEIGHT, image_height[image]);
    pix_image = image;
    tok_image = image;
    token_next = token_base[image];
    beat_transfers[image] = 0;
    token_transfers[image] = 0;
    end_token_cycle = -1;
    pass_index = 0;
    pass_beat = 0;
    write_register(REG_CONTROL, CTRL_START);
    pix_open = 1'b1;
    tok_expect = 1'b1;
    source_limit = beat_base[image + 1] + (offer_next && image + 1 < image_count ? 1 : 0);
    expect_status(ST_BUSY | ST_DONE | ST_SNAPSHOT_VALID, ST_BUSY, "after START");
  endtask

  // Wait for the end-of-image token and check the image's counts and STATUS
  task automatic finish_image(input int image);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + 40 * beat_count(image) * 4 + 4000;
    while (tok_expect && cycle < deadline) @(posedge eng_clk);
    if (tok_expect) error($sformatf("image %0d: %0d of %0d tokens after %0d cycles", image,
                                    token_next - token_base[image], token_count(image), deadline));
    wait_status(ST_BUSY, 0, 400, "end of image", status);
    if (!status[2] || (status & ST_ERRORS) != 0)
      error($sformatf("image %0d: STATUS %03h after its end, expected DONE and no error bit", image, status));
    if (beat_transfers[image] != beat_count(image))
      error($sformatf("image %0d: %0d beats transferred, expected %0d", image, beat_transfers[image],
                      beat_count(image)));
    if (token_transfers[image] != token_count(image))
      error($sformatf("image %0d: %0d tokens transferred, expected %0d", image, token_transfers[image],
                      token_count(image)));
    $display("ports: image %0d (%s) ended at cycle %0d: %0d beats and %0d tokens transferred", image,
             image_case[image], cycle, beat_transfers[image], token_transfers[image]);
    write_register(REG_CONTROL, CTRL_CLEAR);
  endtask

  // Hold the image's end-of-image token at the pins, then take it with a single cycle of tok_tready
  task automatic hold_end_token(input int image, input int cycles, input string what);
    hold_token = token_count(image) - 1;
    hold_cycles = cycles;
    hold_count = 0;
    hold_transfers = 0;
    wait (hold_count >= 8);
    open_window(what);
    expect_status(ST_BUSY | ST_DONE, ST_BUSY, {what, ", while held"});
    wait (hold_count >= cycles || hold_token < 0);
    repeat (3) @(negedge eng_clk);
    close_window(1'b0);
  endtask

  // Snapshot while idle: the counters of the last image
  task automatic idle_snapshot(input int image);
    logic [31:0] status;
    logic [31:0] value;
    open_window("idle before SNAPSHOT");
    idle(IDLE_CYCLES);
    close_window(1'b1);
    write_register(REG_CONTROL, CTRL_SNAPSHOT);
    wait_status(ST_SNAPSHOT_VALID, ST_SNAPSHOT_VALID, 400, "SNAPSHOT while idle", status);
    read_register(REG_TOKENS, value);
    if (value != token_count(image))
      error($sformatf("SNAPSHOT while idle: TOKENS %0d, expected %0d", value, token_count(image)));
    read_register(REG_SEARCHED, value);
    if (value != searched[image])
      error($sformatf("SNAPSHOT while idle: SEARCHED %0d, expected %0d", value, searched[image]));
    $display("ports: SNAPSHOT while idle checked at cycle %0d against image %0d", cycle, image);
  endtask

  // BIST while idle, with its time from a snapshot
  task automatic idle_bist();
    logic [31:0] status;
    logic [31:0] value;
    open_window("idle before BIST_START");
    idle(IDLE_CYCLES);
    close_window(1'b1);
    write_register(REG_CONTROL, CTRL_BIST_START);
    expect_status(ST_BIST_BUSY, ST_BIST_BUSY, "after BIST_START");
    wait_status(ST_BIST_BUSY | ST_BIST_DONE, ST_BIST_DONE, 2 * BIST_MAX_CYCLES, "BIST while idle", status);
    read_register(REG_BIST_FAIL, value);
    if (value != 0) error($sformatf("BIST while idle: BIST_FAIL %04h", value));
    write_register(REG_CONTROL, CTRL_SNAPSHOT);
    wait_status(ST_SNAPSHOT_VALID, ST_SNAPSHOT_VALID, 400, "SNAPSHOT after BIST", status);
    read_register(REG_BIST_CYCLES, value);
    if (value < BIST_MIN_CYCLES || value > BIST_MAX_CYCLES)
      error($sformatf("BIST while idle: BIST_CYCLES %0d outside %0d to %0d", value, BIST_MIN_CYCLES,
                      BIST_MAX_CYCLES));
    $display("ports: BIST while idle checked at cycle %0d, BIST_CYCLES %0d", cycle, value);
    write_register(REG_CONTROL, CTRL_CLEAR);
  endtask

  // Power-down request and power-up, the acknowledge watched on the pins
  task automatic wait_ack(input logic level, input int timeout_eng, input string what);
    longint deadline;
    deadline = cycle + timeout_eng;
    while (pm_power_ack !== level && cycle < deadline) @(posedge fab_clk);
    if (pm_power_ack !== level)
      error($sformatf("%s: pm_power_ack still %0d after %0d cycles", what, pm_power_ack, timeout_eng));
  endtask

  task automatic power_up(input string what);
    logic [31:0] status;
    @(posedge fab_clk);
    #(SKEW_NS);
    pm_power_req = 1'b1;
    wait_ack(1'b1, 2000, what);
    wait_status(ST_ENGINE_ON, ST_ENGINE_ON, 400, what, status);
    expect_status(ST_BUSY | ST_BIST_BUSY, 0, what);
  endtask

  task automatic idle_power_cycle();
    open_window("idle before the power-down request");
    idle(IDLE_CYCLES);
    close_window(1'b1);
    @(posedge fab_clk);
    #(SKEW_NS);
    pm_power_req = 1'b0;
    wait_ack(1'b0, 2000, "power-down while idle");
    $display("ports: power-down while idle checked at cycle %0d", cycle);
    idle(100);
    power_up("power-up after the idle power-down");
  endtask

  // Main sequence
  initial begin
    logic [31:0] status;
    void'($value$plusargs("cases=%s", case_root));
    beat_base[0] = 0;
    token_base[0] = 0;
    load_case("second");
    load_case("stale_heads");
    load_case("second");
    load_case("flat_opaque");

    // Both resets, then power-up
    pm_power_req = 1'b1;
    repeat (24) @(posedge fab_clk);
    #(SKEW_NS);
    fab_rst_n = 1'b1;
    @(posedge eng_clk);
    #(SKEW_NS);
    eng_rst_n = 1'b1;
    checking = 1'b1;
    wait_ack(1'b1, 2000, "power-on");
    wait_status(ST_ENGINE_ON, ST_ENGINE_ON, 400, "power-on", status);
    $display("ports: engine on at cycle %0d", cycle);

    // Image 0: parameter token held while the match pass is offered, end token held after the engine
    // finished, and the next image's first beat offered from its last beat on
    hold_token = 0;
    hold_cycles = PARAMETER_HOLD_CYCLES;
    hold_count = 0;
    hold_transfers = 0;
    start_image(0, 1'b1);
    wait (hold_count >= 8);
    open_window("parameter token held, match pass offered");
    wait (hold_count >= PARAMETER_HOLD_CYCLES || hold_token < 0);
    repeat (3) @(negedge eng_clk);
    close_window(1'b0);
    if (hold_transfers != 1) error($sformatf("held parameter token transferred %0d times", hold_transfers));
    hold_end_token(0, TOKEN_HOLD_CYCLES, "end-of-image token held");
    finish_image(0);
    if (hold_transfers != 1) error($sformatf("held end-of-image token transferred %0d times", hold_transfers));
    $display("ports: held end-of-image token taken at cycle %0d", end_token_cycle);

    // Image 1 after an idle gap, its first beat waiting at the pins all along
    open_window("idle gap with the next image's first beat offered");
    idle(IDLE_CYCLES);
    close_window(1'b1);
    if (!pix_tvalid || pix_tready) error("the next image's first beat is not waiting at the pins");
    start_image(1, 1'b0);
    finish_image(1);

    // Requests while idle
    idle_snapshot(1);
    idle_bist();
    idle_power_cycle();

    // Image 2 with a power-down requested while its end-of-image token waits
    start_image(2, 1'b0);
    hold_token = token_count(2) - 1;
    hold_cycles = 1 << 30;
    hold_count = 0;
    hold_transfers = 0;
    wait (hold_count >= 8);
    @(posedge fab_clk);
    #(SKEW_NS);
    pm_power_req = 1'b0;
    open_window("power-down requested with the end-of-image token held");
    idle(DRAIN_HOLD_CYCLES);
    close_window(1'b0);
    if (pm_power_ack !== 1'b1) error("pm_power_ack fell while the end-of-image token was still waiting");
    hold_cycles = hold_count;
    wait_ack(1'b0, 2000, "power-down after the waiting token");
    if (hold_transfers != 1) error($sformatf("end-of-image token transferred %0d times in the drain", hold_transfers));
    if (tok_expect) error("power-down completed before the end-of-image token was taken");
    if (beat_transfers[2] != beat_count(2) || token_transfers[2] != token_count(2))
      error($sformatf("image 2: %0d beats and %0d tokens transferred, expected %0d and %0d", beat_transfers[2],
                      token_transfers[2], beat_count(2), token_count(2)));
    read_register(REG_STATUS, status);
    if (!status[2] || status[1]) error($sformatf("after the drain: STATUS %03h, expected DONE and not BUSY", status));
    $display("ports: power-down with the end-of-image token waiting checked at cycle %0d", cycle);
    write_register(REG_CONTROL, CTRL_CLEAR);
    idle(100);
    power_up("power-up after the drain");

    // Image 3 after an idle gap, with a long pause of the source in its analysis pass
    open_window("idle gap after power-up");
    idle(IDLE_CYCLES);
    close_window(1'b1);
    pause_after = beat_base[3] + 3;
    start_image(3, 1'b0);
    finish_image(3);

    // Judge
    idle(50);
    if (tok_tvalid || pix_tready) error("a stream port is still active at the end");
    $display("ports: analysis beat spacing checked on %0d beats, %0d of them after a match pass", spacing_checked,
             spacing_after_match);
    if (spacing_after_match == 0) error("no analysis pass after a match pass was offered steadily enough to check");
    if (root_gated) begin
      $display("ports: root gate closed with a token waiting in %0d cycles, with a beat waiting in %0d",
               token_wait_closed, beat_wait_closed);
      $display("ports: root gate closed with pix_tready 1 in %0d cycles", ready_closed);
    end
    $display("ports: %0d errors", errors);
    if (errors == 0) $display("PORTS PASS");
    else begin
      $error("ports: %0d errors", errors);
      $display("PORTS FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(60000.0);
    error("watchdog: the sequence did not finish");
    $display("PORTS FAIL");
    $fatal(1, "ports: watchdog");
  end

endmodule
