// Clocks and core reset for the slot timer proof

// A step is a quarter of the 0.889 ns core period. The fabric period of 8 to 10 steps, 1.78 to
// 2.22 ns, spans the fabric clock's 2.0 ns, and 24 steps of core reset, 5.33 ns, are shorter
// than the three fabric cycles (6 ns) that core_rst_n must stay low.
module slot_timer_clocks #(
  parameter int FABRIC_MIN_STEPS = 8,
  parameter int FABRIC_MAX_STEPS = 10,
  parameter int RESET_MIN_STEPS = 24
) (
  (* gclk *) input logic gclk,
  input  logic fabric_rise_request,
  input  logic core_reset_level,
  output logic core_clk,
  output logic fabric_clk,
  output logic core_rst_n = 1'b0
);

  logic [1:0] core_phase;
  logic [3:0] fabric_since;
  logic fabric_rise;
  logic [4:0] reset_steps = 5'd0;
  logic reset_rise;

  // Run the core clock at its period of 4 steps from any phase
  always_ff @(posedge gclk)
    core_phase <= core_phase + 2'd1;

  assign core_clk = core_phase[1];

  // Raise the fabric clock FABRIC_MIN_STEPS to FABRIC_MAX_STEPS after its last rise, at any phase
  assign fabric_rise = fabric_rise_request && fabric_since >= 4'(FABRIC_MIN_STEPS);

  always_comb
    assume (fabric_since <= 4'(FABRIC_MAX_STEPS));

  always_comb
    if (fabric_since == 4'(FABRIC_MAX_STEPS))
      assume (fabric_rise_request);

  always_ff @(posedge gclk) begin
    if (fabric_rise) begin
      fabric_clk   <= 1'b1;
      fabric_since <= 4'd1;
    end else begin
      fabric_since <= fabric_since + 4'd1;
      if (fabric_since >= 4'd4)
        fabric_clk <= 1'b0;
    end
  end

  // Start in core reset, and hold core_rst_n low for RESET_MIN_STEPS at least
  assign reset_rise = core_reset_level && !core_rst_n;

  always_ff @(posedge gclk) begin
    core_rst_n <= core_reset_level;
    if (core_rst_n)
      reset_steps <= '0;
    else if (reset_steps != 5'd31)
      reset_steps <= reset_steps + 5'd1;
  end

  always_comb
    if (reset_rise)
      assume (reset_steps >= 5'(RESET_MIN_STEPS));

endmodule
