// Token port with skid register
module token_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic [63:0] tok_tdata,
  output logic        tok_tvalid,
  output logic        tok_tlast,
  input  logic        tok_tready,
  output logic        sent,
  output logic        sent_last,
  output logic        valid_next
);

  logic        main_valid;
  logic [63:0] main_data;
  logic        main_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        main_free;

  assign tok_tvalid = main_valid;
  assign tok_tdata = main_data;
  assign tok_tlast = main_last;
  assign sent = main_valid && tok_tready;
  assign sent_last = sent && main_last;

  // Valid can only rise at the next edge from the skid register or a new token
  assign valid_next = skid_valid || in_valid;

  // Ready comes from a register only, because tok_tready arrives late
  assign in_ready = !skid_valid && !drain;
  assign main_free = !main_valid || tok_tready;

  // Load the port register
  // The data returns to 0 whenever the port is empty, so that the isolation
  // clamps and the reset give the same outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_data <= 64'd0;
      main_last <= 1'b0;
    end else if (main_free) begin
      if (skid_valid && !drain) begin
        main_valid <= 1'b1;
        main_data <= skid_data;
        main_last <= skid_last;
      end else if (in_valid && !drain) begin
        main_valid <= 1'b1;
        main_data <= in_data;
        main_last <= in_last;
      end else begin
        main_valid <= 1'b0;
        main_data <= 64'd0;
        main_last <= 1'b0;
      end
    end
  end

  // Park a token while the port is stalled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (main_free && !drain) begin
      skid_valid <= 1'b0;
    end else if (!main_free && in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Sample the token into the skid register whenever it is empty
  // A token is offered only while the skid register is empty, so this takes
  // the same token as loading on a stall would, and tok_tready drives only the
  // port register's enable.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
