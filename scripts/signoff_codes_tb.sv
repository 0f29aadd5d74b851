// Code lengths of one long image
`timescale 1ns/1ps

module signoff_codes_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_TOKENS = 32768;
  localparam real SKEW_NS = 0.05;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IMAGE_WIDTH = 12'h00C;
  localparam logic [11:0] REG_IMAGE_HEIGHT = 12'h010;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] ST_ENGINE_ON = 32'h001;
  localparam logic [31:0] ST_BUSY = 32'h002;
  localparam logic [31:0] ST_DONE = 32'h004;
  localparam logic [31:0] ST_ERRORS = 32'h188;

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

  function automatic void error(input string text);
    $display("ERROR: codes: [cycle %0d] %s", cycle, text);
    errors++;
    if (errors == 20) begin
      $display("CODES FAIL");
      $fatal(1, "codes: too many errors");
    end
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
    if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "codes: no +case=FOLDER given");
    for (int i = 0; i < 6; i++) config_words[i] = 'x;
    $readmemh({case_folder, "/config.hex"}, config_words);
    if ($isunknown(config_words[5])) $fatal(1, "codes: cannot read %s/config.hex", case_folder);
    width = config_words[0];
    height = config_words[1];
    beat_count = config_words[2];
    token_count = config_words[3];
    if (beat_count > MAX_BEATS || token_count > MAX_TOKENS)
      $fatal(1, "codes: %s is larger than this bench holds", case_folder);
    beats[beat_count - 1] = 'x;
    tokens[token_count - 1] = 'x;
    $readmemh({case_folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({case_folder, "/tokens.hex"}, tokens, 0, token_count - 1);
    if ($isunknown(beats[beat_count - 1]) || $isunknown(tokens[token_count - 1]))
      $fatal(1, "codes: a file of %s is shorter than its config.hex", case_folder);
    $display("codes: %s is %0d x %0d, %0d beats, %0d tokens", case_folder, width, height, beat_count, token_count);
  endtask

  // Name a token for the messages
  function automatic string describe(input int index);
    logic [63:0] word;
    string alphabet [5] = '{"green", "red", "blue", "alpha", "distance"};
    word = tokens[index][63:0];
    case (word[63:61])
      3'd3: return "parameters";
      3'd4: return $sformatf("code lengths of the %s alphabet from symbol %0d",
                             word[60:58] < 5 ? alphabet[word[60:58]] : "unknown", int'(word[56:48]));
      3'd5: return "end of image";
      default: return "match pass";
    endcase
  endfunction

  // Pin monitor
  bit     beat_taken = 1'b0;
  int     beat_next = 0;
  int     token_next = 0;
  int     length_tokens = 0;
  int     length_errors = 0;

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
        if (tokens[token_next][63:61] == 3'd4) length_tokens++;
        if ({tok_tlast, tok_tdata} !== tokens[token_next][64:0]) begin
          if (tokens[token_next][63:61] == 3'd4) length_errors++;
          error($sformatf("token %0d (%s): got last %0d data %016h, expected last %0d data %016h", token_next,
                          describe(token_next), tok_tlast, tok_tdata, tokens[token_next][64], tokens[token_next][63:0]));
        end
        token_next++;
        if (token_next % 4096 == 0) $display("codes: %0d tokens at cycle %0d", token_next, cycle);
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
    if (!pix_tvalid && beat_next < beat_count && case_folder != "") begin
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
    load_case();

    // Release both resets with the power request high
    pm_power_req = 1'b1;
    repeat (24) @(posedge fab_clk);
    #(SKEW_NS);
    fab_rst_n = 1'b1;
    @(posedge eng_clk);
    #(SKEW_NS);
    eng_rst_n = 1'b1;
    wait (pm_power_ack === 1'b1);
    do read_register(REG_STATUS, status); while (!status[0]);
    $display("codes: engine on at cycle %0d", cycle);

    // Run the image with the sink always ready
    write_register(REG_IMAGE_WIDTH, width);
    write_register(REG_IMAGE_HEIGHT, height);
    write_register(REG_CONTROL, CTRL_START);
    $display("codes: START at cycle %0d", cycle);
    wait (token_next == token_count);
    $display("codes: end-of-image token at cycle %0d", cycle);
    repeat (20) @(posedge fab_clk);
    read_register(REG_STATUS, status);
    if ((status & (ST_BUSY | ST_DONE | ST_ERRORS)) != ST_DONE)
      error($sformatf("STATUS %03h after the image, expected DONE alone", status));
    if (beat_next != beat_count) error($sformatf("%0d beats transferred, expected %0d", beat_next, beat_count));

    // Judge
    $display("codes: %0d code-length tokens checked, %0d differ", length_tokens, length_errors);
    if (length_tokens == 0) error("the case holds no code-length token");
    $display("codes: %0d errors", errors);
    if (errors == 0) $display("CODES PASS");
    else begin
      $error("codes: %0d errors", errors);
      $display("CODES FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_CYCLES * 0.833);
    error($sformatf("watchdog: %0d of %0d tokens after %0d cycles", token_next, token_count, WATCHDOG_CYCLES));
    $display("CODES FAIL");
    $fatal(1, "codes: watchdog");
  end

endmodule
