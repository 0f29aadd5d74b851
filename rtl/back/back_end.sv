// Back-end group
module back_end (
  input  logic         clk,
  input  logic         port_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_window,
  input  logic [10:0]  cfg_width,
  input  logic         cfg_cache_off,
  input  logic         image_start,
  input  logic         drain,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_kind,
  input  logic [31:0]  cmd_pixel,
  input  logic [12:0]  cmd_length,
  input  logic [11:0]  cmd_distance,
  input  logic         cmd_last_stripe,
  input  logic         cmd_last_image,
  input  logic         prm_valid,
  output logic         prm_ready,
  input  logic [63:0]  prm_token,
  output logic [63:0]  tok_tdata,
  output logic         tok_tvalid,
  output logic         tok_tlast,
  input  logic         tok_tready,
  output logic         image_done,
  output logic [31:0]  token_count,
  output logic         port_idle,
  output logic         busy,
  output logic         clock_request,
  output logic         port_request,
  output logic         hist0_rclk_on,
  output logic         hist0_wclk_on,
  output logic         hist1_rclk_on,
  output logic         hist1_wclk_on,
  output logic         hist2_rclk_on,
  output logic         hist2_wclk_on,
  output logic         scratch_clk_on,
  output logic         hist0_ren,
  output logic [6:0]   hist0_raddr,
  input  logic [63:0]  hist0_rdata,
  output logic         hist0_wen,
  output logic [6:0]   hist0_waddr,
  output logic [63:0]  hist0_wdata,
  output logic [63:0]  hist0_wmask,
  output logic         hist1_ren,
  output logic [6:0]   hist1_raddr,
  input  logic [63:0]  hist1_rdata,
  output logic         hist1_wen,
  output logic [6:0]   hist1_waddr,
  output logic [63:0]  hist1_wdata,
  output logic [63:0]  hist1_wmask,
  output logic         hist2_ren,
  output logic [6:0]   hist2_raddr,
  input  logic [63:0]  hist2_rdata,
  output logic         hist2_wen,
  output logic [6:0]   hist2_waddr,
  output logic [63:0]  hist2_wdata,
  output logic [63:0]  hist2_wmask,
  output logic         scratch_ce,
  output logic         scratch_we,
  output logic [5:0]   scratch_addr,
  output logic [255:0] scratch_wdata,
  input  logic [255:0] scratch_rdata,
  output logic         scratch_active
);

  logic        histograms_cleared;
  logic        update_stall;
  logic        update_accept;
  logic        update_literal;
  logic        update_cache;
  logic        update_backref;
  logic [31:0] update_pixel;
  logic [4:0]  update_index;
  logic [4:0]  update_length_symbol;
  logic [5:0]  update_distance_symbol;
  logic        positions_done;
  logic [20:0] position_count;
  logic        histograms_idle;
  logic [20:0] green_total;
  logic [20:0] literal_total;
  logic [20:0] distance_total;
  logic [8:0]  green_used;
  logic [8:0]  red_used;
  logic [8:0]  blue_used;
  logic [8:0]  alpha_used;
  logic [5:0]  distance_used;
  logic        build_start;
  logic        build_started;
  logic        end_valid;
  logic [63:0] end_token;
  logic        end_last;
  logic        end_ready;
  logic        finishing;
  logic        builder_clk;

  logic        count0_ren;
  logic [6:0]  count0_raddr;
  logic        count1_ren;
  logic [6:0]  count1_raddr;
  logic        count2_ren;
  logic [6:0]  count2_raddr;
  logic        build0_ren;
  logic [6:0]  build0_raddr;
  logic        build1_ren;
  logic [6:0]  build1_raddr;
  logic        build2_ren;
  logic [6:0]  build2_raddr;
  logic [2:0]  build_rclk_on;

  token_emitter u_token_emitter (
    .clk                    (clk),
    .port_clk               (port_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .reset_window           (reset_window),
    .cfg_width              (cfg_width),
    .cache_off              (cfg_cache_off),
    .image_start            (image_start),
    .drain                  (drain),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_kind               (cmd_kind),
    .cmd_pixel              (cmd_pixel),
    .cmd_length             (cmd_length),
    .cmd_distance           (cmd_distance),
    .cmd_last_stripe        (cmd_last_stripe),
    .cmd_last_image         (cmd_last_image),
    .prm_valid              (prm_valid),
    .prm_ready              (prm_ready),
    .prm_token              (prm_token),
    .histograms_cleared     (histograms_cleared),
    .update_stall           (update_stall),
    .update_accept          (update_accept),
    .update_literal         (update_literal),
    .update_cache           (update_cache),
    .update_backref         (update_backref),
    .update_pixel           (update_pixel),
    .update_index           (update_index),
    .update_length_symbol   (update_length_symbol),
    .update_distance_symbol (update_distance_symbol),
    .positions_done         (positions_done),
    .position_count         (position_count),
    .end_valid              (end_valid),
    .end_token              (end_token),
    .end_last               (end_last),
    .end_ready              (end_ready),
    .tok_tdata              (tok_tdata),
    .tok_tvalid             (tok_tvalid),
    .tok_tlast              (tok_tlast),
    .tok_tready             (tok_tready),
    .image_done             (image_done),
    .token_count            (token_count),
    .port_idle              (port_idle),
    .busy                   (busy),
    .finishing              (finishing),
    .clock_request          (clock_request),
    .port_request           (port_request)
  );

  histogram u_histogram (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .image_start            (image_start),
    .cleared                (histograms_cleared),
    .update_accept          (update_accept),
    .update_literal         (update_literal),
    .update_cache           (update_cache),
    .update_backref         (update_backref),
    .update_pixel           (update_pixel),
    .update_index           (update_index),
    .update_length_symbol   (update_length_symbol),
    .update_distance_symbol (update_distance_symbol),
    .update_stall           (update_stall),
    .finish                 (positions_done),
    .idle                   (histograms_idle),
    .green_total            (green_total),
    .literal_total          (literal_total),
    .distance_total         (distance_total),
    .green_used             (green_used),
    .red_used               (red_used),
    .blue_used              (blue_used),
    .alpha_used             (alpha_used),
    .distance_used          (distance_used),
    .hist0_ren              (count0_ren),
    .hist0_raddr            (count0_raddr),
    .hist0_rdata            (hist0_rdata),
    .hist0_wen              (hist0_wen),
    .hist0_waddr            (hist0_waddr),
    .hist0_wdata            (hist0_wdata),
    .hist0_wmask            (hist0_wmask),
    .hist1_ren              (count1_ren),
    .hist1_raddr            (count1_raddr),
    .hist1_rdata            (hist1_rdata),
    .hist1_wen              (hist1_wen),
    .hist1_waddr            (hist1_waddr),
    .hist1_wdata            (hist1_wdata),
    .hist1_wmask            (hist1_wmask),
    .hist2_ren              (count2_ren),
    .hist2_raddr            (count2_raddr),
    .hist2_rdata            (hist2_rdata),
    .hist2_wen              (hist2_wen),
    .hist2_waddr            (hist2_waddr),
    .hist2_wdata            (hist2_wdata),
    .hist2_wmask            (hist2_wmask)
  );

  // Start the code builder once the last count is written
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      build_started <= 1'b0;
    end else if (build_start) begin
      build_started <= 1'b1;
    end
  end

  assign build_start = positions_done && histograms_idle && !build_started;

  // Gate the code builder outside the end of the image
  clock_gate u_builder_gate (
    .clk         (clk),
    .enable      (finishing || scratch_active || reset_window),
    .test_enable (scan_en),
    .gated_clk   (builder_clk)
  );

  code_builder u_code_builder (
    .clk            (builder_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reset_window   (reset_window),
    .image_start    (image_start),
    .start          (build_start),
    .position_count (position_count),
    .green_total    (green_total),
    .literal_total  (literal_total),
    .distance_total (distance_total),
    .green_used     (green_used),
    .red_used       (red_used),
    .blue_used      (blue_used),
    .alpha_used     (alpha_used),
    .distance_used  (distance_used),
    .hist_rclk_on   (build_rclk_on),
    .hist0_ren      (build0_ren),
    .hist0_raddr    (build0_raddr),
    .hist0_rdata    (hist0_rdata),
    .hist1_ren      (build1_ren),
    .hist1_raddr    (build1_raddr),
    .hist1_rdata    (hist1_rdata),
    .hist2_ren      (build2_ren),
    .hist2_raddr    (build2_raddr),
    .hist2_rdata    (hist2_rdata),
    .scratch_clk_on (scratch_clk_on),
    .scratch_ce     (scratch_ce),
    .scratch_we     (scratch_we),
    .scratch_addr   (scratch_addr),
    .scratch_wdata  (scratch_wdata),
    .scratch_rdata  (scratch_rdata),
    .scratch_active (scratch_active),
    .out_valid      (end_valid),
    .out_token      (end_token),
    .out_last       (end_last),
    .out_ready      (end_ready)
  );

  // Hand the read ports to the code builder at the end of the image
  assign hist0_ren = count0_ren || build0_ren;
  assign hist0_raddr = build_started ? build0_raddr : count0_raddr;
  assign hist1_ren = count1_ren || build1_ren;
  assign hist1_raddr = build_started ? build1_raddr : count1_raddr;
  assign hist2_ren = count2_ren || build2_ren;
  assign hist2_raddr = build_started ? build2_raddr : count2_raddr;

  // Open the macro gates from registers
  // The counting reads and every write leave registers of the histogram
  // banks, and the code builder's reads come with its lanes' read flags.
  assign hist0_rclk_on = count0_ren || build_rclk_on[0];
  assign hist1_rclk_on = count1_ren || build_rclk_on[1];
  assign hist2_rclk_on = count2_ren || build_rclk_on[2];
  assign hist0_wclk_on = hist0_wen;
  assign hist1_wclk_on = hist1_wen;
  assign hist2_wclk_on = hist2_wen;

`ifndef SYNTHESIS
  // Check that every macro access finds its gate open
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (hist0_rclk_on || !hist0_ren) else $error("back end: histogram 0 read with its gate closed");
      assert (hist1_rclk_on || !hist1_ren) else $error("back end: histogram 1 read with its gate closed");
      assert (hist2_rclk_on || !hist2_ren) else $error("back end: histogram 2 read with its gate closed");
      assert (scratch_clk_on || !scratch_ce) else $error("back end: scratch access with its gate closed");
    end
  end
`endif

endmodule
