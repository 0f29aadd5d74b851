// Symbol histograms
module histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        image_start,
  output logic        cleared,
  input  logic        update_accept,
  input  logic        update_literal,
  input  logic        update_cache,
  input  logic        update_backref,
  input  logic [31:0] update_pixel,
  input  logic [4:0]  update_index,
  input  logic [4:0]  update_length_symbol,
  input  logic [5:0]  update_distance_symbol,
  output logic        update_stall,
  input  logic        finish,
  output logic        idle,
  output logic [20:0] green_total,
  output logic [20:0] literal_total,
  output logic [20:0] distance_total,
  output logic [8:0]  green_used,
  output logic [8:0]  red_used,
  output logic [8:0]  blue_used,
  output logic [8:0]  alpha_used,
  output logic [5:0]  distance_used,
  output logic        hist0_ren,
  output logic [6:0]  hist0_raddr,
  input  logic [63:0] hist0_rdata,
  output logic        hist0_wen,
  output logic [6:0]  hist0_waddr,
  output logic [63:0] hist0_wdata,
  output logic [63:0] hist0_wmask,
  output logic        hist1_ren,
  output logic [6:0]  hist1_raddr,
  input  logic [63:0] hist1_rdata,
  output logic        hist1_wen,
  output logic [6:0]  hist1_waddr,
  output logic [63:0] hist1_wdata,
  output logic [63:0] hist1_wmask,
  output logic        hist2_ren,
  output logic [6:0]  hist2_raddr,
  input  logic [63:0] hist2_rdata,
  output logic        hist2_wen,
  output logic [6:0]  hist2_waddr,
  output logic [63:0] hist2_wdata,
  output logic [63:0] hist2_wmask
);

  logic        clearing;
  logic [6:0]  clear_word;

  logic        run_valid;
  logic [7:0]  run_symbol;
  logic [20:0] run_count;
  logic        alpha_valid;
  logic [7:0]  alpha_symbol;
  logic [20:0] alpha_count;
  logic        distance_valid;
  logic [5:0]  distance_symbol;

  logic [7:0]  literal_alpha;
  logic [7:0]  literal_red;
  logic [7:0]  literal_green;
  logic [7:0]  literal_blue;
  logic        take_literal;
  logic        take_cache;
  logic        take_backref;
  logic        run_continues;
  logic        alpha_issue;
  logic        distance_issue;

  logic        issue0_valid;
  logic [8:0]  issue0_counter;
  logic        issue1_valid;
  logic [8:0]  issue1_counter;
  logic [20:0] issue1_amount;
  logic        issue2_valid;
  logic [8:0]  issue2_counter;
  logic [20:0] issue2_amount;
  logic        busy0;
  logic        busy1;
  logic        busy2;
  logic        first_use [3];
  logic [8:0]  first_use_counter [3];

  assign {literal_alpha, literal_red, literal_green, literal_blue} = update_pixel;

  // Clear all three macros after image start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      cleared <= 1'b0;
      clear_word <= 7'd0;
    end else if (image_start) begin
      clearing <= 1'b1;
      cleared <= 1'b0;
      clear_word <= 7'd0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
      if (clear_word == 7'd127) begin
        clearing <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // Stall only when a queue is full
  // A literal and a backreference keep macros 1 and 2 or macro 0 busy, so
  // the queue they need cannot drain in the same cycle.
  assign run_continues = run_valid && run_symbol == literal_alpha;
  assign update_stall = (update_literal && run_valid && !run_continues && alpha_valid)
                     || (update_backref && distance_valid);

  assign take_literal = update_accept && update_literal;
  assign take_cache = update_accept && update_cache;
  assign take_backref = update_accept && update_backref;

  // Gather alpha counts in the run register
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      run_valid <= 1'b0;
    end else if (take_literal) begin
      run_valid <= 1'b1;
    end else if (finish && !alpha_valid) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_literal) begin
      if (run_continues) begin
        run_count <= run_count + 21'd1;
      end else begin
        run_symbol <= literal_alpha;
        run_count <= 21'd1;
      end
    end
  end

  // Queue a finished run
  assign alpha_issue = alpha_valid && !take_literal;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      alpha_valid <= 1'b0;
    end else if (take_literal && run_valid && !run_continues) begin
      alpha_valid <= 1'b1;
    end else if (finish && run_valid && !alpha_valid) begin
      alpha_valid <= 1'b1;
    end else if (alpha_issue) begin
      alpha_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((take_literal && run_valid && !run_continues) || (finish && run_valid && !alpha_valid)) begin
      alpha_symbol <= run_symbol;
      alpha_count <= run_count;
    end
  end

  // Hold the distance of a backreference for a free cycle of macro 0
  assign distance_issue = distance_valid && !take_literal && !take_cache && !take_backref;

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      distance_valid <= 1'b0;
    end else if (take_backref) begin
      distance_valid <= 1'b1;
    end else if (distance_issue) begin
      distance_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_backref) begin
      distance_symbol <= update_distance_symbol;
    end
  end

  // Pick one update per macro
  // Counter c of a macro is lane c div 128 of word c mod 128. Macro 0 holds
  // green 0 to 255, length symbols from 256, cache indices from 280 and
  // distance symbols from 312. Macros 1 and 2 hold red and blue, with alpha
  // from 256.
  always_comb begin
    issue0_valid = take_literal || take_cache || take_backref || distance_issue;
    if (take_literal) begin
      issue0_counter = {1'b0, literal_green};
    end else if (take_cache) begin
      issue0_counter = 9'd280 + {4'd0, update_index};
    end else if (take_backref) begin
      issue0_counter = 9'd256 + {4'd0, update_length_symbol};
    end else begin
      issue0_counter = 9'd312 + {3'd0, distance_symbol};
    end
  end

  always_comb begin
    issue1_valid = take_literal || (alpha_issue && !alpha_symbol[7]);
    issue2_valid = take_literal || (alpha_issue && alpha_symbol[7]);
    if (take_literal) begin
      issue1_counter = {1'b0, literal_red};
      issue1_amount = 21'd1;
      issue2_counter = {1'b0, literal_blue};
      issue2_amount = 21'd1;
    end else begin
      issue1_counter = {2'd2, alpha_symbol[6:0]};
      issue1_amount = alpha_count;
      issue2_counter = {2'd2, alpha_symbol[6:0]};
      issue2_amount = alpha_count;
    end
  end

  histogram_bank u_bank0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (image_start),
    .clear             (clearing),
    .clear_word        (clear_word),
    .issue_valid       (issue0_valid),
    .issue_counter     (issue0_counter),
    .issue_amount      (21'd1),
    .busy              (busy0),
    .first_use         (first_use[0]),
    .first_use_counter (first_use_counter[0]),
    .ren               (hist0_ren),
    .raddr             (hist0_raddr),
    .rdata             (hist0_rdata),
    .wen               (hist0_wen),
    .waddr             (hist0_waddr),
    .wdata             (hist0_wdata),
    .wmask             (hist0_wmask)
  );

  histogram_bank u_bank1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (image_start),
    .clear             (clearing),
    .clear_word        (clear_word),
    .issue_valid       (issue1_valid),
    .issue_counter     (issue1_counter),
    .issue_amount      (issue1_amount),
    .busy              (busy1),
    .first_use         (first_use[1]),
    .first_use_counter (first_use_counter[1]),
    .ren               (hist1_ren),
    .raddr             (hist1_raddr),
    .rdata             (hist1_rdata),
    .wen               (hist1_wen),
    .waddr             (hist1_waddr),
    .wdata             (hist1_wdata),
    .wmask             (hist1_wmask)
  );

  histogram_bank u_bank2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (image_start),
    .clear             (clearing),
    .clear_word        (clear_word),
    .issue_valid       (issue2_valid),
    .issue_counter     (issue2_counter),
    .issue_amount      (issue2_amount),
    .busy              (busy2),
    .first_use         (first_use[2]),
    .first_use_counter (first_use_counter[2]),
    .ren               (hist2_ren),
    .raddr             (hist2_raddr),
    .rdata             (hist2_rdata),
    .wen               (hist2_wen),
    .waddr             (hist2_waddr),
    .wdata             (hist2_wdata),
    .wmask             (hist2_wmask)
  );

  // Count totals and used symbols
  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      green_total <= 21'd0;
      literal_total <= 21'd0;
      distance_total <= 21'd0;
    end else begin
      if (take_literal || take_cache || take_backref) begin
        green_total <= green_total + 21'd1;
      end
      if (take_literal) begin
        literal_total <= literal_total + 21'd1;
      end
      if (take_backref) begin
        distance_total <= distance_total + 21'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_start) begin
      green_used <= 9'd0;
      red_used <= 9'd0;
      blue_used <= 9'd0;
      alpha_used <= 9'd0;
      distance_used <= 6'd0;
    end else begin
      if (first_use[0] && first_use_counter[0] < 9'd312) begin
        green_used <= green_used + 9'd1;
      end
      if (first_use[0] && first_use_counter[0] >= 9'd312) begin
        distance_used <= distance_used + 6'd1;
      end
      if (first_use[1] && !first_use_counter[1][8]) begin
        red_used <= red_used + 9'd1;
      end
      if (first_use[2] && !first_use_counter[2][8]) begin
        blue_used <= blue_used + 9'd1;
      end
      alpha_used <= alpha_used + {8'd0, first_use[1] && first_use_counter[1][8]} + {8'd0, first_use[2] && first_use_counter[2][8]};
    end
  end

  assign idle = cleared && !run_valid && !alpha_valid && !distance_valid && !busy0 && !busy1 && !busy2;

endmodule
