// Pointer table

module pointer_table
  import streamer_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             read_valid,
  input  logic [ROW_BITS-1:0]              read_row,

  input  logic                             write_valid,
  input  logic [7:0]                       write_address,
  input  logic [WORD_BITS-1:0]             write_data,

  output logic [SLICES*BYTE_ADDR_BITS-1:0] start
);

  localparam int ENTRY_BITS = 16;

  logic [7:0] address;
  logic even_enable;
  logic odd_enable;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic lookup_valid;
  logic lookup_odd;

  // Address the macros from the write bus while loading and from the flip while running
  assign address = write_valid ? write_address : read_row[ROW_BITS-1:1];

  // Enable both macros on a write and only the row's macro on a read
  assign even_enable = write_valid || (read_valid && !read_row[0]);
  assign odd_enable  = write_valid || (read_valid && read_row[0]);

  // Latch the row address (T1)
  sram_256x64 u_even (
    .clk   (clk),
    .ce    (even_enable),
    .we    (write_valid),
    .addr  (address),
    .wdata (write_data[63:0]),
    .rdata (even_data)
  );

  sram_256x64 u_odd (
    .clk   (clk),
    .ce    (odd_enable),
    .we    (write_valid),
    .addr  (address),
    .wdata (write_data[127:64]),
    .rdata (odd_data)
  );

  always_ff @(posedge clk)
    if (!reset_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= read_valid;

  always_ff @(posedge clk)
    lookup_odd <= read_row[0];

  // Register the start addresses (T2)
  // A clear reads no row, so its start addresses are driven to zero rather than left undefined
  always_ff @(posedge clk)
    for (int k = 0; k < SLICES; k++)
      if (!lookup_valid)
        start[k*BYTE_ADDR_BITS +: BYTE_ADDR_BITS] <= '0;
      else if (lookup_odd)
        start[k*BYTE_ADDR_BITS +: BYTE_ADDR_BITS] <= odd_data[k*ENTRY_BITS +: BYTE_ADDR_BITS];
      else
        start[k*BYTE_ADDR_BITS +: BYTE_ADDR_BITS] <= even_data[k*ENTRY_BITS +: BYTE_ADDR_BITS];

endmodule
