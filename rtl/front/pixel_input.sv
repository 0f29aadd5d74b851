// Pixel stream input and pass sequencing
module pixel_input (
  input  logic         clk,
  input  logic         port_clk,
  input  logic         config_clk,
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
  output logic         ready_next,
  output logic         stream_error,
  output logic         match_pass,

  input  logic         flush_done,
  input  logic         select_done,
  input  logic         residual_credit,
  output logic         analysis_start,
  output logic         select_start,
  output logic         image_active,
  output logic         analysis_pass,

  output logic         pixel_waiting,
  output logic [1:0]   rowbuf_use,
  output logic         issue,
  output logic [31:0]  issue_green,
  output logic [10:0]  issue_x,
  output logic [15:0]  issue_stripe,
  output logic         issue_match,
  output logic         issue_first_stripe,
  output logic         issue_stripe_row_zero,
  output logic         issue_column_last,
  output logic         issue_segment_last,
  output logic         issue_pass_last,
  output logic         issue_image_last
);

  typedef enum logic [2:0] {
    IDLE,
    ANALYSIS,
    FLUSH,
    SELECT,
    MATCH
  } phase_t;

  logic [20:0]  height_less_one;
  logic [10:0]  width_less_one;
  logic [10:0]  width_less_two;
  logic [15:0]  stripe_before_final;
  logic [4:0]   final_row;

  logic [2:0]   setup_step;
  logic [15:0]  final_pixels;
  logic [15:0]  width_shifted;
  logic [5:0]   rows_left;
  logic [12:0]  full_last_beat;
  logic [12:0]  final_last_beat;

  logic         accept_active;
  logic         accept_match;
  logic         accept_final;
  logic [15:0]  accept_stripe;
  logic [12:0]  beats_left;
  logic         first_beat;
  logic         beat_in;
  logic         beat_last;
  logic         beat_image_last;

  logic [31:0]  issue_pixel;
  logic [127:0] slot_data [0:1];
  logic         setup_clk;
  logic         final_clk;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   slot_count;
  logic         slot_pop;
  logic [1:0]   slot_count_next;
  logic         analysis_hold;
  logic         analysis_hold_next;

  phase_t       phase;
  logic [10:0]  column;
  logic [4:0]   row;
  logic [15:0]  stripe;
  logic [1:0]   lane;
  logic         column_last;
  logic         stripe_final;
  logic         row_last;
  logic         segment_last;
  logic         pass_last;
  logic         pixel_ready;
  logic         pixel_allowed;

  assign height_less_one = cfg_height - 21'd1;

  // Capture image constants
  always_ff @(posedge config_clk) begin
    width_less_one      <= cfg_width - 11'd1;
    width_less_two      <= cfg_width - 11'd2;
    stripe_before_final <= height_less_one[20:5] - 16'd1;
    final_row           <= height_less_one[4:0];
    full_last_beat      <= 13'({cfg_width, 3'b000} - 14'd1);
  end

  // Multiply the width by the rows of the last stripe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_step <= 3'd7;
    end else if (image_start) begin
      setup_step <= 3'd0;
    end else if (setup_step != 3'd7) begin
      setup_step <= setup_step + 3'd1;
    end
  end

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (image_start || setup_step < 3'd6 || reset_window),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (image_start) begin
      final_pixels  <= '0;
      width_shifted <= {5'd0, cfg_width};
      rows_left     <= {1'b0, height_less_one[4:0]} + 6'd1;
    end else begin
      if (rows_left[0]) begin
        final_pixels <= final_pixels + width_shifted;
      end
      width_shifted <= width_shifted << 1;
      rows_left     <= rows_left >> 1;
    end
  end

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (setup_step == 3'd6 || reset_window),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_last_beat <= 13'((final_pixels - 16'd1) >> 2);
  end

  // Count down the beats of each pass
  always_ff @(posedge clk) begin
    if (setup_step == 3'd6) begin
      beats_left <= accept_final ? 13'((final_pixels - 16'd1) >> 2) : full_last_beat;
    end else if (beat_in) begin
      if (!beat_last) begin
        beats_left <= beats_left - 13'd1;
      end else if (!accept_match) begin
        beats_left <= accept_final ? final_last_beat : full_last_beat;
      end else begin
        beats_left <= accept_stripe == stripe_before_final ? final_last_beat : full_last_beat;
      end
    end
  end

  // Accept beats and check their flags
  assign beat_in         = pix_tvalid && pix_tready;
  assign beat_last       = beats_left == 13'd0;
  assign beat_image_last = beat_last && accept_match && accept_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_active <= 1'b0;
      accept_match  <= 1'b0;
      accept_final  <= 1'b0;
      accept_stripe <= '0;
      first_beat    <= 1'b0;
      stream_error  <= 1'b0;
    end else if (image_start) begin
      accept_active <= 1'b1;
      accept_match  <= 1'b0;
      accept_final  <= height_less_one[20:5] == 16'd0;
      accept_stripe <= '0;
      first_beat    <= 1'b1;
      stream_error  <= 1'b0;
    end else begin
      stream_error <= beat_in && (pix_tlast != beat_last || pix_tuser != first_beat);
      if (beat_in) begin
        first_beat <= 1'b0;
        if (beat_last) begin
          accept_match <= !accept_match;
          if (accept_match) begin
            if (accept_final) begin
              accept_active <= 1'b0;
            end
            accept_stripe <= accept_stripe + 16'd1;
            accept_final  <= accept_stripe == stripe_before_final;
          end
        end
      end
    end
  end

  assign match_pass = accept_active && accept_match;

  // Ready can only rise at the next edge while beats are accepted
  assign ready_next = accept_active;

  // Hold beats in two slots
  // The free slot samples the bus on every cycle, so pix_tvalid steers only
  // the slot pointers and not the enables of 128 registers. The slots stay on
  // the free-running clock without a gate of their own, as every stream port
  // register does. They hold the beat as it came, and green is subtracted
  // from the one pixel that leaves, to keep the adders off the port path.
  always_ff @(posedge port_clk) begin
    if (slot_count != 2'd2) begin
      slot_data[write_slot] <= pix_tdata;
    end
  end

  assign slot_pop        = issue && (lane == 2'd3 || pass_last);
  assign slot_count_next = slot_count + {1'b0, beat_in} - {1'b0, slot_pop};

  // Hold back the next analysis pass
  // Its first beat is taken only once the match pass before it has issued its
  // last pixel. That tail waits on the search, and a beat taken early would
  // leave the pass stalled right after its first beat.
  assign analysis_hold_next = (analysis_hold || (beat_in && beat_last && accept_match))
                              && !(issue && pass_last && phase == MATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      analysis_hold <= 1'b0;
    end else if (image_start) begin
      analysis_hold <= 1'b0;
    end else begin
      analysis_hold <= analysis_hold_next;
    end
  end

  // Register the ready output from the slot count after this cycle
  // The skid buffer runs on the free-running port clock, so that a transfer
  // that the pins complete is always taken.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      slot_count <= '0;
      pix_tready <= 1'b0;
    end else if (image_start) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      slot_count <= '0;
      pix_tready <= 1'b0;
    end else begin
      if (beat_in) begin
        write_slot <= !write_slot;
      end
      if (slot_pop) begin
        read_slot <= !read_slot;
      end
      slot_count <= slot_count_next;
      pix_tready <= accept_active && !(beat_in && beat_image_last) && setup_step == 3'd7 && !drain
                    && slot_count_next != 2'd2 && !analysis_hold_next;
    end
  end

  // Issue pixels
  assign row_last      = row == (stripe_final ? final_row : 5'd31);
  assign segment_last  = column[4:0] == 5'd31 || column_last;
  assign pass_last     = column_last && row_last;
  assign pixel_ready   = slot_count != 2'd0 && (phase == ANALYSIS || phase == MATCH);
  assign pixel_allowed = phase != MATCH || residual_credit;
  assign issue         = pixel_ready && pixel_allowed;
  assign pixel_waiting = slot_count != 2'd0;

  // Decide a cycle early which row buffers the next pixel can use
  // A pixel at lane 2 or 3, at column 0 or at the end of its row touches a
  // word. The line buffer of the stripe's parity takes the writes and every
  // read but those of row 0, which read the other buffer. A new stripe starts
  // at row 0, so the parity only counts where the row is not 0.
  logic       word_after;
  logic       row_zero_after;
  logic [1:0] use_after;

  assign word_after     = column_last || (column[1] != column[0]) || column == width_less_two;
  assign row_zero_after = column_last ? row_last : row == 5'd0;
  assign use_after      = word_after ? {!stripe[0] || row_zero_after, stripe[0] || row_zero_after} : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      rowbuf_use <= 2'b11;
    end else if (issue) begin
      rowbuf_use <= use_after;
    end
  end

  assign issue_pixel           = slot_data[read_slot][lane*32 +: 32];
  assign issue_green           = {issue_pixel[31:24], issue_pixel[23:16] - issue_pixel[15:8], issue_pixel[15:8],
                                  issue_pixel[7:0] - issue_pixel[15:8]};
  assign issue_x               = column;
  assign issue_stripe          = stripe;
  assign issue_match           = phase == MATCH;
  assign issue_first_stripe    = stripe == 16'd0;
  assign issue_stripe_row_zero = row == 5'd0;
  assign issue_column_last     = column_last;
  assign issue_segment_last    = segment_last;
  assign issue_pass_last       = pass_last;
  assign issue_image_last      = pass_last && stripe_final;
  assign image_active          = phase != IDLE;

  // Step the position and the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= IDLE;
      analysis_pass  <= 1'b0;
      column         <= '0;
      row            <= '0;
      stripe         <= '0;
      lane           <= '0;
      column_last    <= 1'b0;
      stripe_final   <= 1'b0;
      analysis_start <= 1'b0;
      select_start   <= 1'b0;
    end else if (image_start) begin
      phase          <= ANALYSIS;
      analysis_pass  <= 1'b1;
      column         <= '0;
      row            <= '0;
      stripe         <= '0;
      lane           <= '0;
      column_last    <= cfg_width == 11'd1;
      stripe_final   <= height_less_one[20:5] == 16'd0;
      analysis_start <= 1'b1;
      select_start   <= 1'b0;
    end else begin
      analysis_start <= 1'b0;
      select_start   <= 1'b0;

      if (issue) begin
        lane <= pass_last ? 2'd0 : lane + 2'd1;
        if (column_last) begin
          column      <= '0;
          column_last <= width_less_one == 11'd0;
          row         <= row_last ? 5'd0 : row + 5'd1;
        end else begin
          column      <= column + 11'd1;
          column_last <= column == width_less_two;
        end
      end

      case (phase)
        ANALYSIS: begin
          if (issue && pass_last) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_done) begin
            phase        <= SELECT;
            select_start <= 1'b1;
          end
        end
        SELECT: begin
          if (select_done) begin
            phase         <= MATCH;
            analysis_pass <= 1'b0;
          end
        end
        MATCH: begin
          if (issue && pass_last) begin
            if (stripe_final) begin
              phase <= IDLE;
            end else begin
              phase          <= ANALYSIS;
              analysis_pass  <= 1'b1;
              stripe         <= stripe + 16'd1;
              stripe_final   <= stripe == stripe_before_final;
              analysis_start <= 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
