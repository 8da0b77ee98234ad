// Crossings between the fabric and core clocks

module fabric_core_bridge (
  input  logic       fabric_clk,
  input  logic       fabric_reset_n,

  input  logic       run_request,
  input  logic       init_request,
  input  logic       clear_request,
  output logic       clear_busy,
  input  logic       count_wait,
  output logic       count_ready,
  output logic       core_in_reset,
  output logic [3:0] fabric_status,

  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       stretch_n,

  output logic       run,
  output logic       init,
  output logic       clear_pending,
  input  logic       clear_issue,
  output logic       snapshot_take,
  input  logic [3:0] core_status
);

  logic clear_waiting;
  logic clear_start;
  logic clear_req;
  logic clear_ack;
  logic clear_ack_synced;
  logic clear_req_synced;
  logic clear_blocked;

  logic snapshot_req;
  logic snapshot_ack;
  logic snapshot_ack_synced;
  logic snapshot_req_synced;

  logic run_synced;
  logic run_armed;
  logic core_reset_synced_n;

  // Core side

  // Bring RUN and INIT over as levels
  sync_2ff #(
    .WIDTH (2)
  ) u_mode_sync (
    .clk (core_clk),
    .d   ({init_request, run_request}),
    .q   ({init, run_synced})
  );

  // Keep RUN off after a core reset until the fabric has been seen to drop it,
  // because the fabric clears RUN only after it has seen the reset
  always_ff @(posedge core_clk)
    if (!core_reset_n)
      run_armed <= 1'b0;
    else if (!run_synced)
      run_armed <= 1'b1;

  assign run = run_synced && run_armed;

  sync_2ff u_clear_request_sync (
    .clk (core_clk),
    .d   (clear_req),
    .q   (clear_req_synced)
  );

  // Acknowledge a clear when it is issued, and take no new one until the request has dropped
  // A core reset also waits for the drop, so a request from before the reset is never served twice
  always_ff @(posedge core_clk)
    if (!core_reset_n) begin
      clear_ack     <= 1'b0;
      clear_blocked <= 1'b1;
    end else if (clear_issue) begin
      clear_ack     <= 1'b1;
      clear_blocked <= 1'b1;
    end else if (!clear_req_synced) begin
      clear_ack     <= 1'b0;
      clear_blocked <= 1'b0;
    end

  assign clear_pending = clear_req_synced && !clear_blocked;

  sync_2ff u_snapshot_request_sync (
    .clk (core_clk),
    .d   (snapshot_req),
    .q   (snapshot_req_synced)
  );

  // Snapshot the counters on a new request and acknowledge it
  always_ff @(posedge core_clk)
    if (!core_reset_n)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= snapshot_req_synced;

  // Take no snapshot in reset: the reset clears the acknowledge while the request may still be
  // high, and a snapshot taken then would replace the one that the fabric is about to read with
  // the cleared counters.
  assign snapshot_take = snapshot_req_synced && !snapshot_ack && core_reset_n;

  // Fabric side

  // See the core reset from the stretch flop, which lasts long enough for a fabric edge to catch it
  sync_2ff u_core_reset_sync (
    .clk (fabric_clk),
    .d   (stretch_n),
    .q   (core_reset_synced_n)
  );

  assign core_in_reset = !core_reset_synced_n;

  sync_2ff u_clear_ack_sync (
    .clk (fabric_clk),
    .d   (clear_ack),
    .q   (clear_ack_synced)
  );

  // Queue one clear and request it once the handshake is idle; drop both when the core is reset
  assign clear_start = clear_waiting && !clear_req && !clear_ack_synced;

  always_ff @(posedge fabric_clk)
    if (!fabric_reset_n) begin
      clear_waiting <= 1'b0;
      clear_req     <= 1'b0;
    end else begin
      clear_waiting <= !core_in_reset && (clear_request || (clear_waiting && !clear_start));
      clear_req     <= !core_in_reset && (clear_start || (clear_req && !clear_ack_synced));
    end

  assign clear_busy = clear_waiting || clear_req || clear_ack_synced;

  sync_2ff u_snapshot_ack_sync (
    .clk (fabric_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_synced)
  );

  // Request a snapshot while a counter read waits, once the previous handshake has returned
  always_ff @(posedge fabric_clk)
    if (!fabric_reset_n)
      snapshot_req <= 1'b0;
    else
      snapshot_req <= count_wait && !snapshot_ack_synced;

  assign count_ready = snapshot_req && snapshot_ack_synced;

  // Bring the core status over as levels
  sync_2ff #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (fabric_clk),
    .d   (core_status),
    .q   (fabric_status)
  );

endmodule
