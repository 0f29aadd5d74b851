// Match compare and decision
module match_compare
  import search_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         image_start,

  input  logic         in_valid,
  input  logic [31:0]  in_pixel,
  input  logic         in_equal,
  input  logic         in_last_stripe,
  input  logic         in_last_image,
  input  logic         end_valid,
  input  logic         insert,
  input  logic [12:0]  insert_pos,
  input  logic [7:0]   walk_done,
  input  logic [2:0]   walk_count [8],
  output logic [12:0]  base,
  output logic [12:0]  front,
  output logic         front_step,

  input  logic         cmp_valid,
  input  logic [2:0]   cmp_kind,
  input  logic [12:0]  cmp_pos,
  input  logic [11:0]  cmp_distance,
  input  logic [2:0]   cmp_near,
  input  logic [1:0]   cmp_flags,
  input  logic [255:0] cmp_pixels,
  output logic         cmp_ready,
  input  logic         next_valid,
  input  logic [12:0]  next_pos,

  output logic         extending,
  output logic         ext_valid,
  output logic [12:0]  ext_pos,
  output logic [11:0]  ext_source,
  output logic         ext_read,
  input  logic         ext_taken,

  input  logic [5:0]   head_time [8],
  input  logic [7:0]   waited,
  output logic         rec_valid,
  output logic         rec_match,
  output logic [12:0]  rec_length,
  output logic [11:0]  rec_distance,
  output logic         rec_last_stripe,
  output logic         rec_last_image,
  output logic         rec_contended,
  output logic [5:0]   rec_time,
  input  logic         rec_ready,

  output logic [7:0]   contended,
  output logic         active
);

  localparam int unsigned SLOTS = 15;

  // Lookahead pixels from the base position on
  logic [31:0] ahead_pixel [SLOTS];
  logic        ahead_equal [SLOTS];
  logic        ahead_last_stripe [SLOTS];
  logic        ahead_last_image [SLOTS];
  logic [4:0]  fill;
  logic        shift;
  logic        want_shift;
  logic [4:0]  slot;

  assign slot = fill - 5'(shift);

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      base <= '0;
      fill <= '0;
    end else begin
      if (shift)
        base <= base + 13'd1;
      fill <= fill + 5'(in_valid) - 5'(shift);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (in_valid && slot == 5'(i)) begin
        ahead_pixel[i]       <= in_pixel;
        ahead_equal[i]       <= in_equal;
        ahead_last_stripe[i] <= in_last_stripe;
        ahead_last_image[i]  <= in_last_image;
      end else if (shift && i < SLOTS - 1) begin
        ahead_pixel[i]       <= ahead_pixel[i + 1];
        ahead_equal[i]       <= ahead_equal[i + 1];
        ahead_last_stripe[i] <= ahead_last_stripe[i + 1];
        ahead_last_image[i]  <= ahead_last_image[i + 1];
      end
    end
  end

  // Run length and stripe end at the base
  logic [3:0] run;
  logic       end_here;
  logic       end_image;
  logic [7:0] equal_left;
  logic       ahead_ready;

  always_comb begin
    run       = 4'd8;
    end_here  = 1'b0;
    end_image = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (ahead_last_stripe[k] && fill > 5'(k)) begin
        run       = 4'(k + 1);
        end_here  = 1'b1;
        end_image = ahead_last_image[k];
      end
    end
    for (int k = 0; k < 8; k++)
      equal_left[k] = ahead_equal[k];
  end

  assign ahead_ready = (fill >= 5'd8) || (end_valid && fill != 5'd0);

  // Stage 3: compare eight pixels against the lookahead
  logic        s3_valid;
  logic        s3_take;
  logic        cmp_dead;
  logic        cmp_needs;
  logic        cmp_go;
  logic [7:0]  equal;

  assign cmp_dead  = (cmp_kind != KIND_EXT) && near_earlier(cmp_pos, front);
  assign cmp_needs = !cmp_dead;
  assign cmp_go    = cmp_valid && (!s3_valid || s3_take) && (!cmp_needs || (cmp_pos[5:0] == base[5:0] && ahead_ready));
  assign cmp_ready = cmp_go;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [31:0] reference;
      reference = cmp_pixels[32*k +: 32];
      for (int d = 1; d < 8; d++) begin
        if (cmp_near == 3'(d) && k >= d)
          reference = ahead_pixel[k - d];
      end
      equal[k] = reference == ahead_pixel[k];
    end
    if (cmp_kind == KIND_EXT && !cmp_flags[0])
      equal = equal_left;
  end

  // Move on as the last entry of a position leaves, so the next one needs no wait
  assign want_shift = earlier(base, front)
                   || (cmp_valid && cmp_needs && near_earlier(base, cmp_pos))
                   || (cmp_go && next_valid && near_earlier(base, next_pos));
  assign shift = want_shift && (fill != 5'd0) && !(cmp_valid && cmp_needs && cmp_pos[5:0] == base[5:0] && !cmp_go);

  logic [2:0]  s3_kind;
  logic [12:0] s3_pos;
  logic [11:0] s3_distance;
  logic [1:0]  s3_flags;
  logic [3:0]  s3_main;
  logic [3:0]  s3_left;
  logic [3:0]  s3_run;
  logic        s3_end_here;
  logic        s3_end_image;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      s3_valid <= 1'b0;
    else if (cmp_go)
      s3_valid <= !cmp_dead;
    else if (s3_take)
      s3_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmp_go) begin
      s3_kind      <= cmp_kind;
      s3_pos       <= cmp_pos;
      s3_distance  <= cmp_distance;
      s3_flags     <= cmp_flags;
      s3_main      <= match_length(equal, run);
      s3_left      <= match_length(equal_left, run);
      s3_run       <= run;
      s3_end_here  <= end_here;
      s3_end_image <= end_image;
    end
  end

  // Walks that have ended, by position
  logic [7:0] walked;
  logic [2:0] walked_count [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (insert && insert_pos[2:0] == 3'(i)) begin
        walked[i] <= 1'b0;
      end else if (walk_done[i]) begin
        walked[i]       <= 1'b1;
        walked_count[i] <= walk_count[i];
      end
    end
  end

  // Stage 4: choose the match of each searched position
  logic        open;
  logic [12:0] open_pos;
  logic [2:0]  checked;
  logic [3:0]  open_run;
  logic        open_end_here;
  logic        open_end_image;
  logic [3:0]  best_length;
  logic [11:0] best_distance;
  logic [12:0] ext_start;
  logic [12:0] ext_total;
  logic [11:0] ext_distance;

  logic        s3_dead;
  logic        live;
  logic        is_start;
  logic        is_chain;
  logic        is_ext;
  logic [3:0]  length_main;
  logic [3:0]  length_left;
  logic        left_hit;
  logic        main_hit;
  logic        hit;
  logic [11:0] hit_distance;
  logic [12:0] total;
  logic        go_on;

  // Finish a position whose walk ended after its last candidate before taking the next entry
  logic pending;

  assign pending      = open && walked[open_pos[2:0]] && (walked_count[open_pos[2:0]] == checked);
  assign s3_dead      = (s3_kind != KIND_EXT) && near_earlier(s3_pos, front);
  assign live         = s3_valid && !s3_dead && rec_ready && !pending;
  assign s3_take      = s3_valid && (s3_dead || (rec_ready && !pending));
  assign is_start     = live && s3_kind == KIND_START;
  assign is_chain     = live && s3_kind == KIND_CHAIN;
  assign is_ext       = live && s3_kind == KIND_EXT;
  assign length_main  = s3_main;
  assign length_left  = s3_flags[1] ? s3_left : 4'd0;
  assign left_hit     = is_start && s3_flags[1] && (length_left == s3_run);
  assign main_hit     = ((is_start && s3_flags[0]) || is_chain) && (length_main == s3_run);
  assign hit          = left_hit || main_hit;
  assign hit_distance = left_hit ? 12'd1 : s3_distance;
  assign total        = ext_total + 13'(length_main);
  assign go_on        = (length_main == 4'd8) && !s3_end_here && (total != 13'd4096);

  // State of the position after this cycle's entry
  logic        now_open;
  logic [12:0] now_pos;
  logic [2:0]  now_checked;
  logic [3:0]  now_run;
  logic        now_end_here;
  logic        now_end_image;
  logic [3:0]  now_length;
  logic [11:0] now_distance;
  logic        counted;
  logic        finish;

  always_comb begin
    now_open      = open;
    now_pos       = open_pos;
    now_checked   = checked;
    now_run       = open_run;
    now_end_here  = open_end_here;
    now_end_image = open_end_image;
    now_length    = best_length;
    now_distance  = best_distance;
    if (is_start) begin
      now_open      = 1'b1;
      now_pos       = s3_pos;
      now_checked   = '0;
      now_run       = s3_run;
      now_end_here  = s3_end_here;
      now_end_image = s3_end_image;
      now_length    = length_left;
      now_distance  = 12'd1;
      if (s3_flags[0] && length_main > length_left) begin
        now_length   = length_main;
        now_distance = s3_distance;
      end
    end else if (is_chain) begin
      now_checked = checked + 3'd1;
      if (length_main > best_length) begin
        now_length   = length_main;
        now_distance = s3_distance;
      end
    end
    if (hit) begin
      now_length   = s3_run;
      now_distance = hit_distance;
    end
  end

  // Look up both possible positions at once
  logic start_counted;
  logic open_counted;

  assign start_counted = walked[s3_pos[2:0]] && (walked_count[s3_pos[2:0]] == 3'd0);
  assign open_counted  = walked[open_pos[2:0]] && (walked_count[open_pos[2:0]] == now_checked);
  assign counted       = is_start ? start_counted : (open && open_counted);
  assign finish  = now_open && rec_ready && (hit || counted);

  logic start_ext;
  logic ext_done;

  assign start_ext = finish && hit && (now_run == 4'd8) && !now_end_here;
  assign ext_done  = is_ext && !go_on;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      open <= 1'b0;
    end else begin
      open <= now_open && !finish;
    end
  end

  always_ff @(posedge clk) begin
    open_pos       <= now_pos;
    checked        <= now_checked;
    open_run       <= now_run;
    open_end_here  <= now_end_here;
    open_end_image <= now_end_image;
    best_length    <= now_length;
    best_distance  <= now_distance;
  end

  // Every decision moves the front, and so does an extension that gains pixels
  assign front_step = finish || (is_ext && length_main != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      front     <= '0;
      extending <= 1'b0;
      ext_valid <= 1'b0;
    end else begin
      if (ext_taken)
        ext_valid <= 1'b0;
      if (start_ext) begin
        front     <= now_pos + 13'd8;
        extending <= 1'b1;
        ext_valid <= 1'b1;
      end else if (is_ext) begin
        if (go_on) begin
          front     <= front + 13'd8;
          ext_valid <= 1'b1;
        end else begin
          front     <= ext_start + total;
          extending <= 1'b0;
        end
      end else if (finish) begin
        front <= now_pos + ((now_length >= 4'd3) ? 13'(now_length) : 13'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_ext) begin
      ext_start    <= now_pos;
      ext_total    <= 13'd8;
      ext_distance <= now_distance;
    end else if (is_ext) begin
      ext_total <= total;
    end
  end

  assign ext_pos    = front;
  assign ext_source = front[11:0] - ext_distance;
  assign ext_read   = ext_distance != 12'd1;

  // Emit one record per searched position
  assign rec_valid    = (finish && !start_ext) || ext_done;
  assign rec_match    = is_ext || (now_length >= 4'd3);
  assign rec_length   = is_ext ? total : ((now_length >= 4'd3) ? 13'(now_length) : 13'd0);
  assign rec_distance = is_ext ? ext_distance : ((now_length >= 4'd3) ? now_distance : 12'd0);

  always_comb begin
    if (is_ext)
      rec_last_stripe = s3_end_here && (length_main == s3_run);
    else if (now_length >= 4'd3)
      rec_last_stripe = now_end_here && (now_length == now_run);
    else
      rec_last_stripe = now_end_here && (now_run == 4'd1);
  end

  assign rec_last_image = rec_last_stripe && (is_ext ? s3_end_image : now_end_image);

  // Look up the head read time and the contention of each possible position at once, so the decision only selects
  assign rec_time      = is_ext ? head_time[ext_start[2:0]] : (is_start ? head_time[s3_pos[2:0]] : head_time[open_pos[2:0]]);
  assign rec_contended = is_ext || (is_start ? waited[s3_pos[2:0]] : waited[open_pos[2:0]]);

  // The short position compares hold only near the front
  always_ff @(posedge clk) begin
    if (rst_n && cmp_valid && cmp_kind != KIND_EXT)
      assert (near_earlier(cmp_pos, front) == earlier(cmp_pos, front));
    if (rst_n && s3_valid && s3_kind != KIND_EXT)
      assert (near_earlier(s3_pos, front) == earlier(s3_pos, front));
  end

  // Report entries that wait for the lookahead or the record queue
  logic       compare_held;
  logic       decide_held;
  logic [2:0] compare_held_pos;

  always_ff @(posedge clk) begin
    compare_held     <= cmp_valid && cmp_needs && !cmp_go;
    decide_held      <= s3_valid && !s3_take;
    compare_held_pos <= cmp_pos[2:0];
  end

  always_comb begin
    contended = '0;
    if (compare_held)
      contended[compare_held_pos] = 1'b1;
    if (decide_held)
      contended[s3_pos[2:0]] = 1'b1;
  end

  // Report work in progress or due at the next edge
  assign active = shift || s3_valid || open || extending || ext_valid || compare_held || decide_held;

endmodule
