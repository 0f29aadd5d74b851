// Predictor costs and tile cost accumulation
module tile_analysis #(
  parameter int MULTIPLIER_CANDIDATES = 4,
  localparam int FIELDS = 14 + 3 * MULTIPLIER_CANDIDATES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              reset_window,
  input  logic [5:0]                        tile_count,

  input  logic [31:0]                       pixel_s4,
  input  logic [447:0]                      predictions_s4,
  output logic [447:0]                      residuals_s4,

  input  logic                              accumulate_s6,
  input  logic                              segment_last_s6,
  input  logic                              predictor_add,
  input  logic                              predictor_last_tile,
  input  logic                              candidate_add,
  input  logic                              candidate_last_tile,
  input  logic                              candidate_pass_last,
  input  logic [27*MULTIPLIER_CANDIDATES-1:0] candidate_sums,

  input  logic                              analysis_start,
  output logic                              flush_done,

  input  logic                              readback_request,
  input  logic [4:0]                        readback_tile,
  output logic                              readback_done,
  output logic [13*FIELDS-1:0]              costs,

  output logic                              cost_clk_on,
  output logic                              cost_ce,
  output logic                              cost_we,
  output logic [5:0]                        cost_addr,
  output logic [255:0]                      cost_wdata,
  input  logic [255:0]                      cost_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    READ0,
    READ1,
    ARMED,
    WRITE0,
    WRITE1
  } state_t;

  logic [3:0]  bits_s5 [0:13][0:3];
  logic [3:0]  cost_s6 [0:13];
  logic [8:0]  segment_sum [0:13];
  logic        restart;
  logic [12:0] total [0:FIELDS-1];
  logic [12:0] last_total [0:FIELDS-1];

  state_t      state;
  logic [4:0]  tile;
  logic        first_row;
  logic        pass_end;
  logic        write_last;
  logic        readback;
  logic        capture0;
  logic        capture1;
  logic [4:0]  tile_last;
  logic [4:0]  tile_before_last;
  logic [255:0] word0;
  logic [255:0] word1;
  logic        segment_clk;
  logic [2:0]  total_enable;
  logic [2:0]  total_clk;
  logic [1:0]  last_enable;
  logic [1:0]  last_clk;

  function automatic logic [12:0] saturate(input logic [12:0] sum, input logic [8:0] addend);
    logic [13:0] wide;
    wide = {1'b0, sum} + {5'd0, addend};
    return wide[13] ? 13'h1fff : wide[12:0];
  endfunction

  // Subtract the prediction of every mode
  generate
    for (genvar m = 0; m < 14; m++) begin : g_mode
      for (genvar c = 0; c < 4; c++) begin : g_channel
        logic [3:0] length;

        assign residuals_s4[m*32 + c*8 +: 8] = pixel_s4[c*8 +: 8] - predictions_s4[m*32 + c*8 +: 8];

        magnitude_bits u_bits (
          .value  (residuals_s4[m*32 + c*8 +: 8]),
          .length (length)
        );

        always_ff @(posedge clk) begin
          bits_s5[m][c] <= length;
        end
      end
    end
  endgenerate

  // Add the channel lengths of each mode
  always_ff @(posedge clk) begin
    for (int m = 0; m < 14; m++) begin
      cost_s6[m] <= 4'(({2'd0, bits_s5[m][0]} + {2'd0, bits_s5[m][1]} + {2'd0, bits_s5[m][2]}
                        + {2'd0, bits_s5[m][3]}) >> 2);
    end
  end

  // Sum over the row segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (analysis_start) begin
      restart <= 1'b1;
    end else if (accumulate_s6) begin
      restart <= segment_last_s6;
    end
  end

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (accumulate_s6 || reset_window),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    for (int m = 0; m < 14; m++) begin
      segment_sum[m] <= (restart ? 9'd0 : segment_sum[m]) + {5'd0, cost_s6[m]};
    end
  end

  // Sequence the flushes of the tile-cost macro
  // Each tile but the last is read and written back once per segment. That
  // takes the macro four cycles and needs the ends of these segments at least
  // eight cycles apart, which full tiles always are. The last tile, which can
  // be a single pixel wide, keeps its totals in a second bank of registers for
  // the whole pass and is written once at its end.
  assign tile_last        = 5'(tile_count - 6'd1);
  assign tile_before_last = 5'(tile_count - 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      tile          <= '0;
      first_row     <= 1'b0;
      pass_end      <= 1'b0;
      write_last    <= 1'b0;
      readback      <= 1'b0;
      capture0      <= 1'b0;
      capture1      <= 1'b0;
      flush_done    <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      capture0      <= state == READ0;
      capture1      <= state == READ1;
      flush_done    <= 1'b0;
      readback_done <= capture1 && readback;

      if (analysis_start) begin
        state      <= CLEAR;
        tile       <= '0;
        first_row  <= 1'b1;
        pass_end   <= 1'b0;
        write_last <= 1'b0;
        readback   <= 1'b0;
      end else begin
        if (candidate_add && candidate_last_tile && candidate_pass_last) begin
          pass_end <= 1'b1;
        end

        case (state)
          IDLE: begin
            if (readback_request) begin
              state    <= READ0;
              tile     <= readback_tile;
              readback <= 1'b1;
            end
          end
          CLEAR: begin
            state <= ARMED;
          end
          READ0: begin
            state <= READ1;
          end
          READ1: begin
            state <= readback ? IDLE : ARMED;
          end
          ARMED: begin
            if (candidate_add && !candidate_last_tile) begin
              state <= WRITE0;
            end else if (pass_end || (candidate_add && candidate_pass_last)) begin
              state      <= WRITE0;
              tile       <= tile_last;
              write_last <= 1'b1;
            end
          end
          WRITE0: begin
            state <= WRITE1;
          end
          WRITE1: begin
            if (write_last) begin
              state      <= IDLE;
              write_last <= 1'b0;
              flush_done <= 1'b1;
            end else if (tile == tile_before_last) begin
              state     <= READ0;
              tile      <= '0;
              first_row <= 1'b0;
            end else begin
              state <= first_row ? CLEAR : READ0;
              tile  <= tile + 5'd1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Check that no segment of the other tiles lands during a flush
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(predictor_add && !predictor_last_tile) || state == ARMED);
      assert (!(candidate_add && !candidate_last_tile) || (state == ARMED && !capture1));
    end
  end

  // Gate the totals by group of fields
  // Group 0 holds the predictor costs, group 1 the candidate costs of the
  // first word and group 2 those of the second word.
  assign total_enable[0] = state == CLEAR || capture0 || (predictor_add && !predictor_last_tile);
  assign total_enable[1] = state == CLEAR || capture0 || (candidate_add && !candidate_last_tile);
  assign total_enable[2] = state == CLEAR || capture1 || (candidate_add && !candidate_last_tile);
  assign last_enable[0]  = analysis_start || (predictor_add && predictor_last_tile);
  assign last_enable[1]  = analysis_start || (candidate_add && candidate_last_tile);

  for (genvar g = 0; g < 3; g++) begin : g_total_gate
    if (g < 2 || FIELDS > 19) begin : g_used
      clock_gate u_gate (
        .clk         (clk),
        .enable      (total_enable[g] || reset_window),
        .test_enable (scan_en),
        .gated_clk   (total_clk[g])
      );
    end else begin : g_unused
      assign total_clk[g] = 1'b0;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_last_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (last_enable[g] || reset_window),
      .test_enable (scan_en),
      .gated_clk   (last_clk[g])
    );
  end

  // Load, add and clear the tile totals
  // Each bank has its own adders. A shared adder would put the bank flag,
  // which fans out to every field, in front of the carry chains.
  generate
    for (genvar i = 0; i < FIELDS; i++) begin : g_field
      localparam int GROUP = i < 14 ? 0 : (i < 19 ? 1 : 2);

      logic        load;
      logic [8:0]  addend;
      logic [12:0] field_total;
      logic [12:0] field_last_total;

      if (i < 14) begin : g_predictor
        assign addend = segment_sum[i];
      end else begin : g_candidate
        assign addend = candidate_sums[9*(i - 14) +: 9];
      end

      assign load = i < 19 ? capture0 : capture1;

      always_ff @(posedge total_clk[GROUP]) begin
        if (state == CLEAR) begin
          field_total <= '0;
        end else if (load) begin
          field_total <= cost_rdata[13*(i % 19) +: 13];
        end else begin
          field_total <= saturate(field_total, addend);
        end
      end

      always_ff @(posedge last_clk[GROUP == 0 ? 0 : 1]) begin
        if (analysis_start) begin
          field_last_total <= '0;
        end else begin
          field_last_total <= saturate(field_last_total, addend);
        end
      end

      assign total[i]      = field_total;
      assign last_total[i] = field_last_total;

      assign costs[13*i +: 13] = total[i];
    end
  endgenerate

  // Pack the two words of a tile
  always_comb begin
    word0 = '0;
    word1 = '0;
    for (int i = 0; i < FIELDS; i++) begin
      if (i < 19) begin
        word0[13*i +: 13] = write_last ? last_total[i] : total[i];
      end else begin
        word1[13*(i % 19) +: 13] = write_last ? last_total[i] : total[i];
      end
    end
  end

  assign cost_ce    = state == READ0 || state == READ1 || state == WRITE0 || state == WRITE1;
  assign cost_we    = state == WRITE0 || state == WRITE1;
  assign cost_addr  = {tile, state == READ1 || state == WRITE1};
  assign cost_wdata = state == WRITE1 ? word1 : word0;

  // Open the macro gate from two state bits
  // They are 1 in the four macro states and in CLEAR, which lasts one cycle.
  assign cost_clk_on = state[0] || state[1];

endmodule
