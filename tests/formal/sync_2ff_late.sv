// Two-flop synchroniser with a late first stage

// Stands in for rtl/common/sync_2ff.sv in the reset handshake proof. Each bit of the first stage
// can keep its old value for one edge after its input changes, as a flop that resolves a
// metastable capture to the old level does. The choice is free per instance, bit and edge; the
// proof's script makes it a free input from the anyseq attribute.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] hold;
  logic [WIDTH-1:0] held = '0;
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Hold a changed bit for one edge at most
  assign hold = late & (first_stage ^ d) & ~held;

  always_ff @(posedge clk) begin
    held         <= hold;
    first_stage  <= (first_stage & hold) | (d & ~hold);
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
