// One chain walk
module chain_lane
  import search_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         image_start,
  input  logic [10:0]  width,
  input  logic [12:0]  front,

  input  logic         start,
  input  logic [12:0]  start_pos,
  input  logic [15:0]  start_entry,
  input  logic [3:0]   start_tag,
  input  logic         start_big,
  output logic         idle,
  output logic [12:0]  walk_pos,

  output logic         reading,
  output logic         request,
  output logic         request_macro,
  output logic [7:0]   request_word,
  input  logic         grant,
  input  logic [127:0] link0_rdata,
  input  logic [127:0] link1_rdata,
  input  logic [127:0] stage_links,
  input  logic [8:0]   stage_group,
  input  logic         stage_open,

  input  logic         room,
  output logic         push,
  output logic [2:0]   push_kind,
  output logic [11:0]  push_source,
  output logic [1:0]   push_flags,
  output logic         done,
  output logic [2:0]   done_count
);

  logic        active;
  logic [12:0] pos;
  logic [3:0]  tag;
  logic        big;

  logic [15:0] check;
  logic        check_valid;
  logic [2:0]  check_index;
  logic [11:0] last_entry;
  logic        last_after;
  logic        chain_open;

  logic [15:0] retry;
  logic        retry_valid;
  logic        data_valid;
  logic        data_macro;
  logic [2:0]  data_lane;
  logic        data_staged;
  logic [2:0]  next_index;

  // Stop a walk one cycle after its position is decided
  logic dead;

  always_ff @(posedge clk) begin
    if (start)
      dead <= 1'b0;
    else
      dead <= earlier(pos, front);
  end

  // Select the link that arrived this cycle
  logic [127:0] data_word;
  logic [15:0]  data_entry;

  assign data_word  = data_staged ? stage_links : (data_macro ? link1_rdata : link0_rdata);
  assign data_entry = data_word[{data_lane, 4'd0} +: 16];

  // Check the entry read in the previous step
  // The check gates this cycle's link read, so it compares the entry with the position instead of subtracting. An
  // entry after the position has wrapped, so it lies farther than any entry that is not after it. Distance 0 and the
  // distances above D_MAX are the 32 entries from the position on, which lie in its own block of 32 or the next.
  localparam int unsigned GAP_BITS = $clog2(4096 - D_MAX);

  if ((4096 - D_MAX) != (1 << GAP_BITS)) begin : g_gap_check
    $error("the distance check needs 4096 - D_MAX to be a power of two");
  end

  logic [11:0] entry;
  logic        same_block;
  logic        next_block;
  logic        low_after;
  logic        low_before;
  logic        after;
  logic        near;
  logic        farther;
  logic        in_range;
  logic        valid;
  logic        match;
  logic        finish;

  assign entry      = check[11:0];
  assign same_block = entry[11:GAP_BITS] == pos[11:GAP_BITS];
  assign next_block = entry[11:GAP_BITS] == pos[11:GAP_BITS] + 1'b1;
  assign low_after  = entry[GAP_BITS-1:0] > pos[GAP_BITS-1:0];
  assign low_before = entry[GAP_BITS-1:0] < pos[GAP_BITS-1:0];
  assign after      = entry[11:GAP_BITS] > pos[11:GAP_BITS] || (same_block && low_after);
  assign near       = same_block ? !low_before : next_block && low_before;
  assign farther    = (after == last_after) ? (entry < last_entry) : after;
  assign in_range   = !near && (big || !after);
  assign valid      = in_range && ((check_index == 3'd1) || farther);
  assign match      = check[15:12] == tag;
  assign finish     = check_valid && (!valid || check_index == 3'd6);

  // Issue the next link read before the entry is checked
  logic [15:0] source;
  logic        source_valid;
  logic [2:0]  source_index;
  logic        go_on;
  logic        walking;

  assign walking      = active && !dead;
  assign source       = start ? start_entry : (retry_valid ? retry : data_entry);
  assign source_valid = start || (walking && (retry_valid || data_valid));
  assign source_index = start ? 3'd1 : next_index;
  assign go_on        = start || (check_valid ? valid : chain_open);

  assign request       = source_valid && go_on && !finish && (source_index <= 3'd5) && room;
  assign reading       = retry_valid || data_valid;
  assign request_macro = source[3];
  assign request_word  = source[11:4];

  assign idle     = !active;
  assign walk_pos = pos;

  // Push candidates in walk order
  logic [2:0] pushed;

  always_comb begin
    push        = 1'b0;
    push_kind   = KIND_CHAIN;
    push_source = check[11:0];
    push_flags  = 2'b00;
    if (start) begin
      push        = 1'b1;
      push_kind   = KIND_START;
      push_source = start_pos[11:0] - {1'b0, width};
      push_flags  = {start_big || start_pos[11:0] != 12'd0, start_big || start_pos[11:0] >= {1'b0, width}};
    end else if (walking && check_valid && valid && match) begin
      push = 1'b1;
    end
  end

  // Report the end of the walk with its candidate count
  assign done       = walking && finish;
  assign done_count = pushed + 3'(push && !start);

  always_ff @(posedge clk) begin
    if (start)
      pushed <= '0;
    else if (push)
      pushed <= pushed + 3'd1;
  end

  // Advance the walk
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      active      <= 1'b0;
      check_valid <= 1'b0;
      retry_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      check_valid <= 1'b1;
      retry_valid <= !grant;
      data_valid  <= grant;
    end else if (!walking || finish) begin
      active      <= 1'b0;
      check_valid <= 1'b0;
      retry_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      check_valid <= data_valid;
      retry_valid <= source_valid && !(request && grant) && (source_index <= 3'd5);
      data_valid  <= request && grant;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pos           <= start_pos;
      tag           <= start_tag;
      big           <= start_big;
      check         <= start_entry;
      check_index   <= 3'd1;
      chain_open    <= 1'b1;
      retry         <= start_entry;
      next_index    <= grant ? 3'd2 : 3'd1;
    end else if (walking) begin
      if (check_valid) begin
        chain_open <= valid;
        last_entry <= entry;
        last_after <= after;
      end
      if (data_valid) begin
        check       <= data_entry;
        check_index <= next_index;
      end
      if (source_valid && !retry_valid)
        retry <= data_entry;
      if (request && grant)
        next_index <= next_index + 3'd1;
    end
  end

  // Remember where the read data comes from
  always_ff @(posedge clk) begin
    if (request) begin
      data_macro  <= source[3];
      data_lane   <= source[2:0];
      data_staged <= stage_open && (source[11:3] == stage_group);
    end
  end

endmodule
