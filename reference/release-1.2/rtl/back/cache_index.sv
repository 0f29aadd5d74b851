// Color cache index
module cache_index (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] pixel,
  output logic [4:0]  index
);

  // The multiplier 0x1e35a7bd is taken in signed-digit form:
  // 2^0 - 2^2 - 2^6 + 2^11 + 2^13 - 2^15 - 2^17 - 2^19 + 2^22 - 2^25 + 2^29.
  // Each negative term is added as the inverted shifted pixel, and the
  // constant carries the +2^s that completes each two's complement.
  localparam logic [31:0] NEGATION_FIXUP = 32'h020A8044;

  logic [31:0] operand [12];
  logic [31:0] level1 [8];
  logic [31:0] level2 [6];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];
  logic [31:0] level5 [2];
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] sum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Form the signed-digit terms
  assign operand[0]  = pixel;
  assign operand[1]  = ~pixel << 2;
  assign operand[2]  = ~pixel << 6;
  assign operand[3]  = pixel << 11;
  assign operand[4]  = pixel << 13;
  assign operand[5]  = ~pixel << 15;
  assign operand[6]  = ~pixel << 17;
  assign operand[7]  = ~pixel << 19;
  assign operand[8]  = pixel << 22;
  assign operand[9]  = ~pixel << 25;
  assign operand[10] = pixel << 29;
  assign operand[11] = NEGATION_FIXUP;

  // Reduce twelve operands to two
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2 * i]     = sum3(operand[3 * i], operand[3 * i + 1], operand[3 * i + 2]);
      level1[2 * i + 1] = carry3(operand[3 * i], operand[3 * i + 1], operand[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[2 * i]     = sum3(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = carry3(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int i = 0; i < 2; i++) begin
      level3[2 * i]     = sum3(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = carry3(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = carry3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level5[0] = sum3(level4[0], level4[1], level4[2]);
    level5[1] = carry3(level4[0], level4[1], level4[2]);
  end

  // Register the carry-save pair
  always_ff @(posedge clk) begin
    if (enable) begin
      partial_sum   <= level5[0];
      partial_carry <= level5[1];
    end
  end

  // Add and keep the top five bits
  assign product = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    if (enable) begin
      index <= product[31:27];
    end
  end

endmodule
