// Hash insertion
module hash_insert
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
  input  logic         end_valid,
  input  logic [12:0]  front,
  input  logic         front_step,

  output logic         head0_ren,
  output logic [6:0]   head0_raddr,
  input  logic [63:0]  head0_rdata,
  output logic         head0_wen,
  output logic [6:0]   head0_waddr,
  output logic [63:0]  head0_wdata,
  output logic [63:0]  head0_wmask,
  output logic         head1_ren,
  output logic [6:0]   head1_raddr,
  input  logic [63:0]  head1_rdata,
  output logic         head1_wen,
  output logic [6:0]   head1_waddr,
  output logic [63:0]  head1_wdata,
  output logic [63:0]  head1_wmask,

  output logic         insert,
  output logic [1:0]   insert_heads,
  output logic [12:0]  insert_pos,
  output logic         clearing,

  output logic         first_valid,
  output logic [12:0]  first_pos,
  output logic [15:0]  first_entry,
  output logic [3:0]   first_tag,
  output logic         first_big,
  output logic [12:0]  inserted,
  input  logic [2:0]   table_index,
  output logic [15:0]  table_entry,
  output logic [3:0]   table_tag,
  output logic         table_big,

  output logic [127:0] stage_links,
  output logic [8:0]   stage_group,
  output logic         stage_open,
  output logic         link_write,
  output logic         link_write_macro,
  output logic [7:0]   link_write_word,
  output logic         active
);

  // Hash and tag of one position
  function automatic logic [13:0] hash_tag(input logic [31:0] pixel, input logic [31:0] next);
    logic [31:0] u;
    logic [9:0]  hash;
    logic [3:0]  tag;
    u = pixel ^ {next[18:0], next[31:19]};
    for (int k = 0; k < 10; k++)
      hash[k] = u[k] ^ u[k + 10] ^ u[k + 20];
    hash[0] = hash[0] ^ u[30];
    hash[1] = hash[1] ^ u[31];
    for (int j = 0; j < 4; j++)
      tag[j] = u[4 + j] ^ u[16 + j] ^ u[28 + j];
    return {tag, hash};
  endfunction

  logic        pending;
  logic [31:0] pending_pixel;
  logic [13:0] hashes [16];
  logic [15:0] hash_load;
  logic [12:0] next_insert;
  logic        past_half;
  logic [6:0]  clear_word;

  logic [13:0] hash_before;
  logic [13:0] hash_last;
  logic        pending_clk;
  logic        insert_clk;
  logic        read_clk;
  logic        group_clk;
  logic        inserted_clk;

  assign hash_before = hash_tag(pending_pixel, in_pixel);
  assign hash_last   = hash_tag(in_pixel, 32'd0);

  // Hash each position once its successor has landed
  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      pending <= 1'b0;
    else if (in_valid)
      pending <= !in_last_stripe;
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (in_valid || reset_window),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_pixel <= in_pixel;
  end

  // Write a hash into its entry, from the position before the one landing or from a stripe end
  for (genvar k = 0; k < 16; k++) begin : g_hash
    logic        previous;
    logic        ending;
    logic        hash_clk;
    logic [13:0] value;

    assign previous     = pending && land_pos[3:0] == 4'(k + 1);
    assign ending       = in_last_stripe && land_pos[3:0] == 4'(k);
    assign hash_load[k] = (in_valid && (previous || ending)) || reset_window;

    clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (hash_load[k]),
      .test_enable (scan_en),
      .gated_clk   (hash_clk)
    );

    always_ff @(posedge hash_clk) begin
      value <= ending ? hash_last : hash_before;
    end

    assign hashes[k] = value;
  end

  // Insert once the lookahead of eight pixels has landed, at most eight positions ahead of the front
  // Decide a cycle early from the counts now and this cycle's landing and insertion, so the head enables leave a
  // register. A landed lookahead also means the position is hashed. The front only grows, so a lead of eight now
  // still allows the insertion if the front moves this cycle.
  logic [12:0] landed;
  logic [12:0] front_lead;
  logic        clearing_after;
  logic        lookahead_after;
  logic        lead_after;
  logic        insert_after;
  logic [3:0]  slot_after;
  logic        macro_after;
  logic        moving_after;
  logic [9:0]  hash;
  logic [3:0]  tag;

  assign landed          = land_pos - next_insert;
  assign front_lead      = next_insert - front;
  assign clearing_after  = clearing && (clear_word != 7'd127);
  assign lookahead_after = landed >= (in_valid ? 13'd7 : 13'd8) + 13'(insert)
                        || ((in_valid ? in_last_stripe : end_valid) && (in_valid || landed != 13'(insert)));
  assign lead_after      = front_lead[12] || front_lead < 13'd8 - 13'(insert) || front_step;
  assign insert_after    = !clearing_after && lookahead_after && lead_after;

  // Note the head macros that the next insertion can use
  // Its hash entry is known now, unless the entry loads at this edge, which
  // then leaves both macros open.
  assign slot_after   = insert ? next_insert[3:0] + 4'd1 : next_insert[3:0];
  assign macro_after  = hashes[slot_after][0];
  assign moving_after = hash_load[slot_after];

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      insert       <= 1'b0;
      insert_heads <= 2'b00;
    end else begin
      insert       <= insert_after;
      insert_heads <= insert_after ? {macro_after || moving_after, !macro_after || moving_after} : 2'b00;
    end
  end

  assign insert_pos = next_insert;
  assign hash       = hashes[next_insert[3:0]][9:0];
  assign tag        = hashes[next_insert[3:0]][13:10];

  clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (insert || image_start || reset_window),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    if (!rst_n || image_start) begin
      next_insert <= '0;
      past_half   <= 1'b0;
    end else begin
      next_insert <= next_insert + 13'd1;
      past_half   <= past_half || next_insert[12];
    end
  end

  // Clear the heads, both macros at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_word <= '0;
    end else if (image_start) begin
      clearing   <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
      if (clear_word == 7'd127)
        clearing <= 1'b0;
    end
  end

  // Read the old head and write the new one in the same cycle
  logic [15:0] new_head;
  logic [63:0] lane_mask;

  assign new_head  = {tag, next_insert[11:0]};
  assign lane_mask = 64'hffff << {hash[2:1], 4'd0};

  assign head0_ren   = insert && !hash[0];
  assign head1_ren   = insert && hash[0];
  assign head0_raddr = hash[9:3];
  assign head1_raddr = hash[9:3];
  assign head0_wen   = clearing || (insert && !hash[0]);
  assign head1_wen   = clearing || (insert && hash[0]);
  assign head0_waddr = clearing ? clear_word : hash[9:3];
  assign head1_waddr = clearing ? clear_word : hash[9:3];
  assign head0_wdata = clearing ? 64'd0 : {4{new_head}};
  assign head1_wdata = clearing ? 64'd0 : {4{new_head}};
  assign head0_wmask = clearing ? {64{1'b1}} : lane_mask;
  assign head1_wmask = clearing ? {64{1'b1}} : lane_mask;

  // Select the old head from the read data
  logic        read_valid;
  logic [12:0] read_pos;
  logic        read_macro;
  logic [1:0]  read_lane;
  logic [3:0]  read_tag;
  logic        read_big;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      read_valid <= 1'b0;
    else
      read_valid <= insert;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (insert || reset_window),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pos   <= next_insert;
    read_macro <= hash[0];
    read_lane  <= hash[2:1];
    read_tag   <= tag;
    read_big   <= past_half || next_insert[12];
  end

  assign read_word   = read_macro ? head1_rdata : head0_rdata;
  assign first_valid = read_valid;
  assign first_pos   = read_pos;
  assign first_entry = read_word[{read_lane, 4'd0} +: 16];
  assign first_tag   = read_tag;
  assign first_big   = read_big;

  // Keep the first entries of the positions in flight, and stage eight links to write them as one word
  logic [15:0] entries [8];
  logic [3:0]  tags [8];
  logic [7:0]  bigs;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry;
    logic [3:0]  entry_tag;
    logic        entry_big;
    logic [15:0] link;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((read_valid && read_pos[2:0] == 3'(i)) || reset_window),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry     <= first_entry;
      entry_tag <= read_tag;
      entry_big <= read_big;
      link      <= first_entry;
    end

    assign entries[i]              = entry;
    assign tags[i]                 = entry_tag;
    assign bigs[i]                 = entry_big;
    assign stage_links[16*i +: 16] = link;
  end

  clock_gate u_inserted_gate (
    .clk         (clk),
    .enable      (read_valid || image_start || reset_window),
    .test_enable (scan_en),
    .gated_clk   (inserted_clk)
  );

  always_ff @(posedge inserted_clk) begin
    if (!rst_n || image_start)
      inserted <= '0;
    else
      inserted <= read_pos + 13'd1;
  end

  assign table_entry = entries[table_index];
  assign table_tag   = tags[table_index];
  assign table_big   = bigs[table_index];

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (read_valid || reset_window),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    stage_group <= read_pos[11:3];
  end

  // Forward from the staged word only until it is complete, since the next group then overwrites it
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      link_write <= 1'b0;
      stage_open <= 1'b0;
    end else begin
      link_write <= read_valid && (read_pos[2:0] == 3'd7);
      if (read_valid)
        stage_open <= read_pos[2:0] != 3'd7;
    end
  end

  assign link_write_macro = stage_group[0];
  assign link_write_word  = stage_group[8:1];

  // Report work in progress or due at the next edge
  assign active = clearing || insert || (!image_start && !clearing_after && lookahead_after && lead_after)
               || read_valid || link_write;

endmodule
