// Row buffers and neighbour window
module row_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_window,
  input  logic         width_one,

  input  logic         issue,
  input  logic [31:0]  issue_green,
  input  logic [10:0]  issue_x,
  input  logic         issue_stripe_odd,
  input  logic         issue_stripe_row_zero,
  input  logic         issue_column_last,

  input  logic         valid_s1,
  input  logic         column_zero_s1,
  input  logic [1:0]   lane_s1,

  output logic [31:0]  pixel_s2,
  output logic [31:0]  left_s2,
  output logic [31:0]  above_s2,
  output logic [31:0]  above_left_s2,
  output logic [31:0]  above_right_s2,
  output logic [31:0]  row_first_s2,

  output logic         rowbuf0_ce,
  output logic         rowbuf0_we,
  output logic [7:0]   rowbuf0_addr,
  output logic [127:0] rowbuf0_wdata,
  input  logic [127:0] rowbuf0_rdata,
  output logic         rowbuf1_ce,
  output logic         rowbuf1_we,
  output logic [7:0]   rowbuf1_addr,
  output logic [127:0] rowbuf1_wdata,
  input  logic [127:0] rowbuf1_rdata
);

  logic [1:0]   lane;
  logic [31:0]  assembly [0:2];
  logic [127:0] write_data;
  logic         write_word;
  logic         read_word;
  logic         read_boundary;
  logic         read_macro;
  logic [7:0]   read_address;
  logic         read_select;
  logic [31:0]  pixel_s1;
  logic [127:0] read_data;
  logic [31:0]  held [1:3];
  logic [1:0]   next_lane;
  logic         fresh;
  logic [31:0]  above_right_next;
  logic         issue_clk;
  logic         window_clk;
  logic         held_clk;
  logic         first_clk;

  // Assemble the current row four pixels a word
  assign lane       = issue_x[1:0];
  assign write_word = issue && (lane == 2'd3 || issue_column_last);

  always_comb begin
    write_data[127:96] = issue_green;
    for (int i = 0; i < 3; i++) begin
      write_data[i*32 +: 32] = lane == 2'(i) ? issue_green : assembly[i];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_assembly
    logic        lane_clk;
    logic [31:0] pixel;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((issue && lane == 2'(i)) || reset_window),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      pixel <= issue_green;
    end

    assign assembly[i] = pixel;
  end

  // Read the row above ahead of use
  // A read at column 0 serves that pixel and a read at lane 2 serves the next
  // one. At a width of 1 the pixel above is the previous pixel, whose write
  // would collide with the read, so it is taken from the left neighbour.
  assign read_word     = issue && (issue_x == 11'd0 ? (issue_stripe_row_zero || !width_one)
                                                    : (lane == 2'd2 && !issue_column_last));
  assign read_boundary = issue_stripe_row_zero;
  assign read_macro    = read_boundary ? issue_stripe_odd : !issue_stripe_odd;
  assign read_address  = issue_x == 11'd0 ? 8'd0 : issue_x[9:2] + 8'd1;

  // Drive the macros
  // The line buffer is rowbuf[!stripe[0]] and the boundary row is
  // rowbuf[stripe[0]], so the last line buffer of a stripe becomes the
  // boundary row of the next one.
  always_comb begin
    rowbuf0_wdata = write_data;
    rowbuf1_wdata = write_data;
    rowbuf0_we    = write_word && issue_stripe_odd;
    rowbuf1_we    = write_word && !issue_stripe_odd;
    rowbuf0_ce    = rowbuf0_we || (read_word && !read_macro);
    rowbuf1_ce    = rowbuf1_we || (read_word && read_macro);
    rowbuf0_addr  = rowbuf0_we ? issue_x[9:2] : read_address;
    rowbuf1_addr  = rowbuf1_we ? issue_x[9:2] : read_address;
  end

  always_ff @(posedge clk) begin
    if (read_word) begin
      read_select <= read_macro;
    end
  end

  // Take the issued pixel
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || reset_window),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    pixel_s1 <= issue_green;
  end

  // Shift the window of the row above
  assign read_data = read_select ? rowbuf1_rdata : rowbuf0_rdata;
  assign fresh     = column_zero_s1 || lane_s1 == 2'd3;
  assign next_lane = lane_s1 + 2'd1;

  always_comb begin
    case (next_lane)
      2'd0:    above_right_next = read_data[31:0];
      2'd1:    above_right_next = fresh ? read_data[63:32] : held[1];
      2'd2:    above_right_next = held[2];
      default: above_right_next = held[3];
    endcase
  end

  // Step the neighbours with each valid pixel
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (valid_s1 || reset_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    above_right_s2 <= above_right_next;
    above_s2       <= column_zero_s1 ? read_data[31:0] : above_right_s2;
    above_left_s2  <= above_s2;
    left_s2        <= pixel_s2;
    pixel_s2       <= pixel_s1;
  end

  // Keep the rest of a fresh word
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((valid_s1 && fresh) || reset_window),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held[1] <= read_data[63:32];
    held[2] <= read_data[95:64];
    held[3] <= read_data[127:96];
  end

  // Keep the first pixel of the row
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((valid_s1 && column_zero_s1) || reset_window),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    row_first_s2 <= pixel_s1;
  end

endmodule
