// Cross-color multiplier candidates
module cross_color_search #(
  parameter int MULTIPLIER_CANDIDATES = 4,
  localparam int CANDIDATES = 3 * MULTIPLIER_CANDIDATES
) (
  input  logic                    clk,
  input  logic                    analysis_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    reset_window,
  input  logic                    analysis_start,

  input  logic [23:0]             centres_s4,
  input  logic [23:0]             residual_s5,

  input  logic                    accumulate_s8,
  input  logic                    segment_last_s8,

  output logic [7:0]              red_s7,
  output logic [7:0]              blue_from_green_s7,
  output logic [7:0]              blue_from_red_s7,
  output logic [9*CANDIDATES-1:0] candidate_sums
);

  // Offsets of the candidates from the centre
  localparam logic signed [7:0] OFFSET [0:7] = '{8'sd0, 8'sd8, -8'sd8, 8'sd16, -8'sd16, 8'sd24, -8'sd24, 8'sd32};

  logic [7:0] red_s6;
  logic [7:0] blue_s6;
  logic       restart;
  logic [8:0] channel [0:1];
  logic [3:0] negative [0:1];
  logic [3:0] single [0:1];
  logic [3:0] double [0:1];
  logic [6:0] correction_s6 [0:1];
  logic       segment_clk;

  // Keep the red and blue targets for the second multiply stage
  always_ff @(posedge clk) begin
    red_s6  <= residual_s5[23:16];
    blue_s6 <= residual_s5[7:0];
  end

  // Restart the sums after each segment
  always_ff @(posedge analysis_clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (analysis_start) begin
      restart <= 1'b1;
    end else if (accumulate_s8) begin
      restart <= segment_last_s8;
    end
  end

  // Recode green (0) and red (1) as four radix-4 Booth digits each
  // Every candidate shares the recoding of its channel, so its product is
  // two sums of two rows. A negative digit enters its row as the complement,
  // and the missing +1 of each such row is added in the second stage.
  assign channel[0] = {residual_s5[15:8], 1'b0};
  assign channel[1] = {residual_s5[23:16], 1'b0};

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int j = 0; j < 4; j++) begin
        negative[o][j] = channel[o][2*j+2] && !(channel[o][2*j+1] && channel[o][2*j]);
        single[o][j]   = channel[o][2*j+1] ^ channel[o][2*j];
        double[o][j]   = (channel[o][2*j+2] && !channel[o][2*j+1] && !channel[o][2*j])
                         || (!channel[o][2*j+2] && channel[o][2*j+1] && channel[o][2*j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      correction_s6[o] <= {negative[o][3], 1'b0, negative[o][2], 1'b0, negative[o][1], 1'b0, negative[o][0]};
    end
  end

  // Gate the segment sums on their accumulation
  clock_gate u_segment_gate (
    .clk         (analysis_clk),
    .enable      (accumulate_s8 || reset_window),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  // Build candidate k of coefficient c (0 green to red, 1 green to blue, 2 red to blue)
  // Candidate 0 also serves the match pass, so only the other candidates run
  // on the analysis clock.
  generate
    for (genvar c = 0; c < 3; c++) begin : g_coefficient
      for (genvar k = 0; k < MULTIPLIER_CANDIDATES; k++) begin : g_candidate
        logic signed [8:0]  shifted;
        logic signed [7:0]  multiplier_s5;
        logic [8:0]         row [0:3];
        logic [11:0]        low_s6;
        logic [8:0]         high_s6;
        logic [7:0]         target;
        logic [12:0]        sum;
        logic [7:0]         difference_s7;
        logic [3:0]         length;
        logic [3:0]         length_s8;
        logic [8:0]         segment_sum;
        logic               stage_clk;

        if (k == 0) begin : g_shared
          assign stage_clk = clk;
        end else begin : g_analysis
          assign stage_clk = analysis_clk;
        end

        // Clamp the centre plus offset to int8
        assign shifted = 9'(signed'(centres_s4[(2-c)*8 +: 8])) + 9'(OFFSET[k]);

        always_ff @(posedge stage_clk) begin
          if (shifted < -9'sd128) begin
            multiplier_s5 <= -8'sd128;
          end else if (shifted > 9'sd127) begin
            multiplier_s5 <= 8'sd127;
          end else begin
            multiplier_s5 <= shifted[7:0];
          end
        end

        // Select the Booth rows and add them in pairs
        for (genvar j = 0; j < 4; j++) begin : g_row
          localparam int OPERAND = c == 2 ? 1 : 0;

          logic [8:0] multiple;

          always_comb begin
            if (double[OPERAND][j]) begin
              multiple = {multiplier_s5, 1'b0};
            end else if (single[OPERAND][j]) begin
              multiple = {multiplier_s5[7], multiplier_s5};
            end else begin
              multiple = '0;
            end
          end

          assign row[j] = multiple ^ {9{negative[OPERAND][j]}};
        end

        always_ff @(posedge stage_clk) begin
          low_s6  <= 12'(signed'(row[0])) + {row[1][8], row[1], 2'b00};
          high_s6 <= row[2] + {row[3][6:0], 2'b00};
        end

        // Form target - ((multiplier * channel) >> 5) modulo 256
        // Adding 32 * ~target to the product and inverting bits 12 to 5
        // gives the floor shift without a separate subtraction.
        assign target = c == 0 ? red_s6 : blue_s6;
        assign sum    = 13'(signed'(low_s6)) + {high_s6, 4'd0} + {6'd0, correction_s6[c == 2 ? 1 : 0]}
                        + {~target, 5'd0};

        always_ff @(posedge stage_clk) begin
          difference_s7 <= 8'(~sum >> 5);
        end

        magnitude_bits u_bits (
          .value  (difference_s7),
          .length (length)
        );

        always_ff @(posedge analysis_clk) begin
          length_s8 <= length;
        end

        // Sum the lengths over the row segment
        always_ff @(posedge segment_clk) begin
          segment_sum <= (restart ? 9'd0 : segment_sum) + {5'd0, length_s8};
        end

        assign candidate_sums[9*(c*MULTIPLIER_CANDIDATES + k) +: 9] = segment_sum;

        // Hand candidate 0 to the transform
        // In the match pass the parameter file holds this stripe's choice,
        // so candidate 0 multiplies by the tile's own multiplier and the
        // match pass needs no multipliers of its own.
        if (k == 0) begin : g_transform
          if (c == 0) begin : g_red
            assign red_s7 = difference_s7;
          end else if (c == 1) begin : g_blue_green
            assign blue_from_green_s7 = difference_s7;
          end else begin : g_blue_red
            assign blue_from_red_s7 = difference_s7;
          end
        end
      end
    end
  endgenerate

endmodule
