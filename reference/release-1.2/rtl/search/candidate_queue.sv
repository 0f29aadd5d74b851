// Candidate queue of one chain lane
module candidate_queue #(
  parameter int unsigned WIDTH = 30,
  parameter int unsigned DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room,
  output logic [DEPTH-1:0] waiting,
  output logic [WIDTH-1:0] slot_data [DEPTH]
);

  logic [WIDTH-1:0]         slots [DEPTH];
  logic [$clog2(DEPTH)-1:0] read_index;
  logic [$clog2(DEPTH)-1:0] write_index;
  logic [$clog2(DEPTH):0]   count;

  assign head_valid = count != '0;
  assign head_data  = slots[read_index];

  // Keep room for the two pushes that a granted read can still cause
  assign room = count <= ($clog2(DEPTH)+1)'(DEPTH - 3);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= (write_index == ($clog2(DEPTH))'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == ($clog2(DEPTH))'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      count <= count + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      slots[write_index] <= push_data;
  end

  // Mark entries that wait in the queue this cycle
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [$clog2(DEPTH):0] offset;
      offset = ($clog2(DEPTH)+1)'(i) + ($clog2(DEPTH)+1)'(DEPTH) - ($clog2(DEPTH)+1)'(read_index);
      if (offset >= ($clog2(DEPTH)+1)'(DEPTH))
        offset = offset - ($clog2(DEPTH)+1)'(DEPTH);
      waiting[i]   = (offset < count) && !(pop && offset == '0);
      slot_data[i] = slots[i];
    end
  end

endmodule
