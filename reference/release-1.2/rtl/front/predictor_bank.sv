// The 14 WebP predictors
module predictor_bank (
  input  logic          clk,
  input  logic          width_one,

  input  logic [31:0]   pixel_s2,
  input  logic [31:0]   left_s2,
  input  logic [31:0]   above_s2,
  input  logic [31:0]   above_left_s2,
  input  logic [31:0]   above_right_s2,
  input  logic [31:0]   row_first_s2,
  input  logic          column_zero_s2,
  input  logic          column_last_s2,
  input  logic          image_row_zero_s2,
  input  logic          stripe_row_zero_s2,

  output logic [31:0]   pixel_s4,
  output logic [447:0]  predictions_s4
);

  logic        border;
  logic [31:0] border_value;
  logic [31:0] left;
  logic [31:0] above;
  logic [31:0] above_left;
  logic [31:0] above_right;

  logic [31:0] pixel_s3;
  logic [31:0] left_s3;
  logic [31:0] above_s3;
  logic [31:0] above_left_s3;
  logic [31:0] above_right_s3;
  logic [31:0] average_left_above_right_s3;
  logic [31:0] average_left_above_left_s3;
  logic [31:0] average_left_above_s3;
  logic [31:0] average_above_left_above_s3;
  logic [31:0] average_above_above_right_s3;
  logic [7:0]  above_distance_s3 [0:3];
  logic [7:0]  left_distance_s3 [0:3];
  logic [8:0]  half_difference_s3 [0:3];
  logic        border_s3;

  logic [31:0] left_s4;
  logic [31:0] above_s4;
  logic [31:0] above_left_s4;
  logic [31:0] above_right_s4;
  logic [31:0] mode5_s4;
  logic [31:0] average_left_above_left_s4;
  logic [31:0] average_left_above_s4;
  logic [31:0] average_above_left_above_s4;
  logic [31:0] average_above_above_right_s4;
  logic [31:0] mode10_s4;
  logic [31:0] full_s4;
  logic [31:0] half_s4;
  logic        choose_left_s4;
  logic        border_s4;

  logic [9:0]  above_sum;
  logic [9:0]  left_sum;

  function automatic logic [7:0] average(input logic [7:0] u, input logic [7:0] v);
    return 8'(({1'b0, u} + {1'b0, v}) >> 1);
  endfunction

  function automatic logic [7:0] distance(input logic [7:0] u, input logic [7:0] v);
    return u > v ? u - v : v - u;
  endfunction

  function automatic logic [7:0] clamp(input logic signed [10:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 11'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // Apply the border rules
  // Forcing all four neighbours to the border value makes every mode but 0
  // predict that value.
  assign border = image_row_zero_s2 || column_zero_s2;

  always_comb begin
    if (image_row_zero_s2 && column_zero_s2) begin
      border_value = 32'hff000000;
    end else if (image_row_zero_s2 || (width_one && !stripe_row_zero_s2)) begin
      border_value = left_s2;
    end else begin
      border_value = above_s2;
    end
    left        = border ? border_value : left_s2;
    above       = border ? border_value : above_s2;
    above_left  = border ? border_value : above_left_s2;
    above_right = border ? border_value : (column_last_s2 ? row_first_s2 : above_right_s2);
  end

  // First stage: averages and distances
  // The distances and the half difference take the neighbours before the
  // border rules, which keeps the override off their paths. On a border the
  // half difference is forced to 0 and Select to the upper neighbour, which
  // is what the border value gives.
  always_ff @(posedge clk) begin
    pixel_s3       <= pixel_s2;
    left_s3        <= left;
    above_s3       <= above;
    above_left_s3  <= above_left;
    above_right_s3 <= above_right;
    border_s3      <= border;
    for (int c = 0; c < 4; c++) begin
      average_left_above_right_s3[c*8 +: 8]  <= average(left[c*8 +: 8], above_right[c*8 +: 8]);
      average_left_above_left_s3[c*8 +: 8]   <= average(left[c*8 +: 8], above_left[c*8 +: 8]);
      average_left_above_s3[c*8 +: 8]        <= average(left[c*8 +: 8], above[c*8 +: 8]);
      average_above_left_above_s3[c*8 +: 8]  <= average(above_left[c*8 +: 8], above[c*8 +: 8]);
      average_above_above_right_s3[c*8 +: 8] <= average(above[c*8 +: 8], above_right[c*8 +: 8]);
      above_distance_s3[c]                   <= distance(above_s2[c*8 +: 8], above_left_s2[c*8 +: 8]);
      left_distance_s3[c]                    <= distance(left_s2[c*8 +: 8], above_left_s2[c*8 +: 8]);
      half_difference_s3[c]                  <= border ? 9'd0
                                                       : 9'($signed(11'({3'd0, left_s2[c*8 +: 8]})
                                                                    + 11'({3'd0, above_s2[c*8 +: 8]})
                                                                    - 11'({2'd0, above_left_s2[c*8 +: 8], 1'b0})) >>> 1);
    end
  end

  // Second stage: nested averages, Select and the clamped sums
  always_comb begin
    above_sum = '0;
    left_sum  = '0;
    for (int c = 0; c < 4; c++) begin
      above_sum = above_sum + {2'd0, above_distance_s3[c]};
      left_sum  = left_sum + {2'd0, left_distance_s3[c]};
    end
  end

  always_ff @(posedge clk) begin
    pixel_s4                     <= pixel_s3;
    left_s4                      <= left_s3;
    above_s4                     <= above_s3;
    above_left_s4                <= above_left_s3;
    above_right_s4               <= above_right_s3;
    average_left_above_left_s4   <= average_left_above_left_s3;
    average_left_above_s4        <= average_left_above_s3;
    average_above_left_above_s4  <= average_above_left_above_s3;
    average_above_above_right_s4 <= average_above_above_right_s3;
    border_s4                    <= border_s3;
    choose_left_s4               <= !border_s3 && above_sum < left_sum;
    for (int c = 0; c < 4; c++) begin
      mode5_s4[c*8 +: 8]  <= average(average_left_above_right_s3[c*8 +: 8], above_s3[c*8 +: 8]);
      mode10_s4[c*8 +: 8] <= average(average_left_above_left_s3[c*8 +: 8], average_above_above_right_s3[c*8 +: 8]);
      full_s4[c*8 +: 8]   <= clamp(11'({3'd0, left_s3[c*8 +: 8]}) + 11'({3'd0, above_s3[c*8 +: 8]})
                                   - 11'({3'd0, above_left_s3[c*8 +: 8]}));
      half_s4[c*8 +: 8]   <= clamp(11'($signed(11'({2'd0, average_left_above_s3[c*8 +: 8], 1'b0})
                                                + 11'($signed(half_difference_s3[c]))
                                                + 11'({10'd0, half_difference_s3[c][8]})) >>> 1));
    end
  end

  // Gather the predictions by mode
  assign predictions_s4[0*32 +: 32]  = border_s4 ? above_s4 : 32'hff000000;
  assign predictions_s4[1*32 +: 32]  = left_s4;
  assign predictions_s4[2*32 +: 32]  = above_s4;
  assign predictions_s4[3*32 +: 32]  = above_right_s4;
  assign predictions_s4[4*32 +: 32]  = above_left_s4;
  assign predictions_s4[5*32 +: 32]  = mode5_s4;
  assign predictions_s4[6*32 +: 32]  = average_left_above_left_s4;
  assign predictions_s4[7*32 +: 32]  = average_left_above_s4;
  assign predictions_s4[8*32 +: 32]  = average_above_left_above_s4;
  assign predictions_s4[9*32 +: 32]  = average_above_above_right_s4;
  assign predictions_s4[10*32 +: 32] = mode10_s4;
  assign predictions_s4[11*32 +: 32] = choose_left_s4 ? left_s4 : above_s4;
  assign predictions_s4[12*32 +: 32] = full_s4;
  assign predictions_s4[13*32 +: 32] = half_s4;

endmodule
