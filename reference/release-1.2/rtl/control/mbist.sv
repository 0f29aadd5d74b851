// March C- memory BIST
module mbist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                reset_window,
  output logic                clock_request,
  input  logic                start,
  input  logic                abort,
  output logic                busy,
  output logic                done,
  output logic [13:0]         fail,

  output logic                bist_sel,
  output logic [7:0]          bist_addr,

  output logic                sram256_ce,
  output logic                sram256_we,
  output logic [127:0]        sram256_wdata,
  input  logic [7:0][127:0]   sram256_rdata,

  output logic                sram64_ce,
  output logic                sram64_we,
  output logic [255:0]        sram64_wdata,
  input  logic [255:0]        sram64_rdata,

  output logic                rf_ren,
  output logic                rf_wen,
  output logic [63:0]         rf_wdata,
  input  logic [4:0][63:0]    rf_rdata
);

  localparam int SRAM256_GROUPS = 8;
  localparam int SRAM64_GROUPS  = 16;
  localparam int RF_GROUPS      = 4;

  // March elements, in order
  localparam logic [2:0] UP_W0     = 3'd0;
  localparam logic [2:0] UP_R0W1   = 3'd1;
  localparam logic [2:0] UP_R1W0   = 3'd2;
  localparam logic [2:0] DOWN_R0W1 = 3'd3;
  localparam logic [2:0] DOWN_R1W0 = 3'd4;
  localparam logic [2:0] UP_R0     = 3'd5;

  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;

  logic       last_op;
  logic       last_address;
  logic       op_write;
  logic       op_inverse;
  logic [1:0] op_pattern;
  logic       within_128;
  logic       within_64;

  logic       issue_valid;
  logic       issue_write;
  logic [1:0] issue_pattern;
  logic       issue_active_128;
  logic       issue_active_64;

  logic       compare_valid;
  logic [1:0] compare_pattern;
  logic       compare_active_128;
  logic       compare_active_64;

  logic [7:0][SRAM256_GROUPS-1:0] sram256_miss;
  logic [SRAM64_GROUPS-1:0]       sram64_miss;
  logic [4:0][RF_GROUPS-1:0]      rf_miss;
  logic                           check_valid;
  logic                           check_active_128;
  logic                           check_active_64;
  logic                           finish;
  logic                           finish_delay;
  logic                           finish_compare;
  logic                           controller_clk;

  // Decode the current operation
  always_comb begin
    case (element)
      UP_W0: begin
        op_write   = 1'b1;
        op_inverse = 1'b0;
      end
      UP_R0W1, DOWN_R0W1: begin
        op_write   = second_op;
        op_inverse = second_op;
      end
      UP_R1W0, DOWN_R1W0: begin
        op_write   = second_op;
        op_inverse = !second_op;
      end
      default: begin
        op_write   = 1'b0;
        op_inverse = 1'b0;
      end
    endcase
  end

  // Form the two-bit data pattern
  // Bit j of word w is (j + w) mod 2 on the checkerboard, so even words hold
  // 0xAA..AA and odd words 0x55..55. Every macro width is a multiple of two.
  assign op_pattern = (checkerboard ? {!address[0], address[0]} : 2'b00) ^ {2{op_inverse}};

  assign last_address = (element == DOWN_R0W1 || element == DOWN_R1W0) ? (address == 8'd0) : (address == 8'd255);
  assign last_op      = (element == UP_W0 || element == UP_R0) ? 1'b1 : second_op;
  assign within_128   = !address[7];
  assign within_64    = !address[7] && !address[6];

  // Clock the controller only during a run
  // Every stage that can still change keeps the request up until the run has
  // drained. The fail bits stay on the engine clock, because the always-on
  // side reads them. The issue, compare and miss data of an aborted run are
  // left as they were, and a new run reloads them before they are used.
  assign clock_request = busy || done || issue_valid || compare_valid || check_valid;

  clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (clock_request || start || reset_window),
    .test_enable (scan_en),
    .gated_clk   (controller_clk)
  );

  // Step through elements and backgrounds
  always_ff @(posedge controller_clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      checkerboard <= 1'b0;
      element      <= UP_W0;
      second_op    <= 1'b0;
      address      <= '0;
      finish       <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      finish  <= 1'b0;
    end else if (start && !running) begin
      running      <= 1'b1;
      checkerboard <= 1'b0;
      element      <= UP_W0;
      second_op    <= 1'b0;
      address      <= '0;
      finish       <= 1'b0;
    end else if (running) begin
      finish <= 1'b0;
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          if (element == DOWN_R0W1 || element == DOWN_R1W0) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end else if (element != UP_R0) begin
          element <= element + 3'd1;
          if (element == UP_R1W0 || element == DOWN_R0W1) begin
            address <= 8'd255;
          end else begin
            address <= 8'd0;
          end
        end else if (!checkerboard) begin
          checkerboard <= 1'b1;
          element      <= UP_W0;
          address      <= 8'd0;
        end else begin
          running <= 1'b0;
          finish  <= 1'b1;
        end
      end
    end else begin
      finish <= 1'b0;
    end
  end

  // Register the macro controls
  always_ff @(posedge controller_clk) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_write      <= 1'b0;
      issue_active_128 <= 1'b0;
      issue_active_64  <= 1'b0;
      bist_addr        <= '0;
      issue_pattern    <= 2'b00;
    end else begin
      issue_valid      <= running && !abort;
      issue_write      <= op_write;
      issue_active_128 <= within_128;
      issue_active_64  <= within_64;
      bist_addr        <= address;
      issue_pattern    <= op_pattern;
    end
  end

  assign bist_sel      = issue_valid;
  assign sram256_ce    = issue_valid;
  assign sram256_we    = issue_write;
  assign sram256_wdata = {64{issue_pattern}};
  assign sram64_ce     = issue_valid && issue_active_64;
  assign sram64_we     = issue_write;
  assign sram64_wdata  = {128{issue_pattern}};
  assign rf_ren        = issue_valid && issue_active_128 && !issue_write;
  assign rf_wen        = issue_valid && issue_active_128 && issue_write;
  assign rf_wdata      = {32{issue_pattern}};

  // Hold the expected data for the compare
  always_ff @(posedge controller_clk) begin
    if (!rst_n) begin
      compare_valid      <= 1'b0;
      compare_active_128 <= 1'b0;
      compare_active_64  <= 1'b0;
      compare_pattern    <= 2'b00;
    end else begin
      compare_valid      <= issue_valid && !issue_write && !abort;
      compare_active_128 <= issue_active_128;
      compare_active_64  <= issue_active_64;
      compare_pattern    <= issue_pattern;
    end
  end

  // Compare read data in groups of 16 bits
  // The read data goes through one XOR and a 16-input OR before a flop, to
  // keep the path from the macro output short.
  always_ff @(posedge controller_clk) begin
    for (int m = 0; m < 8; m++) begin
      for (int g = 0; g < SRAM256_GROUPS; g++) begin
        sram256_miss[m][g] <= |(sram256_rdata[m][g*16 +: 16] ^ {8{compare_pattern}});
      end
    end
    for (int g = 0; g < SRAM64_GROUPS; g++) begin
      sram64_miss[g] <= |(sram64_rdata[g*16 +: 16] ^ {8{compare_pattern}});
    end
    for (int m = 0; m < 5; m++) begin
      for (int g = 0; g < RF_GROUPS; g++) begin
        rf_miss[m][g] <= |(rf_rdata[m][g*16 +: 16] ^ {8{compare_pattern}});
      end
    end
  end

  always_ff @(posedge controller_clk) begin
    if (!rst_n) begin
      check_valid      <= 1'b0;
      check_active_128 <= 1'b0;
      check_active_64  <= 1'b0;
    end else begin
      check_valid      <= compare_valid && !abort;
      check_active_128 <= compare_active_128;
      check_active_64  <= compare_active_64;
    end
  end

  // Collect sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !running) begin
      fail <= '0;
    end else if (check_valid) begin
      for (int m = 0; m < 8; m++) begin
        if (|sram256_miss[m]) begin
          fail[m] <= 1'b1;
        end
      end
      if (check_active_64 && |sram64_miss) begin
        fail[8] <= 1'b1;
      end
      for (int m = 0; m < 5; m++) begin
        if (check_active_128 && |rf_miss[m]) begin
          fail[9 + m] <= 1'b1;
        end
      end
    end
  end

  // Finish after the last compare
  always_ff @(posedge controller_clk) begin
    if (!rst_n) begin
      finish_delay   <= 1'b0;
      finish_compare <= 1'b0;
      done           <= 1'b0;
    end else begin
      finish_delay   <= finish && !abort;
      finish_compare <= finish_delay && !abort;
      done           <= finish_compare && !abort;
    end
  end

  assign busy = running || finish || finish_delay || finish_compare;

endmodule
