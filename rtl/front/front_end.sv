// Front-end group
module front_end #(
  parameter int MULTIPLIER_CANDIDATES = 4
) (
  input  logic         clk,
  input  logic         port_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_window,
  input  logic [10:0]  cfg_width,
  input  logic [20:0]  cfg_height,
  input  logic         image_start,
  input  logic         drain,

  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  input  logic         pix_tuser,
  output logic         pix_tready,
  output logic         stream_error,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_pixel,
  output logic         res_last_stripe,
  output logic         res_last_image,

  output logic         prm_valid,
  input  logic         prm_ready,
  output logic [63:0]  prm_token,

  output logic         match_pass,
  output logic         busy,
  output logic         clock_request,
  output logic         port_request,
  output logic         rowbuf0_clk_on,
  output logic         rowbuf1_clk_on,
  output logic         cost_clk_on,

  output logic         rowbuf0_ce,
  output logic         rowbuf0_we,
  output logic [7:0]   rowbuf0_addr,
  output logic [127:0] rowbuf0_wdata,
  input  logic [127:0] rowbuf0_rdata,
  output logic         rowbuf1_ce,
  output logic         rowbuf1_we,
  output logic [7:0]   rowbuf1_addr,
  output logic [127:0] rowbuf1_wdata,
  input  logic [127:0] rowbuf1_rdata,

  output logic         cost_ce,
  output logic         cost_we,
  output logic [5:0]   cost_addr,
  output logic [255:0] cost_wdata,
  input  logic [255:0] cost_rdata
);

  localparam int FIELDS = 14 + 3 * MULTIPLIER_CANDIDATES;

  // Pixel tag fields
  localparam int MATCH           = 0;
  localparam int COLUMN_ZERO     = 1;
  localparam int COLUMN_LAST     = 2;
  localparam int LANE            = 3;
  localparam int STRIPE_ROW_ZERO = 5;
  localparam int IMAGE_ROW_ZERO  = 6;
  localparam int SEGMENT_LAST    = 7;
  localparam int PASS_LAST       = 8;
  localparam int IMAGE_LAST      = 9;
  localparam int ZERO_CENTRES    = 10;
  localparam int TILE            = 11;
  localparam int TILE_LAST       = 16;
  localparam int TAG_WIDTH       = 17;
  localparam int STAGES          = 9;

  logic                     width_one;
  logic [5:0]               tile_count;
  logic [4:0]               tile_last;

  logic                     flush_done;
  logic                     select_done;
  logic                     residual_credit;
  logic                     residual_pending;
  logic                     analysis_start;
  logic                     select_start;
  logic                     image_active;
  logic                     analysis_pass;
  logic                     pipeline_busy;
  logic                     config_clk;
  logic                     predictor_clk;
  logic                     analysis_clk;

  logic                     pixel_waiting;
  logic [1:0]               rowbuf_use;
  logic                     issue;
  logic [31:0]              issue_green;
  logic [10:0]              issue_x;
  logic [15:0]              issue_stripe;
  logic                     issue_match;
  logic                     issue_first_stripe;
  logic                     issue_stripe_row_zero;
  logic                     issue_column_last;
  logic                     issue_segment_last;
  logic                     issue_pass_last;
  logic                     issue_image_last;

  logic [TAG_WIDTH-1:0]     tag;
  logic [STAGES:1]          valid_stage;
  logic [TAG_WIDTH-1:0]     tag_stage [1:STAGES];

  logic [31:0]              pixel_s2;
  logic [31:0]              left_s2;
  logic [31:0]              above_s2;
  logic [31:0]              above_left_s2;
  logic [31:0]              above_right_s2;
  logic [31:0]              row_first_s2;
  logic [31:0]              pixel_s4;
  logic [447:0]             predictions_s4;
  logic [447:0]             residuals_s4;
  logic [27:0]              parameters_s4;
  logic [31:0]              residual_s5;
  logic [7:0]               red_s7;
  logic [7:0]               blue_from_green_s7;
  logic [7:0]               blue_from_red_s7;
  logic [27*MULTIPLIER_CANDIDATES-1:0] candidate_sums;
  logic                     readback_request;
  logic [4:0]               readback_tile;
  logic                     readback_done;
  logic [13*FIELDS-1:0]     costs;

  // Image constants
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (image_start || reset_window),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    width_one  <= cfg_width == 11'd1;
    tile_count <= 6'((cfg_width + 11'd31) >> 5);
    tile_last  <= 5'((cfg_width - 11'd1) >> 5);
  end

  pixel_input u_pixel_input (
    .clk                   (clk),
    .port_clk              (port_clk),
    .config_clk            (config_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .reset_window          (reset_window),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .image_start           (image_start),
    .drain                 (drain),
    .pix_tdata             (pix_tdata),
    .pix_tvalid            (pix_tvalid),
    .pix_tlast             (pix_tlast),
    .pix_tuser             (pix_tuser),
    .pix_tready            (pix_tready),
    .ready_next            (port_request),
    .stream_error          (stream_error),
    .match_pass            (match_pass),
    .flush_done            (flush_done),
    .select_done           (select_done),
    .residual_credit       (residual_credit),
    .analysis_start        (analysis_start),
    .select_start          (select_start),
    .image_active          (image_active),
    .analysis_pass         (analysis_pass),
    .pixel_waiting         (pixel_waiting),
    .rowbuf_use            (rowbuf_use),
    .issue                 (issue),
    .issue_green           (issue_green),
    .issue_x               (issue_x),
    .issue_stripe          (issue_stripe),
    .issue_match           (issue_match),
    .issue_first_stripe    (issue_first_stripe),
    .issue_stripe_row_zero (issue_stripe_row_zero),
    .issue_column_last     (issue_column_last),
    .issue_segment_last    (issue_segment_last),
    .issue_pass_last       (issue_pass_last),
    .issue_image_last      (issue_image_last)
  );

  // Tag each issued pixel and carry the tag down the pipeline
  always_comb begin
    tag                   = '0;
    tag[MATCH]            = issue_match;
    tag[COLUMN_ZERO]      = issue_x == 11'd0;
    tag[COLUMN_LAST]      = issue_column_last;
    tag[LANE +: 2]        = issue_x[1:0];
    tag[STRIPE_ROW_ZERO]  = issue_stripe_row_zero;
    tag[IMAGE_ROW_ZERO]   = issue_stripe_row_zero && issue_first_stripe;
    tag[SEGMENT_LAST]     = issue_segment_last;
    tag[PASS_LAST]        = issue_pass_last;
    tag[IMAGE_LAST]       = issue_image_last;
    tag[ZERO_CENTRES]     = !issue_match && issue_first_stripe;
    tag[TILE +: 5]        = issue_x[9:5];
    tag[TILE_LAST]        = issue_x[9:5] == tile_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage   <= '0;
      pipeline_busy <= 1'b0;
    end else begin
      valid_stage   <= {valid_stage[STAGES-1:1], issue};
      pipeline_busy <= issue || valid_stage[STAGES-1:1] != '0;
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[1] <= tag;
    for (int s = 2; s <= STAGES; s++) begin
      tag_stage[s] <= tag_stage[s-1];
    end
  end

  row_buffer u_row_buffer (
    .clk                   (clk),
    .scan_en               (scan_en),
    .reset_window          (reset_window),
    .width_one             (width_one),
    .issue                 (issue),
    .issue_green           (issue_green),
    .issue_x               (issue_x),
    .issue_stripe_odd      (issue_stripe[0]),
    .issue_stripe_row_zero (issue_stripe_row_zero),
    .issue_column_last     (issue_column_last),
    .valid_s1              (valid_stage[1]),
    .column_zero_s1        (tag_stage[1][COLUMN_ZERO]),
    .lane_s1               (tag_stage[1][LANE +: 2]),
    .pixel_s2              (pixel_s2),
    .left_s2               (left_s2),
    .above_s2              (above_s2),
    .above_left_s2         (above_left_s2),
    .above_right_s2        (above_right_s2),
    .row_first_s2          (row_first_s2),
    .rowbuf0_ce            (rowbuf0_ce),
    .rowbuf0_we            (rowbuf0_we),
    .rowbuf0_addr          (rowbuf0_addr),
    .rowbuf0_wdata         (rowbuf0_wdata),
    .rowbuf0_rdata         (rowbuf0_rdata),
    .rowbuf1_ce            (rowbuf1_ce),
    .rowbuf1_we            (rowbuf1_we),
    .rowbuf1_addr          (rowbuf1_addr),
    .rowbuf1_wdata         (rowbuf1_wdata),
    .rowbuf1_rdata         (rowbuf1_rdata)
  );

  // Gate the predictors while no pixel is in their two stages
  // Every predictor also serves the match pass, through the mode of the tile.
  clock_gate u_predictor_gate (
    .clk         (clk),
    .enable      (valid_stage[2] || valid_stage[3] || reset_window),
    .test_enable (scan_en),
    .gated_clk   (predictor_clk)
  );

  predictor_bank u_predictor_bank (
    .clk                (predictor_clk),
    .width_one          (width_one),
    .pixel_s2           (pixel_s2),
    .left_s2            (left_s2),
    .above_s2           (above_s2),
    .above_left_s2      (above_left_s2),
    .above_right_s2     (above_right_s2),
    .row_first_s2       (row_first_s2),
    .column_zero_s2     (tag_stage[2][COLUMN_ZERO]),
    .column_last_s2     (tag_stage[2][COLUMN_LAST]),
    .image_row_zero_s2  (tag_stage[2][IMAGE_ROW_ZERO]),
    .stripe_row_zero_s2 (tag_stage[2][STRIPE_ROW_ZERO]),
    .pixel_s4           (pixel_s4),
    .predictions_s4     (predictions_s4)
  );

  // Gate the analysis datapath outside the analysis pass
  // The pass runs from its start through the flush and the tile selection,
  // which covers the tail of its pixels and the readback of the costs.
  clock_gate u_analysis_gate (
    .clk         (clk),
    .enable      (analysis_pass || reset_window),
    .test_enable (scan_en),
    .gated_clk   (analysis_clk)
  );

  tile_analysis #(
    .MULTIPLIER_CANDIDATES (MULTIPLIER_CANDIDATES)
  ) u_tile_analysis (
    .clk                 (analysis_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .reset_window        (reset_window),
    .tile_count          (tile_count),
    .pixel_s4            (pixel_s4),
    .predictions_s4      (predictions_s4),
    .residuals_s4        (residuals_s4),
    .accumulate_s6       (valid_stage[6] && !tag_stage[6][MATCH]),
    .segment_last_s6     (tag_stage[6][SEGMENT_LAST]),
    .predictor_add       (valid_stage[7] && !tag_stage[7][MATCH] && tag_stage[7][SEGMENT_LAST]),
    .predictor_last_tile (tag_stage[7][TILE_LAST]),
    .candidate_add       (valid_stage[9] && !tag_stage[9][MATCH] && tag_stage[9][SEGMENT_LAST]),
    .candidate_last_tile (tag_stage[9][TILE_LAST]),
    .candidate_pass_last (tag_stage[9][PASS_LAST]),
    .candidate_sums      (candidate_sums),
    .analysis_start      (analysis_start),
    .flush_done          (flush_done),
    .readback_request    (readback_request),
    .readback_tile       (readback_tile),
    .readback_done       (readback_done),
    .costs               (costs),
    .cost_clk_on         (cost_clk_on),
    .cost_ce             (cost_ce),
    .cost_we             (cost_we),
    .cost_addr           (cost_addr),
    .cost_wdata          (cost_wdata),
    .cost_rdata          (cost_rdata)
  );

  cross_color_search #(
    .MULTIPLIER_CANDIDATES (MULTIPLIER_CANDIDATES)
  ) u_cross_color_search (
    .clk                (clk),
    .analysis_clk       (analysis_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reset_window       (reset_window),
    .analysis_start     (analysis_start),
    .centres_s4         (parameters_s4[23:0]),
    .residual_s5        (residual_s5[23:0]),
    .accumulate_s8      (valid_stage[8] && !tag_stage[8][MATCH]),
    .segment_last_s8    (tag_stage[8][SEGMENT_LAST]),
    .red_s7             (red_s7),
    .blue_from_green_s7 (blue_from_green_s7),
    .blue_from_red_s7   (blue_from_red_s7),
    .candidate_sums     (candidate_sums)
  );

  tile_select #(
    .MULTIPLIER_CANDIDATES (MULTIPLIER_CANDIDATES)
  ) u_tile_select (
    .clk              (clk),
    .analysis_clk     (analysis_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reset_window     (reset_window),
    .tile_count       (tile_count),
    .stripe           (issue_stripe),
    .select_start     (select_start),
    .select_done      (select_done),
    .readback_request (readback_request),
    .readback_tile    (readback_tile),
    .readback_done    (readback_done),
    .costs            (costs),
    .tile_s3          (tag_stage[3][TILE +: 5]),
    .zero_centres_s3  (tag_stage[3][ZERO_CENTRES]),
    .parameters_s4    (parameters_s4),
    .prm_valid        (prm_valid),
    .prm_ready        (prm_ready),
    .prm_token        (prm_token)
  );

  transform u_transform (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reset_window       (reset_window),
    .residuals_s4       (residuals_s4),
    .mode_s4            (parameters_s4[27:24]),
    .match_s4           (tag_stage[4][MATCH]),
    .residual_s5        (residual_s5),
    .valid_s7           (valid_stage[7]),
    .match_s7           (tag_stage[7][MATCH]),
    .last_stripe_s7     (tag_stage[7][PASS_LAST]),
    .last_image_s7      (tag_stage[7][IMAGE_LAST]),
    .red_s7             (red_s7),
    .blue_from_green_s7 (blue_from_green_s7),
    .blue_from_red_s7   (blue_from_red_s7),
    .reserve            (issue && issue_match),
    .residual_credit    (residual_credit),
    .residual_pending   (residual_pending),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_pixel          (res_pixel),
    .res_last_stripe    (res_last_stripe),
    .res_last_image     (res_last_image)
  );

  assign busy = image_active || residual_pending;

  // Every row buffer access comes with an issued pixel, which needs a beat in the slots
  assign rowbuf0_clk_on = pixel_waiting && rowbuf_use[0];
  assign rowbuf1_clk_on = pixel_waiting && rowbuf_use[1];

`ifndef SYNTHESIS
  // Check that every macro access finds its gate open
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rowbuf0_clk_on || !rowbuf0_ce) else $error("front end: row buffer 0 access with its gate closed");
      assert (rowbuf1_clk_on || !rowbuf1_ce) else $error("front end: row buffer 1 access with its gate closed");
      assert (cost_clk_on || !cost_ce) else $error("front end: tile-cost access with its gate closed");
    end
  end
`endif

  // Ask for the engine clock while an image, a residual, a pixel or a beat is in flight
  assign clock_request = busy || pipeline_busy || pix_tready || stream_error;

endmodule
