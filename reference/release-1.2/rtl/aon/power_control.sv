// Power-manager handshake and engine power sequencing
module power_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic pm_power_req,
  output logic pm_power_ack,

  input  logic engine_ready,
  input  logic engine_idle,
  output logic ready_seen,

  output logic drain_request,
  output logic isolation,
  output logic isolation_n,
  output logic engine_held,
  output logic engine_reset_n,
  output logic engine_waking,
  output logic engine_up
);

  typedef enum logic [2:0] {
    OFF,
    UP_WAIT,
    UP_ISOLATION_OFF,
    UP_RELEASE,
    ON,
    DOWN_DRAIN,
    DOWN_ISOLATE,
    DOWN_RESET
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       request_seen;
  logic       idle_seen;

  // Synchronize the request and the engine reports
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pm_power_req),
    .q     (request_seen)
  );

  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (engine_ready),
    .q     (ready_seen)
  );

  sync_bit u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (engine_idle),
    .q     (idle_seen)
  );

  // Sequence power-up and power-down
  // Each control output is its own flop, so the reset into the engine's reset
  // synchronizer and the clamp enable never glitch. engine_waking covers the
  // power-up wait, so that the engine opens its register gates and takes its
  // reset from a random power-up state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= OFF;
      wait_count    <= '0;
      isolation     <= 1'b1;
      engine_held   <= 1'b1;
      engine_waking <= 1'b0;
      drain_request <= 1'b0;
      pm_power_ack  <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (request_seen) begin
            state         <= UP_WAIT;
            wait_count    <= 4'd15;
            engine_waking <= 1'b1;
          end
        end

        UP_WAIT: begin
          if (!request_seen) begin
            state         <= OFF;
            engine_waking <= 1'b0;
          end else if (wait_count == 4'd0) begin
            state     <= UP_ISOLATION_OFF;
            isolation <= 1'b0;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        UP_ISOLATION_OFF: begin
          engine_waking <= 1'b0;
          if (!request_seen) begin
            state     <= DOWN_ISOLATE;
            isolation <= 1'b1;
          end else begin
            state       <= UP_RELEASE;
            engine_held <= 1'b0;
          end
        end

        UP_RELEASE: begin
          if (!request_seen) begin
            state     <= DOWN_ISOLATE;
            isolation <= 1'b1;
          end else if (ready_seen) begin
            state        <= ON;
            pm_power_ack <= 1'b1;
          end
        end

        ON: begin
          if (!request_seen) begin
            state         <= DOWN_DRAIN;
            wait_count    <= 4'd2;
            drain_request <= 1'b1;
          end
        end

        // Wait two cycles after idle before isolating
        // The last event toggle can pass its synchronizer a cycle after idle
        // and needs one more to set STATUS, and isolation masks events. An
        // engine held in reset by its own pin has nothing to drain.
        DOWN_DRAIN: begin
          if (!ready_seen) begin
            state     <= DOWN_ISOLATE;
            isolation <= 1'b1;
          end else if (idle_seen) begin
            if (wait_count == 4'd0) begin
              state     <= DOWN_ISOLATE;
              isolation <= 1'b1;
            end else begin
              wait_count <= wait_count - 4'd1;
            end
          end
        end

        DOWN_ISOLATE: begin
          state       <= DOWN_RESET;
          engine_held <= 1'b1;
        end

        DOWN_RESET: begin
          state         <= OFF;
          drain_request <= 1'b0;
          pm_power_ack  <= 1'b0;
        end

        default: begin
          state         <= OFF;
          engine_waking <= 1'b0;
        end
      endcase
    end
  end

  assign engine_up = (state == ON);

  // Release clamps and reset in test mode
  // Scan shift loads these flops with chain data, so test_mode overrides them
  // after the flop to keep the clamps transparent during shift. The fabric
  // reset also closes the clamps and holds the engine at once, because the
  // flops only follow at the next fab_clk edge and the pixel port could
  // take a beat in that gap.
  assign isolation_n    = (!isolation && rst_n) || test_mode;
  assign engine_reset_n = (!engine_held && rst_n) || test_mode;

endmodule
