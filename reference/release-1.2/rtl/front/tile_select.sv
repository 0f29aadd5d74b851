// Tile parameter choice and parameter tokens
module tile_select #(
  parameter int MULTIPLIER_CANDIDATES = 4,
  localparam int FIELDS = 14 + 3 * MULTIPLIER_CANDIDATES
) (
  input  logic                 clk,
  input  logic                 analysis_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 reset_window,
  input  logic [5:0]           tile_count,
  input  logic [15:0]          stripe,

  input  logic                 select_start,
  output logic                 select_done,

  output logic                 readback_request,
  output logic [4:0]           readback_tile,
  input  logic                 readback_done,
  input  logic [13*FIELDS-1:0] costs,

  input  logic [4:0]           tile_s3,
  input  logic                 zero_centres_s3,
  output logic [27:0]          parameters_s4,

  output logic                 prm_valid,
  input  logic                 prm_ready,
  output logic [63:0]          prm_token
);

  localparam logic signed [7:0] OFFSET [0:7] = '{8'sd0, 8'sd8, -8'sd8, 8'sd16, -8'sd16, 8'sd24, -8'sd24, 8'sd32};

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    WAIT,
    SCAN,
    FINISH,
    OFFER
  } state_t;

  state_t      state;
  logic [4:0]  tile;
  logic [3:0]  step;
  logic        first_stripe;
  logic [27:0] parameter_file [0:31];
  logic [27:0] read_data;
  logic [23:0] centres;
  logic [27:0] chosen;
  logic [12:0] best_cost [0:3];
  logic [3:0]  best_index [0:3];
  logic [12:0] step_cost [0:3];
  logic        step_valid [0:3];
  logic signed [8:0] shifted [0:2];
  logic        centres_clk;
  logic        chosen_clk;

  // Read the parameter file for the pixel pipeline or the scan
  assign read_data = parameter_file[state == IDLE ? tile_s3 : tile];

  always_ff @(posedge clk) begin
    parameters_s4 <= zero_centres_s3 ? {read_data[27:24], 24'd0} : read_data;
  end

  // Write the chosen parameters of a tile into its entry
  for (genvar k = 0; k < 32; k++) begin : g_entry
    logic        entry_clk;
    logic [27:0] entry;

    clock_gate u_entry_gate (
      .clk         (analysis_clk),
      .enable      ((state == OFFER && tile == 5'(k)) || reset_window),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= chosen;
    end

    assign parameter_file[k] = entry;
  end

  // Pick the costs of this scan step
  // Row 0 walks the 14 predictor costs, rows 1 to 3 the candidates of each
  // coefficient.
  always_comb begin
    step_cost[0]  = '0;
    step_valid[0] = 1'b1;
    for (int m = 0; m < 14; m++) begin
      if (step == 4'(m)) begin
        step_cost[0] = costs[13*m +: 13];
      end
    end
    for (int c = 0; c < 3; c++) begin
      step_cost[c+1]  = '0;
      step_valid[c+1] = step < 4'(MULTIPLIER_CANDIDATES);
      for (int k = 0; k < MULTIPLIER_CANDIDATES; k++) begin
        if (step == 4'(k)) begin
          step_cost[c+1] = costs[13*(14 + c*MULTIPLIER_CANDIDATES + k) +: 13];
        end
      end
    end
  end

  // Step through the tiles
  always_ff @(posedge analysis_clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      tile             <= '0;
      step             <= '0;
      first_stripe     <= 1'b0;
      readback_request <= 1'b0;
      select_done      <= 1'b0;
    end else begin
      readback_request <= 1'b0;
      select_done      <= 1'b0;
      case (state)
        IDLE: begin
          if (select_start) begin
            state        <= FETCH;
            tile         <= '0;
            first_stripe <= stripe == 16'd0;
          end
        end
        FETCH: begin
          state            <= WAIT;
          readback_request <= 1'b1;
        end
        WAIT: begin
          step <= '0;
          if (readback_done) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          step <= step + 4'd1;
          if (step == 4'd13) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= OFFER;
        end
        OFFER: begin
          if (prm_ready) begin
            if (tile == 5'(tile_count - 6'd1)) begin
              state       <= IDLE;
              select_done <= 1'b1;
            end else begin
              state <= FETCH;
              tile  <= tile + 5'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign readback_tile = tile;

  // Keep the previous stripe's multipliers of this tile as centres
  clock_gate u_centres_gate (
    .clk         (analysis_clk),
    .enable      (state == FETCH || reset_window),
    .test_enable (scan_en),
    .gated_clk   (centres_clk)
  );

  always_ff @(posedge centres_clk) begin
    centres <= first_stripe ? 24'd0 : read_data[23:0];
  end

  // Keep the least cost of each row, the lower index on a tie
  always_ff @(posedge analysis_clk) begin
    if (state == SCAN) begin
      for (int r = 0; r < 4; r++) begin
        if (step_valid[r] && (step == 4'd0 || step_cost[r] < best_cost[r])) begin
          best_cost[r]  <= step_cost[r];
          best_index[r] <= step;
        end
      end
    end
  end

  // Turn the chosen candidates into multipliers
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      shifted[c] = 9'(signed'(centres[(2-c)*8 +: 8])) + 9'(OFFSET[best_index[c+1][2:0]]);
    end
  end

  clock_gate u_chosen_gate (
    .clk         (analysis_clk),
    .enable      (state == FINISH || reset_window),
    .test_enable (scan_en),
    .gated_clk   (chosen_clk)
  );

  always_ff @(posedge chosen_clk) begin
    chosen[27:24] <= best_index[0];
    for (int c = 0; c < 3; c++) begin
      if (shifted[c] < -9'sd128) begin
        chosen[(2-c)*8 +: 8] <= 8'h80;
      end else if (shifted[c] > 9'sd127) begin
        chosen[(2-c)*8 +: 8] <= 8'h7f;
      end else begin
        chosen[(2-c)*8 +: 8] <= shifted[c][7:0];
      end
    end
  end

  // Offer the parameter token
  assign prm_valid = state == OFFER;
  assign prm_token = {3'd3, 8'd0, tile, stripe, 4'd0, chosen};

endmodule
