diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 12:03:19.971419322 +0000
+++ b/tb/README.rst	2026-12-26 12:20:40.024457994 +0000
@@ -5,7 +5,9 @@
 only. It sends the pixel beats of a case from ``tests/cases/<case>/``,
 compares every token and ``tok_tlast`` with the expected stream of the
 reference model, programs the engine over AHB-Lite, acts as the power
-manager, and drives random data into the ring. Each run ends with
+manager, and drives random data into the ring. For an image started with
+``CACHE_OFF`` set it reads the case from ``eco/eco1/cases/<case>/``, which
+holds the model's stream for that bit. Each run ends with
 ``BENCH PASS`` as its last line, or stops at the first ``BENCH FAIL`` with
 the token, register or signal that differed.
 
@@ -34,7 +36,10 @@
 
 Build the bench once from the project root, then start one run per test.
 You need the RTL file list, the macro models and, for the clamp gates, the
-cell models:
+cell models. This is the bench of release 1.2, which runs on the patched RTL:
+make the patched copies in ``build/eco1/src/`` first (``make eco1-sources``)
+and build with ``-f build/eco1/src/rtl/files.f`` and ``-Ibuild/eco1/src/tb``
+in place of the release 1.1 paths below:
 
 .. code-block:: sh
 
@@ -45,12 +50,14 @@
 
 The build takes about half a minute on two threads. ``+seed=N`` changes the
 random backpressure, gaps, reset moments and ring data (default 1), and
-``+cases=DIR`` reads the cases from another folder.
+``+cases=DIR`` reads the cases from another folder. ``+cache_off_cases=DIR``
+does the same for the ``CACHE_OFF`` streams.
 
 Runs
 ----
 
-All twelve runs take about six and a half seconds together on the RTL.
+All twelve runs take about 17 seconds together on the patched RTL, against
+about 14 seconds for release 1.1 on the same loaded machine.
 
 ===============  ======================================================================
 run              what it checks
@@ -59,7 +66,9 @@
                  after one isolated position (``one_pixel``) that measures the fixed
                  depths at the ports. Prints the throughput figures, the search latency
                  seen at the ports against ``SEARCH_MAX_CYCLES``, and the port
-                 occupancy from ``SEARCHED``, ``WINDOW_READS`` and ``CHAIN_READS``
+                 occupancy from ``SEARCHED``, ``WINDOW_READS`` and ``CHAIN_READS``.
+                 Then ``photo`` again with ``CACHE_OFF`` set, against its own
+                 stream, which prints the cache-off throughput figures
 ``peak``         both passes of ``noise`` with new random ring data on every
                  ``fab_clk`` cycle; the power workload
 ``bist``         ``BIST_START`` timing and result, ``START`` and ``BIST_START`` refused
@@ -72,7 +81,10 @@
 ``ahb``          reset value and access type of every register, unmapped addresses,
                  ERROR on every size but a word, unselected and IDLE transfers, commands
                  refused while off or busy, the size limits, several ``CONTROL`` bits in
-                 one write, size registers written while busy
+                 one write, size registers written while busy. ``CONFIG``: reset
+                 value, bit 0 alone, writes of 0 to its neighbours and to unmapped
+                 addresses one address bit away, unselected, IDLE and ERROR writes,
+                 kept through ``eng_rst_n`` and the images
 ``stalls``       ``odd`` and ``flat`` with random gaps on ``pix_tvalid`` (and random data
                  in the gaps) and random or long stalls on ``tok_tready``, then
                  ``one_pixel`` sixteen times with a stall of one or two cycles before
@@ -81,7 +93,12 @@
                  ``second`` at once, ``window_hazard``, ``second`` with ``tlast``
                  and ``tuser`` out of place, ``second`` again and right after it
                  ``stale_heads``, then ``flat_opaque``, ``busy_window``, ``plane_tail``
-                 and ``stripe_seam``
+                 and ``stripe_seam``. Then the ``CACHE_OFF`` images: ``odd``
+                 with the bit written during it, in both directions; ``second``
+                 and ``flat`` back to back with the bit toggled, each ``START``
+                 between two ``CONFIG`` writes in consecutive transfers; the bit
+                 through a power cycle and ``eng_rst_n``; and ``noise`` with the
+                 bit set
 ``eng_reset``    ``eng_rst_n`` alone during traffic, with a token waiting at a stalled
                  sink, in the code lengths, during BIST and with a snapshot pending;
                  accesses while it is held and on the first edge after it; three
@@ -89,7 +106,8 @@
                  edge precedes, with ``STATUS`` read from that edge on
 ``fab_reset``    ``fab_rst_n`` alone during traffic, after BIST, while off, during a
                  power-down held by the sink and during power-up; writes on the edges
-                 that its synchronizer still holds must be ignored
+                 that its synchronizer still holds must be ignored. ``CONFIG``
+                 written during the first image must read 0 after the reset
 ``reset_min``    18 resets at their minimum length (16 ``eng_clk``, 8 ``fab_clk``
                  cycles), each kind alone and both together, at random moments of six
                  activities, each followed by a checked image
@@ -107,19 +125,21 @@
 The ``photo`` run prints the throughput that the sign-off goals use, and
 ``bist`` prints the BIST time:
 
-=========================  ==========================================================
-figure                     measured at the ports
-=========================  ==========================================================
-``analysis_cycles``        first to last accepted analysis beat of each stripe,
-                           counted inclusively and summed over the stripes
-``analysis_pixels``        pixels of those passes
-``match_cycles``           first accepted match beat of each stripe to the transfer of
-                           its last match-pass token, summed
-``match_pixels``           pixels of those passes
-``search_max_cycles``      ``SEARCH_MAX_CYCLES`` after a ``SNAPSHOT``
-``bist_cycles``            ``eng_clk`` cycles from the data phase of the ``BIST_START``
-                           write to the ``STATUS`` read that shows ``BIST_DONE``
-=========================  ==========================================================
+============================  ==========================================================
+figure                        measured at the ports
+============================  ==========================================================
+``analysis_cycles``           first to last accepted analysis beat of each stripe,
+                              counted inclusively and summed over the stripes
+``analysis_pixels``           pixels of those passes
+``match_cycles``              first accepted match beat of each stripe to the transfer of
+                              its last match-pass token, summed
+``match_pixels``              pixels of those passes
+``search_max_cycles``         ``SEARCH_MAX_CYCLES`` after a ``SNAPSHOT``
+``cache_off_match_cycles``    ``match_cycles`` of ``photo`` started with ``CACHE_OFF`` set
+``cache_off_match_pixels``    pixels of those passes
+``bist_cycles``               ``eng_clk`` cycles from the data phase of the ``BIST_START``
+                              write to the ``STATUS`` read that shows ``BIST_DONE``
+============================  ==========================================================
 
 The search latency at the ports runs from the transfer of the beat that
 holds ``q[p + 7]`` (or the stripe's last pixel), plus one cycle a lane, to
@@ -217,6 +237,13 @@
 parameter tokens of a stripe 22 cycles apart while ``tok_tready`` is    S Analysis pass
 high
 each counter snapshot reads the same twice                              I Registers
+``CONFIG`` reset value, bit 0 alone, kept through ``eng_rst_n`` and     S Color cache off
+power-down, cleared by ``fab_rst_n``; no write elsewhere changes it
+``CACHE_OFF`` written during an image or right after ``START`` acts     S Color cache off
+at the next ``START`` only
+no cache token, and length 0 for green symbols 280 to 311, in an        S Color cache off, S Code
+image started with ``CACHE_OFF`` set (also checked on the stream        builder
+files)
 BIST result 0, ``BIST_CYCLES`` within 5,120 and 5,184                   S Memory BIST
 ``BIST_FAIL`` set for exactly the faulty macros, kept through a power   S Memory BIST, S Reset, power-down
 cycle and ``CLEAR``, cleared by ``BIST_START``                          and power-up, I Registers
diff -ruN a/tb/match_engine_tb.sv b/tb/match_engine_tb.sv
--- a/tb/match_engine_tb.sv	2026-12-26 12:03:19.971582528 +0000
+++ b/tb/match_engine_tb.sv	2026-12-26 12:06:30.666547489 +0000
@@ -21,6 +21,7 @@
   localparam logic [11:0] REG_IMAGE_HEIGHT      = 12'h010;
   localparam logic [11:0] REG_BIST_FAIL         = 12'h014;
   localparam logic [11:0] REG_PARAMETERS        = 12'h018;
+  localparam logic [11:0] REG_CONFIG            = 12'h01C;
   localparam logic [11:0] REG_SEARCH_MAX_CYCLES = 12'h020;
   localparam logic [11:0] REG_SEARCHED          = 12'h024;
   localparam logic [11:0] REG_WINDOW_READS      = 12'h028;
@@ -37,6 +38,8 @@
   localparam logic [31:0] CTRL_SNAPSHOT   = 32'h4;
   localparam logic [31:0] CTRL_CLEAR      = 32'h8;
 
+  localparam logic [31:0] CONFIG_CACHE_OFF = 32'h1;
+
   localparam logic [31:0] ST_ENGINE_ON      = 32'h001;
   localparam logic [31:0] ST_BUSY           = 32'h002;
   localparam logic [31:0] ST_DONE           = 32'h004;
@@ -140,6 +143,7 @@
   // Run control
   string   test_name = "photo";
   string   case_root = "tests/cases";
+  string   cache_off_root = "eco/eco1/cases";
   int      seed = 1;
   real     eng_period_ns = 0.909;
   realtime watchdog_ns = 100000.0;
@@ -258,6 +262,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_root));
+    void'($value$plusargs("cache_off_cases=%s", cache_off_root));
     random_state = 32'h9E3779B9 ^ seed;
     if (random_state == 0)
       random_state = 32'h1;
diff -ruN a/tb/match_engine_tb_images.svh b/tb/match_engine_tb_images.svh
--- a/tb/match_engine_tb_images.svh	2026-12-26 12:03:19.971815664 +0000
+++ b/tb/match_engine_tb_images.svh	2026-12-26 12:30:04.439638163 +0000
@@ -153,6 +153,54 @@
     finish_image();
   endtask
 
+  task automatic begin_cache_off_image(input string name);
+    load_cache_off_case(name);
+    wait_eng(2);
+    start_image();
+  endtask
+
+  task automatic run_cache_off_image(input string name);
+    begin_cache_off_image(name);
+    finish_image();
+  endtask
+
+  // START for the loaded case between two CONFIG writes in back-to-back transfers; it must be accepted
+  task automatic start_between_config(input logic [31:0] leading, input logic [31:0] trailing);
+    logic [31:0] status;
+    wait_eng(2);
+    ahb_clear();
+    ahb_add_write(REG_IMAGE_WIDTH, image_width);
+    ahb_add_write(REG_IMAGE_HEIGHT, image_height);
+    ahb_add_write(REG_CONFIG, leading);
+    ahb_add_write(REG_CONTROL, CTRL_START);
+    ahb_add_write(REG_CONFIG, trailing);
+    ahb_add_read(REG_CONFIG);
+    ahb_add_read(REG_STATUS);
+    start_accepted = 1'b1;
+    image_start_cycle = eng_cycle;
+    ahb_run();
+    status = ahb_op_rdata[6];
+    if (ahb_op_rdata[5] != (trailing & CONFIG_CACHE_OFF))
+      fail($sformatf("CONFIG reads %08h right after a write of %08h", ahb_op_rdata[5], trailing));
+    if ((status & (ST_BUSY | ST_DONE | ST_SNAPSHOT_VALID)) != ST_BUSY)
+      fail($sformatf("START of %s between CONFIG writes: STATUS %s, expected busy with DONE and SNAPSHOT_VALID clear",
+                     case_name, status_text(status)));
+  endtask
+
+  // Match-pass cycles of the last image
+  function automatic void match_pass_cycles(output longint cycles, output longint pixels);
+    longint first;
+    longint last;
+    cycles = 0;
+    pixels = 0;
+    for (int s = 0; s < stripe_count; s++) begin
+      first = beat_accept_cycle[pass_first_beat[2 * s + 1]];
+      last = token_accept_cycle[stripe_last_match_token[s]];
+      cycles += last - first + 1;
+      pixels += longint'(stripe_positions[s]);
+    end
+  endfunction
+
   task automatic take_snapshot_body();
     logic [31:0] status;
     command(CTRL_SNAPSHOT);
diff -ruN a/tb/match_engine_tb_streams.svh b/tb/match_engine_tb_streams.svh
--- a/tb/match_engine_tb_streams.svh	2026-12-26 12:03:19.971902517 +0000
+++ b/tb/match_engine_tb_streams.svh	2026-12-26 12:30:04.443686781 +0000
@@ -8,6 +8,7 @@
   logic [31:0]  config_mem   [6];
 
   string case_name = "";
+  bit    case_cache_off = 1'b0;
   int    image_width;
   int    image_height;
   int    beat_count;
@@ -201,9 +202,27 @@
     tile_gaps++;
   endfunction
 
+  // Find a cache symbol length in a token
+  function automatic bit cache_length_set(input logic [63:0] token);
+    int first;
+    if (token[63:61] != 3'd4 || token[60:58] != 3'd0)
+      return 1'b0;
+    first = int'(token[57:48]);
+    for (int k = 0; k < 12; k++)
+      if (first + k >= 280 && first + k < 312 && token[4 * k +: 4] != 4'd0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   function automatic void check_token();
     logic [67:0] expected;
     expected = token_mem[token_next];
+    if (case_cache_off && tok_tdata[63:61] == 3'd1)
+      fail($sformatf("%s token %0d of %0d: cache token %016h with CACHE_OFF set (%s)", case_name, token_next,
+                     token_count, tok_tdata, describe_token(token_next)));
+    if (case_cache_off && cache_length_set(tok_tdata))
+      fail($sformatf("%s token %0d of %0d: code length of a cache symbol is not 0 with CACHE_OFF set (data %016h)",
+                     case_name, token_next, token_count, tok_tdata));
     if (tok_tdata !== expected[63:0] || tok_tlast !== expected[64])
       fail($sformatf("%s token %0d of %0d: got tlast %0d data %016h, expected tlast %0d data %016h (%s)",
                      case_name, token_next, token_count, tok_tlast, tok_tdata, expected[64], expected[63:0],
@@ -318,14 +337,14 @@
     return 1'b1;
   endfunction
 
-  task automatic read_case(input string name);
+  task automatic read_case(input string name, input string root, input bit cache_off);
     string folder;
     int    pass;
     int    token;
     int    first_position;
     logic [63:0] command;
     logic [63:0] expected;
-    folder = {case_root, "/", name};
+    folder = {root, "/", name};
     require_file({folder, "/config.hex"});
     require_file({folder, "/beats.hex"});
     require_file({folder, "/tokens.hex"});
@@ -427,6 +446,12 @@
     if (token + 97 != token_count)
       fail($sformatf("%s/tokens.hex holds %0d tokens, its commands need %0d", folder, token_count, token + 97));
 
+    // Check a CACHE_OFF stream
+    if (cache_off)
+      for (int t = 0; t < token_count; t++)
+        if (token_mem[t][63:61] == 3'd1 || cache_length_set(token_mem[t][63:0]))
+          fail($sformatf("%s/tokens.hex: token %0d is not a CACHE_OFF token", folder, t));
+
     // Window reads that the sequential walk needs: the row-above candidate of every searched position whose
     // left candidate is not already a full match
     window_reads_needed = 0;
@@ -441,7 +466,8 @@
     end
 
     // Restart both streams on the new case
-    case_name = name;
+    case_name = cache_off ? {name, " with CACHE_OFF"} : name;
+    case_cache_off = cache_off;
     for (int b = 0; b < beat_count; b++)
       beat_flip[b] = 2'b00;
     start_accepted = 1'b0;
@@ -463,16 +489,38 @@
 
   // One process reads every case
   string load_name = "";
+  string load_root = "";
+  bit    load_cache_off = 1'b0;
   bit    load_request = 1'b0;
 
   always begin : case_reader
     wait (load_request);
-    read_case(load_name);
+    read_case(load_name, load_root, load_cache_off);
     load_request = 1'b0;
   end
 
   task automatic load_case(input string name);
     load_name = name;
+    load_root = case_root;
+    load_cache_off = 1'b0;
+    load_request = 1'b1;
+    wait (!load_request);
+  endtask
+
+  // Load a CACHE_OFF stream
+  task automatic load_cache_off_case(input string name);
+    load_name = name;
+    load_root = cache_off_root;
+    load_cache_off = 1'b1;
+    load_request = 1'b1;
+    wait (!load_request);
+  endtask
+
+  // Load a case without cache hits for CACHE_OFF
+  task automatic load_hitless_case(input string name);
+    load_name = name;
+    load_root = case_root;
+    load_cache_off = 1'b1;
     load_request = 1'b1;
     wait (!load_request);
   endtask
diff -ruN a/tb/match_engine_tb_tests.svh b/tb/match_engine_tb_tests.svh
--- a/tb/match_engine_tb_tests.svh	2026-12-26 12:03:19.971968350 +0000
+++ b/tb/match_engine_tb_tests.svh	2026-12-26 12:30:04.447598463 +0000
@@ -98,6 +98,16 @@
     $display("FIGURE match_cycles %0d", match_cycles);
     $display("FIGURE match_pixels %0d", match_pixels);
     $display("FIGURE search_max_cycles %0d", snap_search_max);
+
+    // Rerun the workload with CACHE_OFF
+    ahb_write(REG_CONFIG, CONFIG_CACHE_OFF);
+    watchdog_ns = $realtime + 400000.0;
+    run_cache_off_image("photo");
+    check_image_counters();
+    match_pass_cycles(match_cycles, match_pixels);
+    note($sformatf("photo with CACHE_OFF: %0d pixels in %0d match-pass cycles", match_pixels, match_cycles));
+    $display("FIGURE cache_off_match_cycles %0d", match_cycles);
+    $display("FIGURE cache_off_match_pixels %0d", match_pixels);
   endtask
 
   // Power workload: noise image with random ring data
@@ -243,7 +253,7 @@
     logic [11:0] unmapped [7];
     watchdog_ns = 100000.0;
     initial_reset(1'b0);
-    unmapped = '{12'h01C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+    unmapped = '{12'h044, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
 
     // Reset values with the engine off
     note("reset values");
@@ -254,6 +264,7 @@
     expect_register(REG_IMAGE_HEIGHT, 0, "IMAGE_HEIGHT");
     expect_register(REG_BIST_FAIL, 0, "BIST_FAIL");
     expect_register(REG_PARAMETERS, DEFAULT_CANDIDATES, "PARAMETERS");
+    expect_register(REG_CONFIG, 0, "CONFIG");
     for (int i = 0; i < 7; i++)
       expect_register(REG_SEARCH_MAX_CYCLES + 12'(4 * i), 0, "counter with the engine off");
     for (int i = 0; i < 7; i++)
@@ -272,6 +283,7 @@
     ahb_clear();
     for (int i = 0; i < 7; i++)
       ahb_add_write(unmapped[i], '1);
+    ahb_add_write(REG_CONFIG, '1);
     ahb_run();
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     expect_register(REG_STATUS, 0, "STATUS after a write");
@@ -281,6 +293,7 @@
       expect_register(REG_SEARCH_MAX_CYCLES + 12'(4 * i), 0, "counter after a write");
     for (int i = 0; i < 7; i++)
       expect_register(unmapped[i], 0, "unmapped address after a write");
+    expect_register(REG_CONFIG, 32'h1, "CONFIG after a write of all ones");
 
     // Field widths of the size registers
     ahb_write(REG_IMAGE_WIDTH, '1);
@@ -292,6 +305,53 @@
     expect_register(REG_IMAGE_WIDTH, 32'h678, "IMAGE_WIDTH field");
     expect_register(REG_IMAGE_HEIGHT, 32'h1CDEF0, "IMAGE_HEIGHT field");
 
+    // CONFIG field and neighbours
+    note("CONFIG");
+    ahb_clear();
+    ahb_add_write(REG_CONFIG, 32'hFFFFFFFE);
+    ahb_add_read(REG_CONFIG);
+    ahb_add_write(REG_CONFIG, 32'h1);
+    ahb_add_read(REG_CONFIG);
+    ahb_add_write(REG_CONFIG, 32'h0);
+    ahb_add_read(REG_CONFIG);
+    ahb_add_write(REG_CONFIG, 32'h80000001);
+    ahb_add_read(REG_CONFIG);
+    ahb_add_write(REG_PARAMETERS, 32'h0);
+    ahb_add_write(REG_IMAGE_HEIGHT, 32'h1CDEF0);
+    ahb_add_write(REG_SEARCH_MAX_CYCLES, 32'h0);
+    ahb_add_read(REG_CONFIG);
+    ahb_add_read(REG_IMAGE_WIDTH);
+    ahb_add_read(REG_IMAGE_HEIGHT);
+    ahb_run();
+    if (ahb_op_rdata[1] != 0 || ahb_op_rdata[3] != 1 || ahb_op_rdata[5] != 0 || ahb_op_rdata[7] != 1)
+      fail($sformatf("CONFIG read back %0h, %0h, %0h and %0h after writes of fffffffe, 1, 0 and 80000001",
+                     ahb_op_rdata[1], ahb_op_rdata[3], ahb_op_rdata[5], ahb_op_rdata[7]));
+    if (ahb_op_rdata[11] != 1 || ahb_op_rdata[12] != 32'h678 || ahb_op_rdata[13] != 32'h1CDEF0)
+      fail($sformatf("CONFIG %0h, IMAGE_WIDTH %0h and IMAGE_HEIGHT %0h after writes beside CONFIG",
+                     ahb_op_rdata[11], ahb_op_rdata[12], ahb_op_rdata[13]));
+
+    // Unmapped writes near CONFIG
+    ahb_clear();
+    for (int i = 0; i < 7; i++)
+      ahb_add_write(unmapped[i], 32'h0);
+    for (int bit_index = 5; bit_index < 12; bit_index++)
+      ahb_add_write(REG_CONFIG ^ (12'h1 << bit_index), 32'h0);
+    ahb_add_read(REG_CONFIG);
+    ahb_run();
+    if (ahb_op_rdata[14] != 1)
+      fail($sformatf("CONFIG %0h after writes of 0 to unmapped addresses", ahb_op_rdata[14]));
+
+    // Unselected, IDLE and ERROR writes leave CONFIG
+    ahb_clear();
+    ahb_add(1'b0, 2'b10, 1'b1, REG_CONFIG, 3'd2, 32'h0);
+    ahb_add(1'b1, 2'b00, 1'b1, REG_CONFIG, 3'd2, 32'h0);
+    ahb_add(1'b1, 2'b10, 1'b1, REG_CONFIG, 3'd0, 32'h0);
+    ahb_add(1'b1, 2'b10, 1'b1, REG_CONFIG, 3'd1, 32'h0);
+    ahb_add_read(REG_CONFIG);
+    ahb_run();
+    if (ahb_op_rdata[4] != 1)
+      fail($sformatf("CONFIG %0h after unselected, IDLE and ERROR writes of 0", ahb_op_rdata[4]));
+
     // Write then read back to back
     ahb_clear();
     ahb_add_write(REG_IMAGE_WIDTH, 32'h155);
@@ -390,6 +450,7 @@
     first_access_after_eng_reset("eng_rst_n during an image");
     recover("eng_rst_n during an image");
     expect_status(ST_DONE | ST_REFUSED, 0, "after eng_rst_n");
+    expect_register(REG_CONFIG, 32'h1, "CONFIG after eng_rst_n");
 
     // Several command bits in one write
     note("combined CONTROL bits");
@@ -418,6 +479,7 @@
     // START clears DONE and SNAPSHOT_VALID
     run_image("one_pixel");
     check_image_counters();
+    expect_register(REG_CONFIG, 32'h1, "CONFIG after the images");
   endtask
 
   // Backpressure and gaps
@@ -522,6 +584,63 @@
     // Chain entry left by the end of the first stripe
     run_image("stripe_seam");
     check_image_counters();
+
+    cache_off_images();
+  endtask
+
+  // CACHE_OFF images
+  task automatic cache_off_images();
+    watchdog_ns = $realtime + 400000.0;
+    note("CACHE_OFF written during an image");
+    begin_image("odd");
+    wait_tokens(token_count / 3, "odd");
+    ahb_write(REG_CONFIG, CONFIG_CACHE_OFF);
+    expect_register(REG_CONFIG, 32'h1, "CONFIG written during odd");
+    finish_image();
+    check_image_counters();
+    begin_cache_off_image("odd");
+    wait_tokens(token_count / 3, "odd");
+    ahb_write(REG_CONFIG, 32'h0);
+    finish_image();
+    check_image_counters();
+    run_image("second");
+
+    // Toggle the bit around each START
+    note("CACHE_OFF toggled on back-to-back images");
+    for (int i = 0; i < 4; i++) begin
+      if (i % 2 == 0) begin
+        load_case(i < 2 ? "second" : "flat");
+        start_between_config(32'h0, CONFIG_CACHE_OFF);
+      end else begin
+        load_cache_off_case(i < 2 ? "second" : "flat");
+        start_between_config(CONFIG_CACHE_OFF, 32'h0);
+      end
+      finish_image();
+    end
+    check_image_counters();
+
+    // Power cycle and engine reset
+    note("CACHE_OFF through a power cycle and eng_rst_n");
+    ahb_write(REG_CONFIG, CONFIG_CACHE_OFF);
+    power_down(500, "power-down with CACHE_OFF set");
+    expect_register(REG_CONFIG, 32'h1, "CONFIG with the engine off");
+    power_up("power-up with CACHE_OFF set");
+    run_cache_off_image("second");
+    pulse_eng_reset(16);
+    first_access_after_eng_reset("eng_rst_n with CACHE_OFF set");
+    recover("eng_rst_n with CACHE_OFF set");
+    expect_register(REG_CONFIG, 32'h1, "CONFIG after eng_rst_n");
+    run_cache_off_image("flat");
+    check_image_counters();
+
+    // Power workload with CACHE_OFF
+    note("noise with CACHE_OFF set");
+    load_hitless_case("noise");
+    wait_eng(2);
+    start_image();
+    finish_image();
+    check_image_counters();
+    ahb_write(REG_CONFIG, 32'h0);
   endtask
 
   // Assert eng_rst_n 100 ps before a fab_clk edge that comes ahead of the next eng_clk edge. The always-on side
@@ -687,6 +806,7 @@
     // Reset in mid-traffic, with accesses while it is held
     begin_image("odd");
     wait_tokens(token_count / 3, "odd");
+    ahb_write(REG_CONFIG, CONFIG_CACHE_OFF);
     note($sformatf("fab_rst_n after %0d tokens and %0d beats", token_next, beat_next));
     #(random_below(1100) / 1000.0);
     fork
@@ -703,6 +823,7 @@
     first_access_after_fab_reset("fab_rst_n in mid-traffic");
     recover("fab_rst_n in mid-traffic");
     expect_status(ST_ALL, ST_ENGINE_ON, "after fab_rst_n");
+    expect_register(REG_CONFIG, 0, "CONFIG after fab_rst_n");
     run_image("odd");
 
     // No false DONE or BIST_DONE from a fabric reset after the engine answered
