// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;
  logic bypass_n;

  // Take both edges of the reset through two flops, so it rises and falls on a clock edge
  always_ff @(posedge clk)
    stages <= {stages[0], rst_n_async};

  // Gate the bypass in a library cell, so that synthesis cannot fold the raw reset into the
  // multiplexer below. With scan_mode at 0 the cell's output is a constant, and the raw reset
  // then reaches nothing but the first stage.
  AND2x2_ASAP7_75t_R bypass_gate (
    .A (scan_mode),
    .B (rst_n_async),
    .Y (bypass_n)
  );

  // Bypass in scan mode to keep the reset controllable
  assign rst_n_sync = scan_mode ? bypass_n : stages[1];

endmodule
