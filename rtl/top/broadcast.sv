// Command broadcast to the slices

module broadcast (
  input  logic clk,
  input  logic reset_n,

  input  logic command_valid,
  input  logic command_dir,
  input  logic command_init,
  input  logic command_clear,

  output logic lookup_valid,

  output logic cmd_valid,
  output logic cmd_dir,
  output logic cmd_init,
  output logic cmd_clear
);

  logic lookup_dir;
  logic lookup_init;
  logic lookup_clear;

  // Follow the pointer lookup (T1)
  always_ff @(posedge clk)
    if (!reset_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= command_valid;

  always_ff @(posedge clk) begin
    lookup_dir   <= command_dir;
    lookup_init  <= command_init;
    lookup_clear <= command_clear;
  end

  // Register the command once for all four slices (T2)
  always_ff @(posedge clk)
    if (!reset_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= lookup_valid;

  always_ff @(posedge clk) begin
    cmd_dir   <= lookup_dir;
    cmd_init  <= lookup_init;
    cmd_clear <= lookup_clear;
  end

endmodule
