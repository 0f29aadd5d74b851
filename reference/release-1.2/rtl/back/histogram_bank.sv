// Histogram read-modify-write on one register file
module histogram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        clear,
  input  logic [6:0]  clear_word,
  input  logic        issue_valid,
  input  logic [8:0]  issue_counter,
  input  logic [20:0] issue_amount,
  output logic        busy,
  output logic        first_use,
  output logic [8:0]  first_use_counter,
  output logic        ren,
  output logic [6:0]  raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [63:0] wmask
);

  logic        read_valid;
  logic [8:0]  read_counter;
  logic [20:0] read_amount;

  logic        data_valid;
  logic [8:0]  data_counter;
  logic [20:0] data_amount;
  logic [20:0] data_value;

  logic        add_valid;
  logic [8:0]  add_counter;
  logic [20:0] add_amount;
  logic [20:0] add_value;
  logic        add_from_last;
  logic        add_from_older;
  logic [20:0] add_base;
  logic [20:0] add_total;

  logic        last_valid;
  logic [8:0]  last_counter;
  logic [20:0] last_value;
  logic [20:0] older_value;

  assign busy = read_valid || data_valid || add_valid;

  // Read the word
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_counter <= issue_counter;
    read_amount <= issue_amount;
  end

  assign ren = read_valid;
  assign raddr = read_counter[6:0];

  // Pass the read to the data stage
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_counter <= read_counter;
    data_amount <= read_amount;
  end

  // Select the lane from the macro output
  always_comb begin
    case (data_counter[8:7])
      2'd0:    data_value = rdata[20:0];
      2'd1:    data_value = rdata[41:21];
      default: data_value = rdata[62:42];
    endcase
  end

  // Note the two older updates of the same counter
  // A read misses the write of the update one ahead (still in the add stage)
  // and of the update two ahead (written in the cycle of the read).
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_counter <= data_counter;
    add_amount <= data_amount;
    add_value <= data_value;
    add_from_last <= add_valid && add_counter == data_counter;
    add_from_older <= last_valid && last_counter == data_counter;
  end

  // Add and write back
  always_comb begin
    if (add_from_last) begin
      add_base = last_value;
    end else if (add_from_older) begin
      add_base = older_value;
    end else begin
      add_base = add_value;
    end
  end

  assign add_total = add_base + add_amount;

  // Report a counter that leaves 0
  assign first_use = add_valid && add_base == 21'd0;
  assign first_use_counter = add_counter;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_counter <= add_counter;
    last_value <= add_total;
    older_value <= last_value;
  end

  always_comb begin
    if (clear) begin
      wen = 1'b1;
      waddr = clear_word;
      wdata = 64'd0;
      wmask = {64{1'b1}};
    end else begin
      wen = add_valid;
      waddr = add_counter[6:0];
      wdata = {1'b0, add_total, add_total, add_total};
      case (add_counter[8:7])
        2'd0:    wmask = {43'd0, {21{1'b1}}};
        2'd1:    wmask = {22'd0, {21{1'b1}}, 21'd0};
        default: wmask = {1'b0, {21{1'b1}}, 42'd0};
      endcase
    end
  end

endmodule
