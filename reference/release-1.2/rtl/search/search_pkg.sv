// Search group definitions
package search_pkg;

  // Candidate stream kinds
  localparam logic [2:0] KIND_START = 3'd0;
  localparam logic [2:0] KIND_CHAIN = 3'd1;
  localparam logic [2:0] KIND_EXT   = 3'd3;

  localparam int unsigned D_MAX = 4064;

  // Positions in flight are kept modulo 8192 and never lie 4096 or more apart.
  function automatic logic earlier(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] diff;
    diff = a - b;
    return diff[12];
  endfunction

  // Compare positions of the compare pipeline, which never lie 32 or more from the front
  function automatic logic near_earlier(input logic [12:0] a, input logic [12:0] b);
    logic [5:0] diff;
    diff = a[5:0] - b[5:0];
    return diff[5];
  endfunction

  // Compare positions of the dispatch, which never lie 16 or more apart
  function automatic logic close_earlier(input logic [12:0] a, input logic [12:0] b);
    logic [4:0] diff;
    diff = a[4:0] - b[4:0];
    return diff[4];
  endfunction

  // Count the leading matches from pixel 0, limited to the run length
  function automatic logic [3:0] match_length(input logic [7:0] equal, input logic [3:0] limit);
    logic [3:0] run;
    run = 4'd8;
    for (int k = 7; k >= 0; k--) begin
      if (!equal[k])
        run = 4'(k);
    end
    return (run < limit) ? run : limit;
  endfunction

endpackage
