// Root clock gate monitor

module root_gate_monitor #(
  parameter int SLICE = 0,
  parameter int QUIET_EDGES = 16
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic cmd_valid,
  input logic wr_valid,
  input logic gated_clk
);

  int quiet = 0;
  int idle_edges = 0;
  int idle_pulses = 0;
  int longest_quiet = 0;

  // Count the edges since the last command, write or reset at the slice's pins
  // An unknown pin counts as activity.
  always @(posedge core_clk)
    if (core_rst_n !== 1'b1 || cmd_valid !== 1'b0 || wr_valid !== 1'b0)
      quiet <= 0;
    else
      quiet <= quiet + 1;

  always @(posedge core_clk)
    if (quiet > QUIET_EDGES)
      idle_edges++;

  // Count the pulses of the root clock on the idle edges
  // Both processes read quiet before its update at the same edge.
  always @(posedge gated_clk) begin
    if (quiet > longest_quiet)
      longest_quiet = quiet;
    if (quiet > QUIET_EDGES) begin
      idle_pulses++;
      if (idle_pulses <= 2)
        $error("root_gate_idle: slice %0d root clock pulses at %0t (simulation time), %0d edges after its last command, write or reset",
               SLICE, $time, quiet);
    end
  end

  final
    $display("root_gate_idle: slice %0d, %0d idle edges, %0d root clock pulses on them, last pulse %0d quiet edges after activity",
             SLICE, idle_edges, idle_pulses, longest_quiet);

endmodule
