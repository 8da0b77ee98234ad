// Core control and arbiter

module core_control
  import streamer_pkg::*;
(
  input  logic               clk,
  input  logic               reset_sync_n,
  input  logic               scan_mode,
  output logic               core_reset_n,
  output logic               stretch_n,

  input  logic               run,
  input  logic               clear_pending,
  output logic               clear_issue,

  input  logic               flip_accept,
  input  logic               flip_ready_state,
  input  logic               slot_free,
  output logic               flip_open,

  input  logic               load_ready_state,
  input  logic               load_in_packet,
  input  logic               load_busy,
  input  logic [31:0]        load_count,
  output logic               load_open,

  input  logic               command_valid,
  input  logic               lookup_valid,
  input  logic               cmd_valid,
  input  logic               slice_out_valid,
  input  logic               field_valid,
  input  logic [SLICES-1:0]  slice_busy,
  input  logic [SLICES-1:0]  slice_format_error,
  output logic               datapath_enable,

  input  logic               snapshot_take,
  output logic [31:0]        flip_count_held,
  output logic [31:0]        load_count_held,

  output logic               running,
  output logic               busy,
  output logic               format_error
);

  localparam int GROUPS = SLICE_FIELDS / LANES;

  // Edges from an accepted command to its first group at the output
  localparam int LATENCY = 9;

  // A command is in flight until its last group has left the output register
  localparam int FLIGHT_CYCLES = LATENCY + GROUPS;

  logic [RESET_STRETCH-1:0] stretch;
  logic [4:0] flight_count;
  logic in_flight;
  logic load_idle;
  logic [31:0] flip_count;

  // Hold the core in reset for RESET_STRETCH more cycles after the synchroniser releases
  always_ff @(posedge clk)
    if (!reset_sync_n)
      stretch <= '0;
    else
      stretch <= {stretch[RESET_STRETCH-2:0], 1'b1};

  assign stretch_n = stretch[RESET_STRETCH-1];

  // Assert with the synchroniser and release after the stretch, bypassed in scan mode
  assign core_reset_n = scan_mode ? reset_sync_n : reset_sync_n && stretch_n;

  // Track accepted flips and clears until their fields have left
  always_ff @(posedge clk)
    if (!core_reset_n)
      flight_count <= '0;
    else if (flip_accept || clear_issue)
      flight_count <= 5'(FLIGHT_CYCLES);
    else if (flight_count != '0)
      flight_count <= flight_count - 5'd1;

  assign in_flight = flight_count != '0 || |slice_busy;

  // Load side is idle once its port has been closed for a full cycle and every write has landed
  assign load_idle = !load_ready_state && !load_in_packet && !load_busy;

  // Open the flip port only while running with nothing left of the load side
  assign flip_open = run && !clear_pending && load_idle;

  // Open the load port only while stopped, after the flip port has been closed for a full cycle
  assign load_open = !run && !clear_pending && !in_flight && !flip_ready_state;

  // Issue a clear in the next free command slot once the load side is idle
  assign clear_issue = clear_pending && slot_free && !flip_ready_state && load_idle;

  // Open the datapath clock for any command, write or output, and during reset
  assign datapath_enable = !core_reset_n || command_valid || lookup_valid || cmd_valid
                        || slice_out_valid || field_valid || load_busy;

  // Count accepted flips
  always_ff @(posedge clk)
    if (!core_reset_n)
      flip_count <= '0;
    else if (flip_accept)
      flip_count <= flip_count + 32'd1;

  // Hold both counters for a fabric read
  always_ff @(posedge clk)
    if (snapshot_take) begin
      flip_count_held <= flip_count;
      load_count_held <= load_count;
    end

  // Register the status levels for the fabric
  always_ff @(posedge clk)
    if (!core_reset_n) begin
      running      <= 1'b0;
      busy         <= 1'b0;
      format_error <= 1'b0;
    end else begin
      running      <= flip_open || in_flight;
      busy         <= in_flight || clear_pending || load_in_packet || load_busy;
      format_error <= |slice_format_error;
    end

endmodule
