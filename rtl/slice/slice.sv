// Coupling slice

module slice
  import streamer_pkg::*;
#(
  parameter int FIELDS = SLICE_FIELDS
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        cmd_valid,
  input  logic [BYTE_ADDR_BITS-1:0]   cmd_start,
  input  logic                        cmd_dir,
  input  logic                        cmd_init,
  input  logic                        cmd_clear,

  input  logic                        wr_valid,
  input  logic [WORD_ADDR_BITS-1:0]   wr_addr,
  input  logic [WORD_BITS-1:0]        wr_data,

  output logic                        out_valid,
  output logic [2:0]                  out_tag,
  output logic [LANES*FIELD_BITS-1:0] out_data,
  output logic                        busy,
  output logic                        format_error,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  localparam int GROUPS = FIELDS / LANES;
  localparam int WORD_BYTES = WORD_BITS / 8;

  // A row starts at byte 15 of a word at the latest and has up to 17 bytes a block
  localparam int PAIRS = (15 + (1 + LANES) * GROUPS + 2 * WORD_BYTES - 1) / (2 * WORD_BYTES);

  logic reset;

  logic command_valid;
  logic [BYTE_ADDR_BITS-1:0] command_start;
  logic command_dir;
  logic command_init;
  logic command_clear;

  logic write_valid;
  logic [WORD_ADDR_BITS-1:0] write_address;
  logic [WORD_BITS-1:0] write_data;

  logic pipeline_clock;
  logic command_clock;
  logic write_clock;

  logic window_start;
  logic pair_valid;
  logic [2:0] pair_index;
  logic [2*WORD_BITS-1:0] pair_data;

  logic align_active;
  logic block_valid;
  logic [2:0] block_group;
  logic block_clear;
  logic block_dir;
  logic block_init;
  logic [3:0] block_width;
  logic block_reserved;
  logic [2:0] block_shift;
  logic [LANES*8-1:0] block_payload;

  logic term_valid;
  logic [2:0] term_group;
  logic term_clear;
  logic [LANES-1:0][TERM_BITS-1:0] terms;

  logic [LANES-1:0][FIELD_BITS-1:0] lane_values;
  logic pipeline_active;

  // Register the reset once at the boundary
  always_ff @(posedge core_clk)
    reset <= !core_rst_n;

  // Register the valid pins on the free-running clock
  always_ff @(posedge core_clk)
    if (reset) begin
      command_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      write_valid   <= wr_valid;
    end

  // Gate the pipeline, the command and the write registers
  clock_gate root_gate (
    .clk         (core_clk),
    .enable      (reset | command_valid | write_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  clock_gate command_gate (
    .clk         (core_clk),
    .enable      (reset | cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  clock_gate write_gate (
    .clk         (core_clk),
    .enable      (reset | wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Register the command
  always_ff @(posedge command_clock) begin
    command_start <= cmd_start;
    command_dir   <= cmd_dir;
    command_init  <= cmd_init;
    command_clear <= cmd_clear;
  end

  // Register the write
  always_ff @(posedge write_clock) begin
    write_address <= wr_addr;
    write_data    <= wr_data;
  end

  bank_reader #(
    .PAIRS (PAIRS)
  ) reader (
    .clk           (pipeline_clock),
    .reset         (reset),
    .command_valid (command_valid),
    .command_clear (command_clear),
    .command_word  (command_start[BYTE_ADDR_BITS-1:4]),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .window_start  (window_start),
    .pair_valid    (pair_valid),
    .pair_index    (pair_index),
    .pair_data     (pair_data)
  );

  window_aligner #(
    .GROUPS (GROUPS),
    .PAIRS  (PAIRS)
  ) aligner (
    .clk            (pipeline_clock),
    .reset          (reset),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .pair_data      (pair_data),
    .window_start   (window_start),
    .start_offset   (command_start[3:0]),
    .command_dir    (command_dir),
    .command_init   (command_init),
    .command_clear  (command_clear),
    .align_active   (align_active),
    .block_valid    (block_valid),
    .block_group    (block_group),
    .block_clear    (block_clear),
    .block_dir      (block_dir),
    .block_init     (block_init),
    .block_width    (block_width),
    .block_reserved (block_reserved),
    .block_shift    (block_shift),
    .block_payload  (block_payload)
  );

  block_decoder decoder (
    .clk            (pipeline_clock),
    .reset          (reset),
    .block_valid    (block_valid),
    .block_group    (block_group),
    .block_clear    (block_clear),
    .block_dir      (block_dir),
    .block_init     (block_init),
    .block_width    (block_width),
    .block_reserved (block_reserved),
    .block_shift    (block_shift),
    .block_payload  (block_payload),
    .term_valid     (term_valid),
    .term_group     (term_group),
    .term_clear     (term_clear),
    .terms          (terms),
    .format_error   (format_error)
  );

  field_accumulators #(
    .GROUPS (GROUPS)
  ) accumulators (
    .clk          (core_clk),
    .pipeline_clk (pipeline_clock),
    .test_enable  (scan_en),
    .reset        (reset),
    .block_group  (block_group),
    .term_valid   (term_valid),
    .term_group   (term_group),
    .term_clear   (term_clear),
    .terms        (terms),
    .lane_values  (lane_values)
  );

  // Track a command from its register to the output register
  assign pipeline_active = command_valid | window_start | align_active | block_valid | term_valid | out_valid;

  output_stage outputs (
    .clk             (pipeline_clock),
    .reset           (reset),
    .term_valid      (term_valid),
    .term_group      (term_group),
    .lane_values     (lane_values),
    .pipeline_active (pipeline_active),
    .out_valid       (out_valid),
    .out_tag         (out_tag),
    .out_data        (out_data),
    .busy            (busy)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
