// Chain walker
module chain_walker
  import search_pkg::*;
#(
  parameter int unsigned LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         image_start,
  input  logic [10:0]  cfg_width,
  input  logic [12:0]  front,

  input  logic         first_valid,
  input  logic [12:0]  first_pos,
  input  logic [15:0]  first_entry,
  input  logic [3:0]   first_tag,
  input  logic         first_big,
  input  logic [12:0]  inserted,
  output logic [2:0]   table_index,
  input  logic [15:0]  table_entry,
  input  logic [3:0]   table_tag,
  input  logic         table_big,

  input  logic [127:0] stage_links,
  input  logic [8:0]   stage_group,
  input  logic         stage_open,
  input  logic         link_write,
  input  logic         link_write_macro,
  input  logic [7:0]   link_write_word,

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
  output logic         link_clk_on,

  output logic         cand_valid,
  output logic [2:0]   cand_kind,
  output logic [12:0]  cand_pos,
  output logic [11:0]  cand_source,
  output logic [1:0]   cand_flags,
  output logic         cand_held,
  input  logic         cand_pop,

  output logic [7:0]   walk_done,
  output logic [2:0]   walk_count [8],
  output logic [1:0]   reads,
  output logic [7:0]   contended,
  output logic         active
);

  localparam int unsigned DEPTH = 6;

  // Start the next position on a free lane
  logic [12:0]      next_walk;
  logic [12:0]      walk_target;
  logic             from_table;
  logic             from_first;
  logic             ready_to_start;
  logic [LANES-1:0] start;
  logic [LANES-1:0] idle;
  logic [LANES-1:0] room;
  logic [15:0]      start_entry;
  logic [3:0]       start_tag;
  logic             start_big;
  logic             skip;

  // Look up both possible targets at once, so the compare with the front only selects
  assign skip           = close_earlier(next_walk, front);
  assign walk_target    = skip ? front : next_walk;
  assign table_index    = walk_target[2:0];
  assign from_table     = skip ? close_earlier(front, inserted) : close_earlier(next_walk, inserted);
  assign from_first     = first_valid && (skip ? first_pos[4:0] == front[4:0] : first_pos[4:0] == next_walk[4:0]);
  assign ready_to_start = from_table || from_first;
  assign start_entry    = from_table ? table_entry : first_entry;
  assign start_tag      = from_table ? table_tag : first_tag;
  assign start_big      = from_table ? table_big : first_big;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      start[i] = ready_to_start && !taken && idle[i] && room[i];
      taken    = taken || start[i];
    end
  end

  // Skip decided positions a cycle late; a walk started on one stops at once
  logic [12:0] following;

  assign following = (start != '0) ? walk_target + 13'd1 : walk_target;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      next_walk <= '0;
    else
      next_walk <= close_earlier(following, front) ? front : following;
  end

  // Lanes
  logic [LANES-1:0] reading;
  logic [LANES-1:0] request;
  logic [LANES-1:0] request_macro;
  logic [7:0]       request_word [LANES];
  logic [LANES-1:0] grant;
  logic [LANES-1:0] push;
  logic [2:0]       push_kind [LANES];
  logic [11:0]      push_source [LANES];
  logic [1:0]       push_flags [LANES];
  logic [12:0]      walk_pos [LANES];
  logic [12:0]      lane_pos [LANES];
  logic [LANES-1:0] done;
  logic [2:0]       done_count [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    chain_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .image_start   (image_start),
      .width         (cfg_width),
      .front         (front),
      .start         (start[i]),
      .start_pos     (walk_target),
      .start_entry   (start_entry),
      .start_tag     (start_tag),
      .start_big     (start_big),
      .idle          (idle[i]),
      .walk_pos      (walk_pos[i]),
      .reading       (reading[i]),
      .request       (request[i]),
      .request_macro (request_macro[i]),
      .request_word  (request_word[i]),
      .grant         (grant[i]),
      .link0_rdata   (link0_rdata),
      .link1_rdata   (link1_rdata),
      .stage_links   (stage_links),
      .stage_group   (stage_group),
      .stage_open    (stage_open),
      .room          (room[i]),
      .push          (push[i]),
      .push_kind     (push_kind[i]),
      .push_source   (push_source[i]),
      .push_flags    (push_flags[i]),
      .done          (done[i]),
      .done_count    (done_count[i])
    );

    assign lane_pos[i] = start[i] ? walk_target : walk_pos[i];
  end

  // Report finished walks by position
  always_comb begin
    walk_done = '0;
    for (int j = 0; j < 8; j++)
      walk_count[j] = '0;
    for (int i = 0; i < LANES; i++) begin
      if (done[i]) begin
        walk_done[walk_pos[i][2:0]]  = 1'b1;
        walk_count[walk_pos[i][2:0]] = done_count[i];
      end
    end
  end

  // Give each macro to the oldest walk that asks; the staged write goes first
  logic [LANES-1:0] older [LANES];
  logic [LANES-1:0] blocked;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < LANES; j++)
        older[i][j] = (i != j) && !idle[i] && (idle[j] || close_earlier(walk_pos[i], walk_pos[j]));
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < LANES; j++)
        if (j != i && older[j][i] && request[j] && request_macro[j] == request_macro[i])
          beaten = 1'b1;
      blocked[i] = link_write && (link_write_macro == request_macro[i]);
      grant[i]   = request[i] && !blocked[i] && !beaten;
    end
  end

  logic [LANES-1:0] use0;
  logic [LANES-1:0] use1;
  logic [7:0]       read_word0;
  logic [7:0]       read_word1;

  assign use0 = grant & ~request_macro;
  assign use1 = grant & request_macro;

  always_comb begin
    read_word0 = '0;
    read_word1 = '0;
    for (int i = 0; i < LANES; i++) begin
      read_word0 = read_word0 | (use0[i] ? request_word[i] : 8'd0);
      read_word1 = read_word1 | (use1[i] ? request_word[i] : 8'd0);
    end
  end

  assign link0_we    = link_write && !link_write_macro;
  assign link1_we    = link_write && link_write_macro;
  assign link0_ce    = link0_we || (use0 != '0);
  assign link1_ce    = link1_we || (use1 != '0);
  assign link0_addr  = link0_we ? link_write_word : read_word0;
  assign link1_addr  = link1_we ? link_write_word : read_word1;
  assign link0_wdata = stage_links;
  assign link1_wdata = stage_links;

  assign reads = {use1 != '0, use0 != '0};

  // Open the link gates from registers
  // A lane asks for a link only on a start or while it has a read due. A start
  // comes from the first entry of an insertion (first_valid) or from the table,
  // which holds a position to walk only after an insertion or while it held one
  // the cycle before, since the walk target and the front only move forward.
  // A reset takes the walk target and the front back to 0 a cycle before the
  // table's count, so the gates also stay open in reset.
  logic table_pending;

  always_ff @(posedge clk) begin
    table_pending <= first_valid || from_table || !rst_n;
  end

  assign link_clk_on = link_write || first_valid || table_pending || reading != '0;

  // Queue the candidates of each lane
  logic [29:0]      queue_push [LANES];
  logic [LANES-1:0] head_valid;
  logic [29:0]      head_data [LANES];
  logic [LANES-1:0] pop;
  logic [DEPTH-1:0] waiting [LANES];
  logic [29:0]      slot_data [LANES][DEPTH];
  logic [12:0]      head_pos [LANES];
  logic [LANES-1:0] head_dead;

  for (genvar i = 0; i < LANES; i++) begin : g_queue
    assign queue_push[i] = {push_kind[i], lane_pos[i], push_source[i], push_flags[i]};

    candidate_queue #(.WIDTH(30), .DEPTH(DEPTH)) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (image_start),
      .push       (push[i]),
      .push_data  (queue_push[i]),
      .pop        (pop[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_data[i]),
      .room       (room[i]),
      .waiting    (waiting[i]),
      .slot_data  (slot_data[i])
    );

    assign head_pos[i]  = head_data[i][26:14];
    assign head_dead[i] = head_valid[i] && earlier(head_pos[i], front);
  end

  // Merge the queues in position order and keep to one position until its walk ends
  logic        open;
  logic [1:0]  open_lane;
  logic [12:0] open_pos;
  logic        open_live;
  logic        open_walking;
  logic        open_head;
  logic        still_open;
  logic [1:0]  choose;
  logic        have;

  assign open_live    = open && !earlier(open_pos, front);
  assign open_walking = !idle[open_lane] && walk_pos[open_lane][4:0] == open_pos[4:0];
  assign open_head    = head_valid[open_lane] && head_pos[open_lane][4:0] == open_pos[4:0];
  assign still_open   = open_live && (open_walking || open_head);

  logic [LANES-1:0] earliest;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      earliest[i] = head_valid[i];
      for (int j = 0; j < LANES; j++)
        if (j != i && head_valid[j] && close_earlier(head_pos[j], head_pos[i]))
          earliest[i] = 1'b0;
    end
  end

  always_comb begin
    choose = 2'd0;
    have   = 1'b0;
    if (still_open) begin
      choose = open_lane;
      have   = open_head;
    end else if (head_dead == '0) begin
      for (int i = LANES - 1; i >= 0; i--) begin
        if (earliest[i]) begin
          choose = 2'(i);
          have   = 1'b1;
        end
      end
    end
  end

  // Hold the next candidate in a register ahead of the window port
  logic        held_valid;
  logic [29:0] held_data;
  logic        take;

  assign take = have && (!held_valid || cand_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || image_start)
      held_valid <= 1'b0;
    else if (take)
      held_valid <= 1'b1;
    else if (cand_pop || (held_valid && earlier(held_data[26:14], front)))
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take)
      held_data <= head_data[choose];
  end

  assign cand_valid  = held_valid && !earlier(held_data[26:14], front);
  assign cand_kind   = held_data[29:27];
  assign cand_pos    = held_data[26:14];
  assign cand_source = held_data[13:2];
  assign cand_flags  = held_data[1:0];
  assign cand_held   = held_valid;

  for (genvar i = 0; i < LANES; i++) begin : g_pop
    assign pop[i] = head_dead[i] || (take && choose == 2'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      open <= 1'b0;
    end else if (take && head_data[choose][29:27] == KIND_START) begin
      open      <= 1'b1;
      open_lane <= choose;
      open_pos  <= head_pos[choose];
    end else begin
      open <= still_open;
    end
  end

  // The short position compares hold only near the front
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (close_earlier(following, front) == earlier(following, front));
      assert (close_earlier(walk_target, inserted) == earlier(walk_target, inserted));
    end
  end

  // Report the positions that wait for a lane or in a queue; refused reads are reported a cycle late
  logic [LANES-1:0] refused;
  logic [12:0]      refused_pos [LANES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      refused[i]     <= request[i] && !grant[i];
      refused_pos[i] <= lane_pos[i];
    end
  end

  always_comb begin
    contended = '0;
    if (from_table && (start != '0))
      contended[walk_target[2:0]] = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      if (refused[i])
        contended[refused_pos[i][2:0]] = 1'b1;
      for (int j = 0; j < DEPTH; j++) begin
        if (waiting[i][j])
          contended[slot_data[i][j][16:14]] = 1'b1;
      end
    end
  end

  // Report work in progress or due at the next edge
  assign active = start != '0 || idle != '1 || head_valid != '0 || held_valid || open || refused != '0;

endmodule
