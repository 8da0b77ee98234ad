// Slice output stage

module output_stage
  import streamer_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             term_valid,
  input  logic [2:0]                       term_group,
  input  logic [LANES-1:0][FIELD_BITS-1:0] lane_values,
  input  logic                             pipeline_active,

  output logic                             out_valid,
  output logic [2:0]                       out_tag,
  output logic [LANES*FIELD_BITS-1:0]      out_data,
  output logic                             busy
);

  // Register the valid and the busy flag
  always_ff @(posedge clk)
    if (reset) begin
      out_valid <= 1'b0;
      busy      <= 1'b0;
    end else begin
      out_valid <= term_valid;
      busy      <= pipeline_active;
    end

  // Register the group
  always_ff @(posedge clk)
    if (reset)
      out_tag <= '0;
    else if (term_valid)
      out_tag <= term_group;

  // Take the lane values in reset too, because they are zero then
  always_ff @(posedge clk)
    if (reset || term_valid)
      out_data <= lane_values;

endmodule
