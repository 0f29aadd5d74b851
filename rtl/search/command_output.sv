// Command stream output
module command_output
  import search_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_window,
  input  logic         image_start,
  input  logic [5:0]   cycle,

  input  logic         rec_valid,
  input  logic         rec_match,
  input  logic [12:0]  rec_length,
  input  logic [11:0]  rec_distance,
  input  logic         rec_last_stripe,
  input  logic         rec_last_image,
  input  logic         rec_contended,
  input  logic [5:0]   rec_time,
  output logic         rec_ready,

  input  logic [12:0]  front,
  input  logic [12:0]  written,
  output logic         fetch_valid,
  output logic         fetch_asking,
  output logic [10:0]  fetch_word,
  input  logic         fetch_taken,
  input  logic         fetch_landed,
  input  logic [127:0] fetch_pixels,

  output logic [12:0]  emit_pos,
  output logic         emit_step,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic [31:0]  cmd_pixel,
  output logic [12:0]  cmd_length,
  output logic [11:0]  cmd_distance,
  output logic         cmd_last_stripe,
  output logic         cmd_last_image,

  output logic [15:0]  search_max_cycles,
  output logic         active
);

  // Records of searched positions
  // A decision goes straight to the command register when no record waits. One that waits in the queue counts as
  // contended.
  localparam int unsigned RECORD = 35;

  logic [RECORD-1:0] records [2];
  logic [1:0]        record_count;
  logic              record_read;
  logic              record_write;
  logic              record_pop;
  logic              record_push;
  logic              direct;
  logic [RECORD-1:0] decided;
  logic [RECORD-1:0] head;

  assign rec_ready = record_count != 2'd2;
  assign direct    = record_count == 2'd0;
  assign decided   = {rec_match, rec_length, rec_distance, rec_last_stripe, rec_last_image, rec_contended, rec_time};
  assign head      = direct ? decided : records[record_read];

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      record_count <= '0;
      record_read  <= 1'b0;
      record_write <= 1'b0;
    end else begin
      if (record_push)
        record_write <= !record_write;
      if (record_pop)
        record_read <= !record_read;
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  // Write the free slot on every cycle, so the decision reaches no enable
  always_ff @(posedge clk) begin
    if (rec_ready)
      records[record_write] <= {decided[34:7], 1'b1, decided[5:0]};
  end

  // Pixel words from the emit position on, fetched one word at a time and kept by the parity of their index
  logic         covering;
  logic [127:0] words [2];
  logic [1:0]   word_valid;
  logic [1:0]   held;
  logic         in_flight;
  logic [10:0]  flight_word;
  logic         partial;
  logic [1:0]   limit;
  logic [12:0]  available;
  logic [10:0]  next_word;
  logic         need;

  // Ask for the next word from registers, so the window port sees no arithmetic
  logic        ask;
  logic        asking;
  logic        ask_partial;
  logic [1:0]  ask_limit;
  logic [10:0] ask_word;

  assign need        = covering || record_count != 2'd0;
  assign next_word   = emit_pos[12:2] + 11'(held);
  assign available   = written - {next_word, 2'b00};
  assign ask         = !fetch_taken && !in_flight && !partial && (held <= 2'd1)
                    && !available[12] && (available != 13'd0)
                    && (available >= 13'd4 || (held == 2'd0 && need && !earlier(written, front)));

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      asking <= 1'b0;
    end else begin
      asking <= ask;
    end
    ask_partial <= available < 13'd4;
    ask_limit   <= written[1:0];
    ask_word    <= next_word;
  end

  assign fetch_valid  = asking && !in_flight && !fetch_landed;
  assign fetch_word   = ask_word;
  assign fetch_asking = asking;

  logic        pixel_ok;
  logic [31:0] pixel;
  logic        advance;
  logic        drop_word;

  // A partial word is only fetched as the emitter's own word, so its limit needs the lane alone
  assign pixel_ok  = word_valid[emit_pos[2]] && (!partial || emit_pos[1:0] < limit);
  assign pixel     = words[emit_pos[2]][{emit_pos[1:0], 5'd0} +: 32];
  assign drop_word = advance && (emit_pos[1:0] == 2'd3);
  assign emit_step = drop_word;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      word_valid <= '0;
      held       <= '0;
      in_flight  <= 1'b0;
      partial    <= 1'b0;
    end else begin
      logic [1:0] next_valid;
      logic [1:0] next_held;
      next_valid = word_valid;
      next_held  = held;
      if (fetch_taken) begin
        in_flight   <= 1'b1;
        flight_word <= ask_word;
        next_held   = held + 2'd1;
        if (ask_partial) begin
          partial <= 1'b1;
          limit   <= ask_limit;
        end
      end
      if (fetch_landed) begin
        in_flight <= 1'b0;
        next_valid[flight_word[0]] = 1'b1;
      end
      if (advance && partial && (emit_pos[1:0] + 2'd1 == limit)) begin
        next_valid = '0;
        next_held  = '0;
        partial    <= 1'b0;
      end else if (drop_word) begin
        next_valid[emit_pos[2]] = 1'b0;
        next_held = next_held - 2'd1;
      end
      word_valid <= next_valid;
      held       <= next_held;
    end
  end

  // Take in the landed word
  for (genvar k = 0; k < 2; k++) begin : g_word
    logic         word_clk;
    logic [127:0] pixels;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((fetch_landed && flight_word[0] == 1'(k)) || reset_window),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      pixels <= fetch_pixels;
    end

    assign words[k] = pixels;
  end

  // Emit one command a cycle
  // Whether a command can be taken is known before the decision arrives, so the decision only selects.
  logic [11:0] cover_left;
  logic        cover_last_stripe;
  logic        cover_last_image;
  logic        free;
  logic        take_queued;
  logic        take_direct;
  logic        load;
  logic        cmd_searched;
  logic        cmd_contended;
  logic [5:0]  cmd_time;

  assign free        = (!cmd_valid || cmd_ready) && pixel_ok;
  assign take_queued = free && (covering || !direct);
  assign take_direct = free && !covering && direct;
  assign load        = take_queued || (take_direct && rec_valid);
  assign advance     = load;
  assign record_pop  = take_queued && !covering;
  assign record_push = rec_valid && !take_direct;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      cmd_valid <= 1'b0;
      covering  <= 1'b0;
      emit_pos  <= '0;
    end else begin
      if (load) begin
        cmd_valid <= 1'b1;
        emit_pos  <= emit_pos + 13'd1;
        if (covering)
          covering <= cover_left != 12'd2;
        else
          covering <= head[34];
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // Load the command, counting covered positions down to 2 with a length of 4096 kept as 0
  always_ff @(posedge clk) begin
    if (take_queued || take_direct) begin
      cmd_pixel <= pixel;
      if (covering) begin
        cmd_kind        <= 2'd2;
        cmd_length      <= '0;
        cmd_distance    <= '0;
        cmd_last_stripe <= cover_left == 12'd2 && cover_last_stripe;
        cmd_last_image  <= cover_left == 12'd2 && cover_last_image;
        cmd_searched    <= 1'b0;
        cover_left      <= cover_left - 12'd1;
      end else begin
        cmd_kind          <= head[34] ? 2'd1 : 2'd0;
        cmd_length        <= head[33:21];
        cmd_distance      <= head[20:9];
        cmd_last_stripe   <= !head[34] && head[8];
        cmd_last_image    <= !head[34] && head[7];
        cmd_searched      <= 1'b1;
        cmd_contended     <= head[6];
        cmd_time          <= head[5:0];
        cover_left        <= head[32:21];
        cover_last_stripe <= head[8];
        cover_last_image  <= head[7];
      end
    end else if (cmd_valid && !cmd_ready) begin
      cmd_contended <= 1'b1;
    end
  end

  // Longest uncontended search, from head read to command transfer
  logic [5:0] latency;

  assign latency = cycle - cmd_time;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      search_max_cycles <= '0;
    else if (cmd_valid && cmd_ready && cmd_searched && !cmd_contended && 16'(latency) > search_max_cycles)
      search_max_cycles <= 16'(latency);
  end

  // Report work in progress or due at the next edge
  assign active = record_count != 2'd0 || covering || cmd_valid || asking || (!image_start && ask) || in_flight;

endmodule
