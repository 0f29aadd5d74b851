// Match-pass transform and residual output
module transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_window,

  input  logic [447:0] residuals_s4,
  input  logic [3:0]   mode_s4,
  input  logic         match_s4,
  output logic [31:0]  residual_s5,

  input  logic         valid_s7,
  input  logic         match_s7,
  input  logic         last_stripe_s7,
  input  logic         last_image_s7,
  input  logic [7:0]   red_s7,
  input  logic [7:0]   blue_from_green_s7,
  input  logic [7:0]   blue_from_red_s7,

  input  logic         reserve,
  output logic         residual_credit,
  output logic         residual_pending,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_pixel,
  output logic         res_last_stripe,
  output logic         res_last_image
);

  // Nine entries cover the nine cycles from issue to the return of a credit
  localparam int DEPTH = 9;

  logic [3:0]  reference_mode;
  logic [23:0] kept_s6;
  logic [23:0] kept_s7;
  logic [7:0]  blue_s7;
  logic        push;
  logic        pop;
  logic [33:0] queue [0:DEPTH-1];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [3:0]  count;
  logic [3:0]  reserved;

  // Pick the tile mode, or mode 11 for the analysis pass
  assign reference_mode = match_s4 ? mode_s4 : 4'd11;

  always_ff @(posedge clk) begin
    residual_s5 <= 32'd0;
    for (int m = 0; m < 14; m++) begin
      if (reference_mode == 4'(m)) begin
        residual_s5 <= residuals_s4[m*32 +: 32];
      end
    end
  end

  // Carry alpha, green and blue to the cross-color result
  always_ff @(posedge clk) begin
    kept_s6 <= {residual_s5[31:24], residual_s5[15:8], residual_s5[7:0]};
    kept_s7 <= kept_s6;
  end

  // Combine the two blue terms, each of which already holds the blue residual
  assign blue_s7 = blue_from_green_s7 + blue_from_red_s7 - kept_s7[7:0];

  // Queue the residual pixels
  assign push = valid_s7 && match_s7;
  assign pop  = res_valid && res_ready;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [33:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_index == 4'(k)) || reset_window),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {last_image_s7, last_stripe_s7, kept_s7[23:16], red_s7, kept_s7[15:8], blue_s7};
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      reserved    <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == 4'(DEPTH - 1) ? 4'd0 : write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index == 4'(DEPTH - 1) ? 4'd0 : read_index + 4'd1;
      end
      count    <= count + {3'd0, push} - {3'd0, pop};
      reserved <= reserved + {3'd0, reserve} - {3'd0, pop};
    end
  end

  assign residual_credit  = reserved != 4'(DEPTH);
  assign residual_pending = reserved != 4'd0;

  assign res_valid       = count != 4'd0;
  assign res_pixel       = queue[read_index][31:0];
  assign res_last_stripe = queue[read_index][32];
  assign res_last_image  = queue[read_index][33];

endmodule
