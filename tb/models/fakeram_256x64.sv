// Behavioural model of fakeram_256x64

module fakeram_256x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // Write plainly and read the old word
  always_ff @(posedge clk)
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;

  // Leave the read data undefined after an edge without an access, as the kit model does
  always_ff @(posedge clk)
    if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;

endmodule
