// Distance to plane code
module plane_code (
  input  logic        clk,
  input  logic        enable,
  input  logic [11:0] distance,
  input  logic [13:0] multiple [1:8],
  output logic [12:0] code,
  output logic [5:0]  symbol
);

  localparam logic [6:0] PLANE [120] = '{
    7'h18, 7'h07, 7'h17, 7'h19, 7'h28, 7'h06, 7'h27, 7'h29, 7'h16, 7'h1a,
    7'h26, 7'h2a, 7'h38, 7'h05, 7'h37, 7'h39, 7'h15, 7'h1b, 7'h36, 7'h3a,
    7'h25, 7'h2b, 7'h48, 7'h04, 7'h47, 7'h49, 7'h14, 7'h1c, 7'h35, 7'h3b,
    7'h46, 7'h4a, 7'h24, 7'h2c, 7'h58, 7'h45, 7'h4b, 7'h34, 7'h3c, 7'h03,
    7'h57, 7'h59, 7'h13, 7'h1d, 7'h56, 7'h5a, 7'h23, 7'h2d, 7'h44, 7'h4c,
    7'h55, 7'h5b, 7'h33, 7'h3d, 7'h68, 7'h02, 7'h67, 7'h69, 7'h12, 7'h1e,
    7'h66, 7'h6a, 7'h22, 7'h2e, 7'h54, 7'h5c, 7'h43, 7'h4d, 7'h65, 7'h6b,
    7'h32, 7'h3e, 7'h78, 7'h01, 7'h77, 7'h79, 7'h53, 7'h5d, 7'h11, 7'h1f,
    7'h64, 7'h6c, 7'h42, 7'h4e, 7'h76, 7'h7a, 7'h21, 7'h2f, 7'h75, 7'h7b,
    7'h31, 7'h3f, 7'h63, 7'h6d, 7'h52, 7'h5e, 7'h00, 7'h74, 7'h7c, 7'h41,
    7'h4f, 7'h10, 7'h20, 7'h62, 7'h6e, 7'h30, 7'h73, 7'h7d, 7'h51, 7'h5f,
    7'h40, 7'h72, 7'h7e, 7'h61, 7'h6f, 7'h50, 7'h71, 7'h7f, 7'h60, 7'h70
  };

  typedef logic [10:0] near_table_t [128];

  // Invert the table at elaboration, with the prefix symbol of code - 1
  function automatic near_table_t invert_plane();
    near_table_t table_out;
    logic [3:0] near_prefix;
    for (int v = 0; v < 128; v++) begin
      table_out[v] = 11'd0;
    end
    for (int i = 0; i < 120; i++) begin
      near_prefix = 4'(i);
      for (int h = 2; h < 7; h++) begin
        if (i >= (1 << h)) begin
          near_prefix = 4'(2 * h + ((i >> (h - 1)) & 1));
        end
      end
      table_out[PLANE[i]] = {near_prefix, 7'(i + 1)};
    end
    return table_out;
  endfunction

  localparam near_table_t NEAR = invert_plane();

  logic [14:0] difference [9];
  logic [8:0]  at_or_above;
  logic [7:0]  low_fit;
  logic [7:1]  high_fit;
  logic [3:0]  column [8];
  logic [12:0] far_code;
  logic [12:0] far_minus_one;

  logic [8:0]  s1_at_or_above;
  logic [7:0]  s1_low_fit;
  logic [7:1]  s1_high_fit;
  logic [3:0]  s1_column [8];
  logic [12:0] s1_far_code;
  logic [12:0] s1_far_minus_one;

  logic [7:0]  row_of_distance;
  logic [7:0]  first_form;
  logic [7:1]  second_form;
  logic [7:0]  row_hot;
  logic [6:0]  plane_value;
  logic [5:0]  far_symbol;

  logic        s2_near;
  logic [6:0]  s2_value;
  logic [12:0] s2_far_code;
  logic [5:0]  s2_far_symbol;

  logic [6:0]  near_code;
  logic [3:0]  near_symbol;

  logic        s3_near;
  logic [6:0]  s3_near_code;
  logic [3:0]  s3_near_symbol;
  logic [12:0] s3_far_code;
  logic [5:0]  s3_far_symbol;

  // Compare the distance with every width multiple
  always_comb begin
    difference[0] = {3'd0, distance};
    for (int k = 1; k < 9; k++) begin
      difference[k] = {3'd0, distance} - {1'b0, multiple[k]};
    end
    for (int k = 0; k < 9; k++) begin
      at_or_above[k] = !difference[k][14];
    end
    for (int k = 0; k < 8; k++) begin
      low_fit[k] = difference[k][14:4] == 11'd0 && difference[k][3:0] <= 4'd8;
      column[k] = difference[k][3:0];
    end
    for (int k = 1; k < 8; k++) begin
      high_fit[k] = (&difference[k][14:3]) && (|difference[k][2:0]);
    end
  end

  assign far_code = {1'b0, distance} + 13'd120;
  assign far_minus_one = {1'b0, distance} + 13'd119;

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_at_or_above <= at_or_above;
      s1_low_fit <= low_fit;
      s1_high_fit <= high_fit;
      s1_column <= column;
      s1_far_code <= far_code;
      s1_far_minus_one <= far_minus_one;
    end
  end

  // Find the row and form the plane value
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_of_distance[k] = s1_at_or_above[k] && !s1_at_or_above[k + 1];
      first_form[k] = row_of_distance[k] && s1_low_fit[k];
    end
    for (int k = 1; k < 8; k++) begin
      second_form[k] = row_of_distance[k - 1] && s1_high_fit[k];
    end
    row_hot[0] = first_form[0];
    for (int k = 1; k < 8; k++) begin
      row_hot[k] = first_form[k] || (second_form[k] && first_form == 8'd0);
    end
    plane_value = 7'd0;
    for (int k = 0; k < 8; k++) begin
      if (row_hot[k]) begin
        plane_value = {3'(k), 4'd8 - s1_column[k]};
      end
    end
  end

  prefix_symbol u_far_symbol (
    .value_minus_one (s1_far_minus_one),
    .symbol          (far_symbol)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_near <= row_hot != 8'd0;
      s2_value <= plane_value;
      s2_far_code <= s1_far_code;
      s2_far_symbol <= far_symbol;
    end
  end

  // Look the plane value up in the inverted table
  assign {near_symbol, near_code} = NEAR[s2_value];

  always_ff @(posedge clk) begin
    if (enable) begin
      s3_near <= s2_near;
      s3_near_code <= near_code;
      s3_near_symbol <= near_symbol;
      s3_far_code <= s2_far_code;
      s3_far_symbol <= s2_far_symbol;
    end
  end

  // Choose the near or far form
  always_ff @(posedge clk) begin
    if (enable) begin
      code <= s3_near ? {6'd0, s3_near_code} : s3_far_code;
      symbol <= s3_near ? {2'd0, s3_near_symbol} : s3_far_symbol;
    end
  end

endmodule
