// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  // Take both edges of the reset through two flops, so it rises and falls on a clock edge
  always_ff @(posedge clk)
    stages <= {stages[0], rst_n_async};

  // Bypass in scan mode to keep the reset controllable
  assign rst_n_sync = scan_mode ? rst_n_async : stages[1];

endmodule
