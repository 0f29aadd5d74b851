// Search group
module search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_window,
  input  logic [10:0]  cfg_width,
  input  logic         image_start,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [31:0]  res_pixel,
  input  logic         res_last_stripe,
  input  logic         res_last_image,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic [31:0]  cmd_pixel,
  output logic [12:0]  cmd_length,
  output logic [11:0]  cmd_distance,
  output logic         cmd_last_stripe,
  output logic         cmd_last_image,

  output logic [15:0]  search_max_cycles,
  output logic [31:0]  searched_count,
  output logic [31:0]  window_reads,
  output logic [31:0]  chain_reads,
  output logic         busy,
  output logic         clock_request,

  output logic         window_clk_on,
  output logic         link_clk_on,
  output logic         head0_rclk_on,
  output logic         head0_wclk_on,
  output logic         head1_rclk_on,
  output logic         head1_wclk_on,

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

  output logic         link0_ce,
  output logic         link0_we,
  output logic [7:0]   link0_addr,
  output logic [127:0] link0_wdata,
  input  logic [127:0] link0_rdata,
  output logic         link1_ce,
  output logic         link1_we,
  output logic [7:0]   link1_addr,
  output logic [127:0] link1_wdata,
  input  logic [127:0] link1_rdata,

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
  output logic [63:0]  head1_wmask
);

  import search_pkg::*;

  // Restart the group one cycle after the image start, from a local register
  logic restart;
  logic starting;

  always_ff @(posedge clk) begin
    if (!rst_n)
      restart <= 1'b0;
    else
      restart <= image_start;
  end

  assign starting = image_start || restart;

  // Run the group clock while a stage works and for two cycles after
  // Once a stage has been idle for two cycles, every register that follows
  // another without an enable has settled, and nothing moves again before a
  // residual lands or the next image starts.
  logic search_clk;
  logic working;
  logic working_last;
  logic awake;
  logic hash_active;
  logic walk_active;
  logic window_active;
  logic compare_active;
  logic output_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_last <= 1'b0;
      awake        <= 1'b0;
    end else begin
      working_last <= working;
      awake        <= image_start || (res_valid && res_ready) || working || working_last;
    end
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (awake || reset_window),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  assign clock_request = awake || res_valid;

  logic         clearing;
  logic [12:0]  base;
  logic [12:0]  front;
  logic         front_step;
  logic [12:0]  emit_pos;
  logic         emit_step;
  logic [12:0]  written;
  logic         write_blocked;

  // Land one residual a cycle
  logic         in_valid;
  logic [31:0]  in_pixel;
  logic         in_last_stripe;
  logic         in_last_image;
  logic [12:0]  land_pos;
  logic [12:0]  accept_pos;
  logic [12:0]  accept_lead;
  logic [31:0]  last_pixel;
  logic         in_equal;
  logic         end_valid;

  assign accept_pos  = land_pos + 13'(in_valid);
  assign accept_lead = accept_pos - base;
  assign res_ready   = rst_n && !starting && !clearing && !write_blocked && (accept_lead < 13'd15);
  assign in_equal    = in_pixel == last_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      in_valid <= 1'b0;
    else
      in_valid <= res_valid && res_ready;
  end

  always_ff @(posedge clk) begin
    if (res_valid && res_ready) begin
      in_pixel       <= res_pixel;
      in_last_stripe <= res_last_stripe;
      in_last_image  <= res_last_image;
    end
  end

  // Note a stripe end while it is the last position landed
  // A short lookahead is then complete. A flag kept until the next image would let a position more than 4096 after
  // that end pass for one before it.
  logic land_clk;
  logic last_clk;

  clock_gate u_land_gate (
    .clk         (search_clk),
    .enable      (in_valid || restart || reset_window),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    if (!rst_n || restart) begin
      land_pos  <= '0;
      end_valid <= 1'b0;
    end else begin
      land_pos  <= land_pos + 13'd1;
      end_valid <= in_last_stripe;
    end
  end

  clock_gate u_last_gate (
    .clk         (search_clk),
    .enable      (in_valid || reset_window),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_pixel <= in_pixel;
  end

  // Insertion
  logic         insert;
  logic [1:0]   insert_heads;
  logic [12:0]  insert_pos;
  logic         first_valid;
  logic [12:0]  first_pos;
  logic [15:0]  first_entry;
  logic [3:0]   first_tag;
  logic         first_big;
  logic [12:0]  inserted;
  logic [2:0]   table_index;
  logic [15:0]  table_entry;
  logic [3:0]   table_tag;
  logic         table_big;
  logic [127:0] stage_links;
  logic [8:0]   stage_group;
  logic         stage_open;
  logic         link_write;
  logic         link_write_macro;
  logic [7:0]   link_write_word;

  hash_insert u_hash_insert (
    .clk              (search_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reset_window     (reset_window),
    .image_start   (restart),
    .in_valid         (in_valid),
    .in_pixel         (in_pixel),
    .in_last_stripe   (in_last_stripe),
    .land_pos         (land_pos),
    .end_valid        (end_valid),
    .front            (front),
    .front_step       (front_step),
    .head0_ren        (head0_ren),
    .head0_raddr      (head0_raddr),
    .head0_rdata      (head0_rdata),
    .head0_wen        (head0_wen),
    .head0_waddr      (head0_waddr),
    .head0_wdata      (head0_wdata),
    .head0_wmask      (head0_wmask),
    .head1_ren        (head1_ren),
    .head1_raddr      (head1_raddr),
    .head1_rdata      (head1_rdata),
    .head1_wen        (head1_wen),
    .head1_waddr      (head1_waddr),
    .head1_wdata      (head1_wdata),
    .head1_wmask      (head1_wmask),
    .insert           (insert),
    .insert_heads     (insert_heads),
    .insert_pos       (insert_pos),
    .clearing         (clearing),
    .first_valid      (first_valid),
    .first_pos        (first_pos),
    .first_entry      (first_entry),
    .first_tag        (first_tag),
    .first_big        (first_big),
    .inserted         (inserted),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .table_tag        (table_tag),
    .table_big        (table_big),
    .stage_links      (stage_links),
    .stage_group      (stage_group),
    .stage_open       (stage_open),
    .link_write       (link_write),
    .link_write_macro (link_write_macro),
    .link_write_word  (link_write_word),
    .active           (hash_active)
  );

  // Every head read comes with an insertion and every head write also with a clear
  assign head0_rclk_on = insert_heads[0];
  assign head1_rclk_on = insert_heads[1];
  assign head0_wclk_on = insert_heads[0] || clearing;
  assign head1_wclk_on = insert_heads[1] || clearing;

  // Chain walk
  logic         cand_valid;
  logic [2:0]   cand_kind;
  logic [12:0]  cand_pos;
  logic [11:0]  cand_source;
  logic [1:0]   cand_flags;
  logic         cand_held;
  logic         cand_pop;
  logic [1:0]   link_reads;
  logic [7:0]   walk_done;
  logic [2:0]   walk_count [8];
  logic [7:0]   walk_contended;

  chain_walker u_chain_walker (
    .clk              (search_clk),
    .rst_n            (rst_n),
    .image_start   (restart),
    .cfg_width        (cfg_width),
    .front            (front),
    .first_valid      (first_valid),
    .first_pos        (first_pos),
    .first_entry      (first_entry),
    .first_tag        (first_tag),
    .first_big        (first_big),
    .inserted         (inserted),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .table_tag        (table_tag),
    .table_big        (table_big),
    .stage_links      (stage_links),
    .stage_group      (stage_group),
    .stage_open       (stage_open),
    .link_write       (link_write),
    .link_write_macro (link_write_macro),
    .link_write_word  (link_write_word),
    .link0_ce         (link0_ce),
    .link0_we         (link0_we),
    .link0_addr       (link0_addr),
    .link0_wdata      (link0_wdata),
    .link0_rdata      (link0_rdata),
    .link1_ce         (link1_ce),
    .link1_we         (link1_we),
    .link1_addr       (link1_addr),
    .link1_wdata      (link1_wdata),
    .link1_rdata      (link1_rdata),
    .link_clk_on      (link_clk_on),
    .cand_valid       (cand_valid),
    .cand_kind        (cand_kind),
    .cand_pos         (cand_pos),
    .cand_source      (cand_source),
    .cand_flags       (cand_flags),
    .cand_held        (cand_held),
    .cand_pop         (cand_pop),
    .walk_done        (walk_done),
    .walk_count       (walk_count),
    .reads            (link_reads),
    .contended        (walk_contended),
    .active           (walk_active)
  );

  // Window
  logic         extending;
  logic         ext_valid;
  logic [12:0]  ext_pos;
  logic [11:0]  ext_source;
  logic         ext_read;
  logic         ext_taken;
  logic         fetch_valid;
  logic         fetch_asking;
  logic [10:0]  fetch_word;
  logic         fetch_taken;
  logic         fetch_landed;
  logic [127:0] fetch_pixels;
  logic         out_valid;
  logic [2:0]   out_kind;
  logic [12:0]  out_pos;
  logic [11:0]  out_distance;
  logic [2:0]   out_near;
  logic [1:0]   out_flags;
  logic [255:0] out_pixels;
  logic         out_ready;
  logic         next_valid;
  logic [12:0]  next_pos;
  logic         cmp_ready;
  logic         read_issued;
  logic [7:0]   window_contended;

  window u_window (
    .clk           (search_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reset_window  (reset_window),
    .image_start (restart),
    .in_valid      (in_valid),
    .in_pixel      (in_pixel),
    .in_last_stripe(in_last_stripe),
    .land_pos      (land_pos),
    .emit_pos      (emit_pos),
    .emit_step     (emit_step),
    .written       (written),
    .write_blocked (write_blocked),
    .window0_ce    (window0_ce),
    .window0_we    (window0_we),
    .window0_addr  (window0_addr),
    .window0_wdata (window0_wdata),
    .window0_rdata (window0_rdata),
    .window1_ce    (window1_ce),
    .window1_we    (window1_we),
    .window1_addr  (window1_addr),
    .window1_wdata (window1_wdata),
    .window1_rdata (window1_rdata),
    .window2_ce    (window2_ce),
    .window2_we    (window2_we),
    .window2_addr  (window2_addr),
    .window2_wdata (window2_wdata),
    .window2_rdata (window2_rdata),
    .window3_ce    (window3_ce),
    .window3_we    (window3_we),
    .window3_addr  (window3_addr),
    .window3_wdata (window3_wdata),
    .window3_rdata (window3_rdata),
    .bank_clk_on   (window_clk_on),
    .front         (front),
    .cand_valid    (cand_valid),
    .cand_kind     (cand_kind),
    .cand_pos      (cand_pos),
    .cand_source   (cand_source),
    .cand_flags    (cand_flags),
    .cand_held     (cand_held),
    .cand_pop      (cand_pop),
    .extending     (extending),
    .ext_valid     (ext_valid),
    .ext_pos       (ext_pos),
    .ext_source    (ext_source),
    .ext_read      (ext_read),
    .ext_taken     (ext_taken),
    .fetch_valid   (fetch_valid),
    .fetch_asking  (fetch_asking),
    .fetch_word    (fetch_word),
    .fetch_taken   (fetch_taken),
    .fetch_landed  (fetch_landed),
    .fetch_pixels  (fetch_pixels),
    .out_valid     (out_valid),
    .out_kind      (out_kind),
    .out_pos       (out_pos),
    .out_distance  (out_distance),
    .out_near      (out_near),
    .out_flags     (out_flags),
    .out_pixels    (out_pixels),
    .out_ready     (out_ready),
    .next_valid    (next_valid),
    .next_pos      (next_pos),
    .read_issued   (read_issued),
    .contended     (window_contended),
    .active        (window_active)
  );

  assign out_ready = cmp_ready;

  // Compare and decide
  logic         rec_valid;
  logic         rec_match;
  logic [12:0]  rec_length;
  logic [11:0]  rec_distance;
  logic         rec_last_stripe;
  logic         rec_last_image;
  logic         rec_contended;
  logic [5:0]   rec_time;
  logic         rec_ready;
  logic [7:0]   compare_contended;
  logic [7:0]   contended;
  logic [5:0]   head_time [8];

  match_compare u_match_compare (
    .clk              (search_clk),
    .rst_n            (rst_n),
    .image_start   (restart),
    .in_valid         (in_valid),
    .in_pixel         (in_pixel),
    .in_equal         (in_equal),
    .in_last_stripe   (in_last_stripe),
    .in_last_image    (in_last_image),
    .end_valid        (end_valid),
    .insert           (insert),
    .insert_pos       (insert_pos),
    .walk_done        (walk_done),
    .walk_count       (walk_count),
    .base             (base),
    .front            (front),
    .front_step       (front_step),
    .cmp_valid        (out_valid),
    .cmp_kind         (out_kind),
    .cmp_pos          (out_pos),
    .cmp_distance     (out_distance),
    .cmp_near         (out_near),
    .cmp_flags        (out_flags),
    .cmp_pixels       (out_pixels),
    .cmp_ready        (cmp_ready),
    .next_valid       (next_valid),
    .next_pos         (next_pos),
    .extending        (extending),
    .ext_valid        (ext_valid),
    .ext_pos          (ext_pos),
    .ext_source       (ext_source),
    .ext_read         (ext_read),
    .ext_taken        (ext_taken),
    .head_time        (head_time),
    .waited           (contended),
    .rec_valid        (rec_valid),
    .rec_match        (rec_match),
    .rec_length       (rec_length),
    .rec_distance     (rec_distance),
    .rec_last_stripe  (rec_last_stripe),
    .rec_last_image   (rec_last_image),
    .rec_contended    (rec_contended),
    .rec_time         (rec_time),
    .rec_ready        (rec_ready),
    .contended        (compare_contended),
    .active           (compare_active)
  );

  // Command stream
  logic [5:0] cycle;

  command_output u_command_output (
    .clk               (search_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reset_window      (reset_window),
    .image_start   (restart),
    .cycle             (cycle),
    .rec_valid         (rec_valid),
    .rec_match         (rec_match),
    .rec_length        (rec_length),
    .rec_distance      (rec_distance),
    .rec_last_stripe   (rec_last_stripe),
    .rec_last_image    (rec_last_image),
    .rec_contended     (rec_contended),
    .rec_time          (rec_time),
    .rec_ready         (rec_ready),
    .front             (front),
    .written           (written),
    .fetch_valid       (fetch_valid),
    .fetch_asking      (fetch_asking),
    .fetch_word        (fetch_word),
    .fetch_taken       (fetch_taken),
    .fetch_landed      (fetch_landed),
    .fetch_pixels      (fetch_pixels),
    .emit_pos          (emit_pos),
    .emit_step         (emit_step),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .cmd_pixel         (cmd_pixel),
    .cmd_length        (cmd_length),
    .cmd_distance      (cmd_distance),
    .cmd_last_stripe   (cmd_last_stripe),
    .cmd_last_image    (cmd_last_image),
    .search_max_cycles (search_max_cycles),
    .active            (output_active)
  );

  // Time and contention of the positions in flight
  // The cycle count stays on the engine clock, which runs while any position
  // is in flight, so that a latency never loses a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle <= '0;
    else
      cycle <= cycle + 6'd1;
  end

  // Contention marks arrive one cycle late, which only makes the counter stricter
  logic [7:0] marks;

  always_ff @(posedge search_clk) begin
    marks <= walk_contended | window_contended | compare_contended;
  end

  always_ff @(posedge search_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (insert && insert_pos[2:0] == 3'(i)) begin
        head_time[i] <= cycle;
        contended[i] <= 1'b0;
      end else if (marks[i]) begin
        contended[i] <= 1'b1;
      end
    end
  end

  // Counters of the image, counted one cycle after the event
  logic       counted_search;
  logic       counted_window;
  logic [1:0] counted_chain;

  logic searched_clk;
  logic window_reads_clk;
  logic chain_reads_clk;

  always_ff @(posedge search_clk) begin
    if (!rst_n || restart) begin
      counted_search <= 1'b0;
      counted_window <= 1'b0;
      counted_chain  <= '0;
    end else begin
      counted_search <= rec_valid;
      counted_window <= read_issued;
      counted_chain  <= link_reads;
    end
  end

  clock_gate u_searched_gate (
    .clk         (search_clk),
    .enable      (counted_search || restart || reset_window),
    .test_enable (scan_en),
    .gated_clk   (searched_clk)
  );

  always_ff @(posedge searched_clk) begin
    if (!rst_n || restart)
      searched_count <= '0;
    else
      searched_count <= searched_count + 32'd1;
  end

  clock_gate u_window_reads_gate (
    .clk         (search_clk),
    .enable      (counted_window || restart || reset_window),
    .test_enable (scan_en),
    .gated_clk   (window_reads_clk)
  );

  always_ff @(posedge window_reads_clk) begin
    if (!rst_n || restart)
      window_reads <= '0;
    else
      window_reads <= window_reads + 32'd1;
  end

  clock_gate u_chain_reads_gate (
    .clk         (search_clk),
    .enable      (counted_chain != 2'd0 || restart || reset_window),
    .test_enable (scan_en),
    .gated_clk   (chain_reads_clk)
  );

  always_ff @(posedge chain_reads_clk) begin
    if (!rst_n || restart)
      chain_reads <= '0;
    else
      chain_reads <= chain_reads + 32'(counted_chain[0]) + 32'(counted_chain[1]);
  end

  // Collect the work of every stage
  assign working = restart || in_valid || counted_search || counted_window || counted_chain != 2'd0 || marks != 8'd0
                || hash_active || walk_active || window_active || compare_active || output_active;

  assign busy = starting || clearing || in_valid || (land_pos != emit_pos) || cmd_valid;

`ifndef SYNTHESIS
  // Check that every macro access finds its gate open
  // The wrappers add the BIST's issue flag, which every BIST access comes with.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (window_clk_on || !(window0_ce || window1_ce || window2_ce || window3_ce))
        else $error("search: window access with the bank gates closed");
      assert (link_clk_on || !(link0_ce || link1_ce))
        else $error("search: link access with the link gates closed");
      assert (head0_rclk_on || !head0_ren) else $error("search: head 0 read with its read gate closed");
      assert (head1_rclk_on || !head1_ren) else $error("search: head 1 read with its read gate closed");
      assert (head0_wclk_on || !head0_wen) else $error("search: head 0 write with its write gate closed");
      assert (head1_wclk_on || !head1_wen) else $error("search: head 1 write with its write gate closed");
    end
  end
`endif

endmodule
