// Reset synchroniser whose output never asserts

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  assign rst_n_sync = 1'b1;

endmodule
