// Field stream output register

module field_merge
  import streamer_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic                                  out_valid,
  input  logic [2:0]                            out_tag,
  input  logic [SLICES*LANES*FIELD_BITS-1:0]    out_data,

  output logic                                  field_valid,
  output logic [2:0]                            field_tag,
  output logic [SLICES*LANES*FIELD_BITS-1:0]    field_data
);

  // Register the merged stream (T9)
  always_ff @(posedge clk)
    if (!reset_n)
      field_valid <= 1'b0;
    else
      field_valid <= out_valid;

  always_ff @(posedge clk) begin
    field_tag  <= out_tag;
    field_data <= out_data;
  end

endmodule
