// Twin engine beside the bench's own
`timescale 1ns/1ps

module survivor_twin (
  input logic         eng_clk,
  input logic         eng_rst_n,
  input logic [127:0] pix_tdata,
  input logic         pix_tvalid,
  input logic         pix_tready,
  input logic         pix_tlast,
  input logic         pix_tuser,
  input logic [63:0]  tok_tdata,
  input logic         tok_tvalid,
  input logic         tok_tready,
  input logic         tok_tlast,
  input logic         fab_clk,
  input logic         fab_rst_n,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [2:0]   ahb_hburst,
  input logic [3:0]   ahb_hprot,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic         pm_power_req,
  input logic         pm_power_ack,
  input logic [255:0] ring_in_data,
  input logic [15:0]  ring_in_hdr,
  input logic [255:0] ring_out_data,
  input logic [15:0]  ring_out_hdr,
  input logic         scan_en,
  input logic         test_mode,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  localparam int PINS = 11;

  logic         twin_pix_tready;
  logic [63:0]  twin_tok_tdata;
  logic         twin_tok_tvalid;
  logic         twin_tok_tlast;
  logic [31:0]  twin_ahb_hrdata;
  logic         twin_ahb_hreadyout;
  logic         twin_ahb_hresp;
  logic         twin_pm_power_ack;
  logic [255:0] twin_ring_out_data;
  logic [15:0]  twin_ring_out_hdr;
  logic [15:0]  twin_scan_out;

  match_engine_twin twin (
    .eng_clk       (eng_clk),
    .eng_rst_n     (eng_rst_n),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (twin_pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .tok_tdata     (twin_tok_tdata),
    .tok_tvalid    (twin_tok_tvalid),
    .tok_tready    (tok_tready),
    .tok_tlast     (twin_tok_tlast),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (twin_ahb_hrdata),
    .ahb_hreadyout (twin_ahb_hreadyout),
    .ahb_hresp     (twin_ahb_hresp),
    .pm_power_req  (pm_power_req),
    .pm_power_ack  (twin_pm_power_ack),
    .ring_in_data  (ring_in_data),
    .ring_in_hdr   (ring_in_hdr),
    .ring_out_data (twin_ring_out_data),
    .ring_out_hdr  (twin_ring_out_hdr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (twin_scan_out)
  );

  string  names [PINS] = '{"pix_tready", "tok_tdata", "tok_tvalid", "tok_tlast", "ahb_hrdata", "ahb_hreadyout",
                           "ahb_hresp", "pm_power_ack", "ring_out_data", "ring_out_hdr", "scan_out"};
  longint samples = 0;
  longint differing [PINS];
  longint in_reset [PINS];
  bit     seen [PINS];

  initial
    for (int pin = 0; pin < PINS; pin++) begin
      differing[pin] = 0;
      in_reset[pin] = 0;
      seen[pin] = 1'b0;
    end

  // Count one difference of a pin, and show the first
  task automatic note(input int pin, input logic [255:0] release_value, input logic [255:0] twin_value);
    differing[pin]++;
    if (!eng_rst_n || !fab_rst_n) in_reset[pin]++;
    if (!seen[pin]) begin
      seen[pin] = 1'b1;
      $display("twin: %s first differs at %0t ps (release %0h, twin %0h)", names[pin], $time, release_value, twin_value);
    end
  endtask

  // Compare every output at each edge of both clocks
  always @(posedge eng_clk or negedge eng_clk or posedge fab_clk or negedge fab_clk) begin
    samples++;
    if (pix_tready !== twin_pix_tready) note(0, pix_tready, twin_pix_tready);
    if (tok_tdata !== twin_tok_tdata) note(1, tok_tdata, twin_tok_tdata);
    if (tok_tvalid !== twin_tok_tvalid) note(2, tok_tvalid, twin_tok_tvalid);
    if (tok_tlast !== twin_tok_tlast) note(3, tok_tlast, twin_tok_tlast);
    if (ahb_hrdata !== twin_ahb_hrdata) note(4, ahb_hrdata, twin_ahb_hrdata);
    if (ahb_hreadyout !== twin_ahb_hreadyout) note(5, ahb_hreadyout, twin_ahb_hreadyout);
    if (ahb_hresp !== twin_ahb_hresp) note(6, ahb_hresp, twin_ahb_hresp);
    if (pm_power_ack !== twin_pm_power_ack) note(7, pm_power_ack, twin_pm_power_ack);
    if (ring_out_data !== twin_ring_out_data) note(8, ring_out_data, twin_ring_out_data);
    if (ring_out_hdr !== twin_ring_out_hdr) note(9, ring_out_hdr, twin_ring_out_hdr);
    if (scan_out !== twin_scan_out) note(10, scan_out, twin_scan_out);
  end

  final begin
    longint total;
    total = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      total += differing[pin];
      if (differing[pin] > 0)
        $display("twin: %s differs in %0d of %0d samples, %0d of them in a reset", names[pin], differing[pin], samples,
                 in_reset[pin]);
    end
    $display("TWIN SAMPLES %0d DIFFERENCES %0d", samples, total);
  end

endmodule

bind match_engine survivor_twin twin_check (.*);
