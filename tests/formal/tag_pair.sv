// Output stage against a variant

module tag_pair
  import streamer_pkg::*;
(
  input logic                             clk,
  input logic                             reset,
  input logic                             term_valid,
  input logic [2:0]                       term_group,
  input logic [LANES-1:0][FIELD_BITS-1:0] lane_values,
  input logic                             pipeline_active
);

  logic                        valid;
  logic [2:0]                  tag;
  logic [LANES*FIELD_BITS-1:0] data;
  logic                        busy;
  logic                        variant_valid;
  logic [2:0]                  variant_tag;
  logic [LANES*FIELD_BITS-1:0] variant_data;
  logic                        variant_busy;
  logic                        started = 1'b0;

  output_stage reference (
    .clk, .reset, .term_valid, .term_group, .lane_values, .pipeline_active,
    .out_valid (valid), .out_tag (tag), .out_data (data), .busy (busy)
  );

  output_stage_variant variant (
    .clk, .reset, .term_valid, .term_group, .lane_values, .pipeline_active,
    .out_valid (variant_valid), .out_tag (variant_tag), .out_data (variant_data), .busy (variant_busy)
  );

  // Start in reset, as the slice does
  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (reset);

  // Compare every output, and the tag while out_valid is high
  always_comb
    if (started) begin
      assert (variant_valid == valid);
      assert (variant_data == data);
      assert (variant_busy == busy);
      if (valid)
        assert (variant_tag == tag);
    end

endmodule
