// Field accumulators

module field_accumulators
  import streamer_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                             clk,
  input  logic                             pipeline_clk,
  input  logic                             test_enable,
  input  logic                             reset,

  input  logic [2:0]                       block_group,
  input  logic                             term_valid,
  input  logic [2:0]                       term_group,
  input  logic                             term_clear,
  input  logic [LANES-1:0][TERM_BITS-1:0]  terms,

  output logic [LANES-1:0][FIELD_BITS-1:0] lane_values
);

  localparam logic signed [FIELD_BITS-1:0] FIELD_MAX = {1'b0, {(FIELD_BITS-1){1'b1}}};
  localparam logic signed [FIELD_BITS-1:0] FIELD_MIN = {1'b1, {(FIELD_BITS-1){1'b0}}};

  logic [GROUPS-1:0][LANES-1:0][FIELD_BITS-1:0] stored;
  logic [LANES-1:0][FIELD_BITS-1:0] current;

  // Read the fields of a group one cycle ahead, to keep the wide group select out of the adder path.
  // A group is written once in GROUPS cycles at most, so the early read never misses a write.
  always_ff @(posedge pipeline_clk)
    current <= stored[block_group];

  // Add with saturation, and write zero for a clear or a reset
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic signed [FIELD_BITS:0] sum;
    logic signed [FIELD_BITS-1:0] saturated;

    assign sum = (FIELD_BITS+1)'(signed'(current[lane])) + (FIELD_BITS+1)'(signed'(terms[lane]));

    always_comb
      if (sum[FIELD_BITS] == sum[FIELD_BITS-1])
        saturated = sum[FIELD_BITS-1:0];
      else if (sum[FIELD_BITS])
        saturated = FIELD_MIN;
      else
        saturated = FIELD_MAX;

    // Reset and clear share one zero term for the lane, so the group registers need no reset gate each
    assign lane_values[lane] = (reset | term_clear) ? '0 : saturated;
  end

  // Gate each group and open every gate in reset
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    logic group_clock;
    logic [LANES-1:0][FIELD_BITS-1:0] fields;

    clock_gate gate (
      .clk         (clk),
      .enable      (reset | (term_valid & (term_group == 3'(group)))),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock)
      fields <= lane_values;

    assign stored[group] = fields;
  end

endmodule
