// Window banks and read alignment
module window
  import search_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_window,
  input  logic         image_start,

  input  logic         in_valid,
  input  logic [31:0]  in_pixel,
  input  logic         in_last_stripe,
  input  logic [12:0]  land_pos,
  input  logic [12:0]  emit_pos,
  input  logic         emit_step,
  output logic [12:0]  written,
  output logic         write_blocked,

  output logic         window0_ce,
  output logic         window0_we,
  output logic [7:0]   window0_addr,
  output logic [127:0] window0_wdata,
  input  logic [127:0] window0_rdata,
  output logic         window1_ce,
  output logic         window1_we,
  output logic [7:0]   window1_addr,
  output logic [127:0] window1_wdata,
  input  logic [127:0] window1_rdata,
  output logic         window2_ce,
  output logic         window2_we,
  output logic [7:0]   window2_addr,
  output logic [127:0] window2_wdata,
  input  logic [127:0] window2_rdata,
  output logic         window3_ce,
  output logic         window3_we,
  output logic [7:0]   window3_addr,
  output logic [127:0] window3_wdata,
  input  logic [127:0] window3_rdata,
  output logic         bank_clk_on,

  input  logic [12:0]  front,
  input  logic         cand_valid,
  input  logic [2:0]   cand_kind,
  input  logic [12:0]  cand_pos,
  input  logic [11:0]  cand_source,
  input  logic [1:0]   cand_flags,
  input  logic         cand_held,
  output logic         cand_pop,

  input  logic         extending,
  input  logic         ext_valid,
  input  logic [12:0]  ext_pos,
  input  logic [11:0]  ext_source,
  input  logic         ext_read,
  output logic         ext_taken,

  input  logic         fetch_valid,
  input  logic         fetch_asking,
  input  logic [10:0]  fetch_word,
  output logic         fetch_taken,
  output logic         fetch_landed,
  output logic [127:0] fetch_pixels,

  output logic         out_valid,
  output logic [2:0]   out_kind,
  output logic [12:0]  out_pos,
  output logic [11:0]  out_distance,
  output logic [2:0]   out_near,
  output logic [1:0]   out_flags,
  output logic [255:0] out_pixels,
  input  logic         out_ready,
  output logic         next_valid,
  output logic [12:0]  next_pos,

  output logic         read_issued,
  output logic [7:0]   contended,
  output logic         active
);

  // Collect four pixels a word
  logic [95:0]  stage;
  logic         word_valid;
  logic [10:0]  word_index;
  logic [127:0] word_data;
  logic [12:0]  word_end;
  logic [127:0] next_word;
  logic [1:0]   lane;

  assign lane = land_pos[1:0];

  always_comb begin
    next_word = {in_pixel, stage};
    case (lane)
      2'd0: next_word[31:0]  = in_pixel;
      2'd1: next_word[63:32] = in_pixel;
      2'd2: next_word[95:64] = in_pixel;
      default: next_word[127:96] = in_pixel;
    endcase
  end

  // Write each lane through a constant slice. A variable part-select here is written out by synthesis as a select
  // at a negative offset, which the simulator misreads.
  for (genvar i = 0; i < 3; i++) begin : g_stage
    logic        stage_clk;
    logic [31:0] pixel;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      ((in_valid && lane == 2'(i)) || reset_window),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      pixel <= in_pixel;
    end

    assign stage[32*i +: 32] = pixel;
  end

  // Never overwrite a pixel that has not been emitted
  // Decide a cycle early for the word held now and for a word completed this cycle, so the bank enables leave a
  // register. An emitter that steps to its next word this cycle takes one word off the lead.
  logic        word_load;
  logic [10:0] lead_kept;
  logic [10:0] lead_new;
  logic [10:0] lead_after;
  logic        at_limit;
  logic        write_now;

  assign word_load  = in_valid && (lane == 2'd3 || in_last_stripe);
  assign lead_kept  = word_index - emit_pos[12:2];
  assign lead_new   = land_pos[12:2] - emit_pos[12:2];
  assign lead_after = word_load ? lead_new : lead_kept;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      at_limit <= 1'b0;
    else
      at_limit <= (lead_after == 11'd1025) || (lead_after == 11'd1024 && !emit_step);
  end

  assign write_now     = word_valid && !at_limit;
  assign write_blocked = word_valid && at_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      word_valid <= 1'b0;
      written    <= '0;
    end else begin
      if (write_now) begin
        word_valid <= 1'b0;
        written    <= word_end;
      end
      if (word_load)
        word_valid <= 1'b1;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load || reset_window),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_index <= land_pos[12:2];
    word_data  <= next_word;
    word_end   <= land_pos + 13'd1;
  end

  // Choose this cycle's read
  logic        cand_read;
  logic        cand_ok;
  logic [12:0] cand_lead;
  logic [3:0]  write_bank;

  assign cand_read  = (cand_kind == KIND_CHAIN) || (cand_kind == KIND_START && cand_flags[0]);
  assign cand_lead  = cand_pos - front;
  assign write_bank = write_now ? (4'b0001 << word_index[1:0]) : 4'b0000;

  // Bank set of an unaligned eight-pixel read
  function automatic logic [3:0] read_banks(input logic [3:0] start);
    logic [3:0] first;
    logic [3:0] set;
    first = 4'b0001 << start[3:2];
    set   = first | {first[2:0], first[3]};
    if (start[1:0] != 2'd0)
      set = set | {first[1:0], first[3:2]};
    return set;
  endfunction

  // The read in flight; its data stays on the bank outputs until another read
  logic        s1_valid;
  logic        s1_read;
  logic        s1_stale;
  logic [2:0]  s1_kind;
  logic [12:0] s1_pos;
  logic [11:0] s1_source;
  logic [1:0]  s1_flags;
  logic        s1_move;
  logic        fetch_flight;
  logic [1:0]  fetch_bank;
  logic        room;
  logic        take_ext;
  logic        take_fetch;
  logic        take_cand;
  logic        take_replay;
  logic        read;
  logic [11:0] source;
  logic [3:0]  banks;
  logic [7:0]  bank_addr [4];

  assign room = !s1_valid || s1_move;

  assign cand_ok = !cand_lead[12] && (cand_lead < 13'd8)
                && (!cand_read || ((read_banks(cand_source[3:0]) & write_bank) == 4'd0 && !earlier(written, cand_pos)));

  // A fetch for the command stream may pass a held compare read, which is then read again
  always_comb begin
    take_ext    = 1'b0;
    take_fetch  = 1'b0;
    take_cand   = 1'b0;
    take_replay = 1'b0;
    read        = 1'b0;
    source      = cand_source;
    if (fetch_valid && !fetch_flight && (read_banks({fetch_word[1:0], 2'b00}) & write_bank) == 4'd0) begin
      source     = {fetch_word[9:0], 2'b00};
      take_fetch = 1'b1;
      read       = 1'b1;
    end else if (s1_valid && s1_read && s1_stale && !out_valid) begin
      source = s1_source;
      if ((read_banks(source[3:0]) & write_bank) == 4'd0) begin
        take_replay = 1'b1;
        read        = 1'b1;
      end
    end else if (extending && ext_valid) begin
      source = ext_source;
      if (room && (!ext_read || ((read_banks(ext_source[3:0]) & write_bank) == 4'd0 && !earlier(written, ext_pos)))) begin
        take_ext = 1'b1;
        read     = ext_read;
      end
    end else if (cand_valid && !extending) begin
      if (room && cand_ok) begin
        take_cand = 1'b1;
        read      = cand_read;
      end
    end
  end

  assign banks = read ? read_banks(source[3:0]) : 4'd0;

  assign cand_pop    = take_cand;
  assign ext_taken   = take_ext;
  assign fetch_taken = take_fetch;
  assign read_issued = read;

  // Banks below the first one hold the next row of words
  assign bank_addr[0] = source[11:4] + {7'd0, source[3:2] != 2'd0};
  assign bank_addr[1] = source[11:4] + {7'd0, source[3:2] > 2'd1};
  assign bank_addr[2] = source[11:4] + {7'd0, source[3:2] == 2'd3};
  assign bank_addr[3] = source[11:4];

  assign window0_ce    = banks[0] || write_bank[0];
  assign window1_ce    = banks[1] || write_bank[1];
  assign window2_ce    = banks[2] || write_bank[2];
  assign window3_ce    = banks[3] || write_bank[3];
  assign window0_we    = write_bank[0];
  assign window1_we    = write_bank[1];
  assign window2_we    = write_bank[2];
  assign window3_we    = write_bank[3];
  assign window0_addr  = write_bank[0] ? word_index[9:2] : bank_addr[0];
  assign window1_addr  = write_bank[1] ? word_index[9:2] : bank_addr[1];
  assign window2_addr  = write_bank[2] ? word_index[9:2] : bank_addr[2];
  assign window3_addr  = write_bank[3] ? word_index[9:2] : bank_addr[3];
  assign window0_wdata = word_data;
  assign window1_wdata = word_data;
  assign window2_wdata = word_data;
  assign window3_wdata = word_data;

  // Open the bank gates from registers
  // Every read or write above needs a held word, a held candidate, a fetch
  // request, an extension or a stale read to replay, each a register.
  assign bank_clk_on = word_valid || cand_held || fetch_asking || ext_valid || s1_stale;

  assign next_valid = s1_valid;
  assign next_pos   = s1_pos;

  // Stage 1: the read moves on while its data is on the bank outputs
  logic issue;

  assign issue   = take_ext || take_cand;
  assign s1_move = s1_valid && !(s1_read && s1_stale) && !fetch_flight && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      s1_valid     <= 1'b0;
      s1_stale     <= 1'b0;
      fetch_flight <= 1'b0;
    end else begin
      fetch_flight <= take_fetch;
      if (issue) begin
        s1_valid <= 1'b1;
        s1_stale <= 1'b0;
      end else if (s1_move) begin
        s1_valid <= 1'b0;
      end else if (take_replay) begin
        s1_stale <= 1'b0;
      end else if (take_fetch && s1_valid && s1_read) begin
        s1_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_kind   <= take_ext ? KIND_EXT : cand_kind;
      s1_pos    <= take_ext ? ext_pos : cand_pos;
      s1_source <= source;
      s1_flags  <= take_ext ? {1'b0, ext_read} : cand_flags;
      s1_read   <= read;
    end
    if (take_fetch)
      fetch_bank <= fetch_word[1:0];
  end

  // Stage 2: align eight pixels from the four banks
  logic [31:0]  bank_pixel [16];
  logic [255:0] aligned;
  logic [3:0]   align_start;

  for (genvar i = 0; i < 4; i++) begin : g_unpack
    assign bank_pixel[i]      = window0_rdata[32*i +: 32];
    assign bank_pixel[4 + i]  = window1_rdata[32*i +: 32];
    assign bank_pixel[8 + i]  = window2_rdata[32*i +: 32];
    assign bank_pixel[12 + i] = window3_rdata[32*i +: 32];
  end

  assign align_start = s1_source[3:0];

  // Rotate by the start in four steps, keeping only the pixels still needed
  logic [31:0] by8 [15];
  logic [31:0] by4 [11];
  logic [31:0] by2 [9];

  always_comb begin
    for (int j = 0; j < 15; j++)
      by8[j] = align_start[3] ? bank_pixel[(j + 8) % 16] : bank_pixel[j];
    for (int j = 0; j < 11; j++)
      by4[j] = align_start[2] ? by8[j + 4] : by8[j];
    for (int j = 0; j < 9; j++)
      by2[j] = align_start[1] ? by4[j + 2] : by4[j];
    for (int k = 0; k < 8; k++)
      aligned[32*k +: 32] = align_start[0] ? by2[k + 1] : by2[k];
  end

  // A fetch reads whole words, so it needs no rotation
  assign fetch_landed = fetch_flight;

  always_comb begin
    case (fetch_bank)
      2'd0: fetch_pixels = window0_rdata;
      2'd1: fetch_pixels = window1_rdata;
      2'd2: fetch_pixels = window2_rdata;
      default: fetch_pixels = window3_rdata;
    endcase
  end

  // Distances below eight take the overlapping pixels from the lookahead
  logic [11:0] move_distance;
  logic [2:0]  near_distance;

  assign move_distance = s1_pos[11:0] - s1_source;
  assign near_distance = (move_distance < 12'd8) ? move_distance[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      out_valid <= 1'b0;
    else if (s1_move)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      out_kind     <= s1_kind;
      out_pos      <= s1_pos;
      out_distance <= move_distance;
      out_near     <= near_distance;
      out_flags    <= s1_flags;
      out_pixels   <= aligned;
    end
  end

  // Report entries held back at the read port, a cycle late
  logic       held_back;
  logic [2:0] held_back_pos;

  always_ff @(posedge clk) begin
    held_back     <= cand_valid && !take_cand;
    held_back_pos <= cand_pos[2:0];
  end

  always_comb begin
    contended = '0;
    if (held_back)
      contended[held_back_pos] = 1'b1;
    if (s1_valid && !s1_move)
      contended[s1_pos[2:0]] = 1'b1;
  end

  // Report work in progress or due at the next edge
  assign active = word_valid || s1_valid || fetch_flight || out_valid || held_back;

endmodule
