// Token emitter
module token_emitter (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_window,
  input  logic [10:0] cfg_width,
  input  logic        cache_off,
  input  logic        image_start,
  input  logic        drain,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_kind,
  input  logic [31:0] cmd_pixel,
  input  logic [12:0] cmd_length,
  input  logic [11:0] cmd_distance,
  input  logic        cmd_last_stripe,
  input  logic        cmd_last_image,
  input  logic        prm_valid,
  output logic        prm_ready,
  input  logic [63:0] prm_token,
  input  logic        histograms_cleared,
  input  logic        update_stall,
  output logic        update_accept,
  output logic        update_literal,
  output logic        update_cache,
  output logic        update_backref,
  output logic [31:0] update_pixel,
  output logic [4:0]  update_index,
  output logic [4:0]  update_length_symbol,
  output logic [5:0]  update_distance_symbol,
  output logic        positions_done,
  output logic [20:0] position_count,
  input  logic        end_valid,
  input  logic [63:0] end_token,
  input  logic        end_last,
  output logic        end_ready,
  output logic [63:0] tok_tdata,
  output logic        tok_tvalid,
  output logic        tok_tlast,
  input  logic        tok_tready,
  output logic        image_done,
  output logic [31:0] token_count,
  output logic        port_idle,
  output logic        busy,
  output logic        finishing,
  output logic        clock_request,
  output logic        port_request
);

  localparam logic [1:0] ALONE = 2'd0;
  localparam logic [1:0] START = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    PARAMETERS,
    COMMANDS,
    FINISH
  } state_t;

  state_t      state;
  logic [5:0]  tiles_per_stripe;
  logic [5:0]  tiles_left;
  logic [3:0]  multiple_step;
  logic [13:0] multiple_sum;
  logic [13:0] multiple [1:8];
  logic        multiples_ready;

  logic        advance;
  logic        pipe_empty;
  logic        cmd_take;
  logic        prm_take;
  logic        end_take;
  logic        out_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        sent;
  logic        sent_last;
  logic        sent_counted;
  logic        drain_held;
  logic        sum_clk;
  logic        count_clk;

  logic        s0_valid;
  logic [1:0]  s0_kind;
  logic [31:0] s0_pixel;
  logic [12:0] s0_length;
  logic [11:0] s0_distance;

  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [31:0] s1_pixel;
  logic [12:0] s1_length;
  logic [11:0] s1_length_minus_one;

  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [31:0] s2_pixel;
  logic [12:0] s2_length;
  logic [4:0]  s2_length_symbol;
  logic [4:0]  s2_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  length_symbol;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [31:0] s3_pixel;
  logic [12:0] s3_length;
  logic [4:0]  s3_length_symbol;
  logic [4:0]  s3_index;
  logic [31:0] cache_entry;

  logic        s4_valid;
  logic [1:0]  s4_kind;
  logic [31:0] s4_pixel;
  logic [12:0] s4_length;
  logic [4:0]  s4_length_symbol;
  logic [4:0]  s4_index;
  logic [31:0] s4_entry;
  logic [12:0] s4_code;
  logic [5:0]  s4_code_symbol;

  logic        s5_valid;
  logic [1:0]  s5_kind;
  logic [31:0] s5_pixel;
  logic [12:0] s5_length;
  logic [4:0]  s5_length_symbol;
  logic [4:0]  s5_index;
  logic        s5_hit;
  logic [12:0] s5_code;
  logic [5:0]  s5_code_symbol;
  logic        s5_token;
  logic [63:0] s5_data;

  // Precompute the width multiples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiple_step <= 4'd9;
    end else if (image_start) begin
      multiple_step <= 4'd1;
    end else if (multiple_step <= 4'd8) begin
      multiple_step <= multiple_step + 4'd1;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (image_start || multiple_step <= 4'd8 || reset_window),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (image_start) begin
      multiple_sum <= {3'd0, cfg_width};
    end else begin
      multiple_sum <= multiple_sum + {3'd0, cfg_width};
    end
  end

  for (genvar k = 1; k <= 8; k++) begin : g_multiple
    logic        multiple_clk;
    logic [13:0] value;

    clock_gate u_multiple_gate (
      .clk         (clk),
      .enable      ((!image_start && multiple_step == 4'(k)) || reset_window),
      .test_enable (scan_en),
      .gated_clk   (multiple_clk)
    );

    always_ff @(posedge multiple_clk) begin
      value <= multiple_sum;
    end

    assign multiple[k] = value;
  end

  assign multiples_ready = multiple_step == 4'd9;

  // Order the streams of the image
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tiles_per_stripe <= 6'd0;
      tiles_left <= 6'd0;
    end else if (image_start) begin
      state <= PARAMETERS;
      tiles_per_stripe <= 6'((12'(cfg_width) + 12'd31) >> 5);
      tiles_left <= 6'((12'(cfg_width) + 12'd31) >> 5);
    end else begin
      case (state)
        PARAMETERS: begin
          if (prm_take) begin
            tiles_left <= tiles_left - 6'd1;
            if (tiles_left == 6'd1) begin
              state <= COMMANDS;
            end
          end
        end
        COMMANDS: begin
          if (cmd_take && cmd_last_image) begin
            state <= FINISH;
          end else if (cmd_take && cmd_last_stripe) begin
            state <= PARAMETERS;
            tiles_left <= tiles_per_stripe;
          end
        end
        FINISH: begin
          if (sent_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pipe_empty = !s0_valid && !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid;
  assign positions_done = state == FINISH && pipe_empty;

  // Register the drain request
  // The request comes from another unit and would otherwise reach every
  // pipeline enable. A token may still start in its first cycle, and
  // port_idle waits for that token too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_held <= 1'b0;
    end else begin
      drain_held <= drain;
    end
  end

  // Move the whole pipeline together
  assign advance = out_ready && !update_stall;
  assign cmd_ready = advance && state == COMMANDS && histograms_cleared && multiples_ready;
  assign cmd_take = cmd_valid && cmd_ready;
  assign prm_ready = state == PARAMETERS && pipe_empty && out_ready;
  assign prm_take = prm_valid && prm_ready;
  assign end_ready = positions_done && out_ready;
  assign end_take = end_valid && end_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      position_count <= 21'd0;
    end else if (cmd_take) begin
      position_count <= position_count + 21'd1;
    end
  end

  // Register the command
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= cmd_take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s0_kind <= cmd_kind;
      s0_pixel <= cmd_pixel;
      s0_length <= cmd_length;
      s0_distance <= cmd_distance;
    end
  end

  // Hash the pixel, map the distance, decode the length
  cache_index u_cache_index (
    .clk    (clk),
    .enable (advance),
    .pixel  (s0_pixel),
    .index  (s2_index)
  );

  plane_code u_plane_code (
    .clk      (clk),
    .enable   (advance),
    .distance (s0_distance),
    .multiple (multiple),
    .code     (s4_code),
    .symbol   (s4_code_symbol)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_kind <= s0_kind;
      s1_pixel <= s0_pixel;
      s1_length <= s0_length;
      s1_length_minus_one <= 12'(s0_length - 13'd1);
    end
  end

  prefix_symbol u_length_symbol (
    .value_minus_one ({1'b0, s1_length_minus_one}),
    .symbol          (length_symbol)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_kind <= s1_kind;
      s2_pixel <= s1_pixel;
      s2_length <= s1_length;
      s2_length_symbol <= length_symbol[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_kind <= s2_kind;
      s3_pixel <= s2_pixel;
      s3_length <= s2_length;
      s3_length_symbol <= s2_length_symbol;
      s3_index <= s2_index;
    end
  end

  // Look up and store every position in the color cache
  // The read and the store share this stage, so the next position sees the
  // store without forwarding.
  color_cache u_color_cache (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (image_start),
    .write  (advance && s3_valid),
    .index  (s3_index),
    .pixel  (s3_pixel),
    .entry  (cache_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_kind <= s3_kind;
      s4_pixel <= s3_pixel;
      s4_length <= s3_length;
      s4_length_symbol <= s3_length_symbol;
      s4_index <= s3_index;
      s4_entry <= cache_entry;
    end
  end

  // Compare with the cache entry
  // With CACHE_OFF set, no position hits, so a hit pixel goes out as a literal.
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_kind <= s4_kind;
      s5_pixel <= s4_pixel;
      s5_length <= s4_length;
      s5_length_symbol <= s4_length_symbol;
      s5_index <= s4_index;
      s5_hit <= s4_entry == s4_pixel && !cache_off;
      s5_code <= s4_code;
      s5_code_symbol <= s4_code_symbol;
    end
  end

  // Format the token and count its symbols
  assign update_accept = advance;
  assign update_literal = s5_valid && s5_kind == ALONE && !s5_hit;
  assign update_cache = s5_valid && s5_kind == ALONE && s5_hit;
  assign update_backref = s5_valid && s5_kind == START;
  assign update_pixel = s5_pixel;
  assign update_index = s5_index;
  assign update_length_symbol = s5_length_symbol;
  assign update_distance_symbol = s5_code_symbol;

  assign s5_token = s5_valid && (s5_kind == ALONE || s5_kind == START);

  always_comb begin
    if (s5_kind == START) begin
      s5_data = {3'd2, 15'd0, s5_code_symbol, 3'd0, s5_length_symbol, 3'd0, s5_code, 3'd0, s5_length};
    end else if (s5_hit) begin
      s5_data = {3'd1, 56'd0, s5_index};
    end else begin
      s5_data = {3'd0, 29'd0, s5_pixel};
    end
  end

  // Merge the three token sources
  always_comb begin
    if (s5_token && advance) begin
      out_valid = 1'b1;
      out_data = s5_data;
      out_last = 1'b0;
    end else if (prm_take) begin
      out_valid = 1'b1;
      out_data = prm_token;
      out_last = 1'b0;
    end else begin
      out_valid = end_take;
      out_data = end_token;
      out_last = end_last;
    end
  end

  // Run the token port on the free-running clock
  // A transfer that the pins complete is then always registered.
  token_output u_token_output (
    .clk        (port_clk),
    .rst_n      (rst_n),
    .drain      (drain_held),
    .in_valid   (out_valid),
    .in_data    (out_data),
    .in_last    (out_last),
    .in_ready   (out_ready),
    .tok_tdata  (tok_tdata),
    .tok_tvalid (tok_tvalid),
    .tok_tlast  (tok_tlast),
    .tok_tready (tok_tready),
    .sent       (sent),
    .sent_last  (sent_last),
    .valid_next (port_request)
  );

  // Count tokens and report the image end
  // The count follows the transfer by one cycle, so that the late tok_tready
  // drives a single register and not the carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      sent_counted <= 1'b0;
    end else begin
      sent_counted <= sent;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sent_counted || image_start || reset_window),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || image_start) begin
      token_count <= 32'd0;
    end else begin
      token_count <= token_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      image_done <= 1'b0;
    end else begin
      image_done <= sent_last && state == FINISH;
      if (image_start) begin
        busy <= 1'b1;
      end else if (sent_last) begin
        busy <= 1'b0;
      end
    end
  end

  assign port_idle = drain && drain_held && !tok_tvalid;

  // Mark the end of the image, in which the code builder runs
  assign finishing = state == FINISH;

  // Ask for the engine clock while an image, a token or a drain change is in flight
  // The token port runs on the free-running clock, and a token it holds can
  // leave in any cycle, which sent_counted must then see.
  assign clock_request = busy || image_done || tok_tvalid || sent_counted || drain != drain_held;

endmodule
