// Lockstep comparison of the two copies

  localparam int HISTORY = 16;

  longint edge_samples = 0;
  longint change_checks = 0;
  longint eng_cycles = 0;
  longint fab_cycles = 0;
  longint unknown_samples = 0;
  bit     unknown_pins [PINS];
  bit     stopped = 1'b0;

  realtime                  history_time [HISTORY];
  string                    history_edge [HISTORY];
  logic [WIDTH-1:0]         history_new [HISTORY];
  logic [WIDTH-1:0]         history_ref [HISTORY];
  logic [CONTEXT_WIDTH-1:0] history_context [HISTORY];
  longint                   history_count = 0;

  // Name the clock edges of this time step
  function automatic string edges_now();
    string edges = "";
    if ($sampled(eng_clk) !== eng_clk)
      edges = $sformatf("eng_clk %s (cycle %0d)", eng_clk ? "rising" : "falling", eng_cycles);
    if ($sampled(fab_clk) !== fab_clk)
      edges = {edges, edges == "" ? "" : " and ",
               $sformatf("fab_clk %s (cycle %0d)", fab_clk ? "rising" : "falling", fab_cycles)};
    return edges == "" ? "no clock edge" : edges;
  endfunction

  function automatic logic [255:0] field(input logic [WIDTH-1:0] value, input int low, input int width);
    logic [255:0] result = '0;
    for (int i = 0; i < width; i++)
      result[i] = value[low + i];
    return result;
  endfunction

  function automatic string shown(input logic [255:0] value, input int width);
    return width == 1 ? $sformatf("%b", value[0]) : $sformatf("%0d'h%0h", width, value);
  endfunction

  function automatic bit pin_differs(input logic [WIDTH-1:0] value_new, input logic [WIDTH-1:0] value_ref,
                                     input int pin);
    return field(value_new, pin_lows[pin], pin_widths[pin]) !== field(value_ref, pin_lows[pin], pin_widths[pin]);
  endfunction

  // Print the first difference with the samples before it, then stop the run
  task automatic report_difference(input string check, input logic [WIDTH-1:0] value_new,
                                   input logic [WIDTH-1:0] value_ref);
    string line;
    if (stopped)
      return;
    stopped = 1'b1;
    $display("LOCKSTEP FAIL [%0.3f ns] %s: the outputs of the two copies differ", $realtime, check);
    for (int pin = 0; pin < PINS; pin++)
      if (pin_differs(value_new, value_ref, pin))
        $display("lockstep: %s new %s, ref %s", pin_names[pin],
                 shown(field(value_new, pin_lows[pin], pin_widths[pin]), pin_widths[pin]),
                 shown(field(value_ref, pin_lows[pin], pin_widths[pin]), pin_widths[pin]));
    $display("lockstep: the last %0d edge samples, oldest first, values just before each edge:",
             history_count < HISTORY ? history_count : HISTORY);
    for (longint entry = history_count - HISTORY; entry < history_count; entry++) begin
      int slot;
      if (entry < 0)
        continue;
      slot = int'(entry % HISTORY);
      line = $sformatf("lockstep:   [%0.3f ns] %s:", history_time[slot], history_edge[slot]);
      for (int pin = 0; pin < PINS; pin++)
        if (pin_differs(value_new, value_ref, pin))
          line = {line, $sformatf(" %s new %s ref %s", pin_names[pin],
                                  shown(field(history_new[slot], pin_lows[pin], pin_widths[pin]), pin_widths[pin]),
                                  shown(field(history_ref[slot], pin_lows[pin], pin_widths[pin]), pin_widths[pin]))};
      line = {line, ";"};
      for (int input_pin = 0; input_pin < CONTEXT_PINS; input_pin++)
        line = {line, $sformatf(" %s %0h", context_names[input_pin],
                                field(history_context[slot], context_lows[input_pin], context_widths[input_pin]))};
      $display("%s", line);
    end
    $fatal(1, "lockstep: first difference at %0.3f ns", $realtime);
  endtask

  // Compare the settled outputs just before an edge, and keep them for the report
  // X and Z count as values of their own, so both copies must show them in the same bits.
  task automatic sample(input string edge_name);
    logic [WIDTH-1:0] sampled_new;
    logic [WIDTH-1:0] sampled_ref;
    int slot;
    sampled_new = $sampled(outputs_new);
    sampled_ref = $sampled(outputs_ref);
    slot = int'(history_count % HISTORY);
    history_time[slot] = $realtime;
    history_edge[slot] = edge_name;
    history_new[slot] = sampled_new;
    history_ref[slot] = sampled_ref;
    history_context[slot] = $sampled(context_inputs);
    history_count++;
    edge_samples++;
    if (sampled_new !== sampled_ref) begin
      report_difference({"just before ", edge_name}, sampled_new, sampled_ref);
    end else if ($isunknown(sampled_new) && $sampled(eng_rst_n) === 1'b1 && $sampled(fab_rst_n) === 1'b1) begin
      unknown_samples++;
      for (int pin = 0; pin < PINS; pin++)
        if ($isunknown(field(sampled_new, pin_lows[pin], pin_widths[pin])))
          unknown_pins[pin] = 1'b1;
    end
  endtask

  // Sample at every edge of both clocks
  always @(posedge eng_clk or negedge eng_clk) begin
    if (eng_clk)
      eng_cycles++;
    sample($sformatf("eng_clk %s (cycle %0d)", eng_clk ? "rising" : "falling", eng_cycles));
  end

  always @(posedge fab_clk or negedge fab_clk) begin
    if (fab_clk)
      fab_cycles++;
    sample($sformatf("fab_clk %s (cycle %0d)", fab_clk ? "rising" : "falling", fab_cycles));
  end

  // Compare the outputs as they settle in every time step in which they change
  // The check is deferred to the Observed region, after the design's events of the time step, so that the order in
  // which the two copies pass through their deltas makes no difference.
  always @(outputs_new or outputs_ref) begin
    change_checks++;
    assert #0 (outputs_new === outputs_ref)
    else report_difference({"settled after a change, at ", edges_now()}, outputs_new, outputs_ref);
  end

  final begin
    string pins;
    string summary;
    pins = "";
    for (int pin = 0; pin < PINS; pin++)
      if (unknown_pins[pin])
        pins = {pins, pins == "" ? "" : " ", pin_names[pin]};
    summary = $sformatf("%0d edge samples and %0d changes compared", edge_samples, change_checks);
    summary = {summary, $sformatf(", %0d eng_clk and %0d fab_clk cycles", eng_cycles, fab_cycles)};
    summary = {summary, $sformatf(", %0d samples unknown in both copies out of reset", unknown_samples)};
    if (pins != "")
      summary = {summary, " (", pins, ")"};
    if (stopped)
      $display("lockstep: stopped at the first difference after %0d edge samples", edge_samples);
    else if (edge_samples == 0)
      $display("LOCKSTEP FAIL: no clock edge was compared");
    else
      $display("LOCKSTEP PASS: %s", summary);
  end
