// Isolation clamp to 1
module clamp_high #(
  parameter int WIDTH = 1
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    OR2x2_ASAP7_75t_R u_or (
      .A (d[i]),
      .B (iso),
      .Y (q[i])
    );
  end

endmodule
