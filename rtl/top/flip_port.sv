// Flip request port

module flip_port
  import streamer_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                reset_sync_n,

  input  logic                flip_valid,
  output logic                flip_ready,
  input  logic [ROW_BITS-1:0] flip_index,
  input  logic                flip_dir,

  input  logic                init,
  input  logic                open,
  input  logic                clear_issue,
  output logic                accept,
  output logic                ready_state,
  output logic                slot_free,

  output logic                command_valid,
  output logic                command_clear,
  output logic [ROW_BITS-1:0] command_index,
  output logic                command_dir,
  output logic                command_init
);

  localparam int GROUPS = SLICE_FIELDS / LANES;

  logic [2:0] slot_timer;
  logic [2:0] slot_timer_next;
  logic issue;

  // Drop ready as soon as the synchronised reset falls
  assign flip_ready = ready_state && reset_sync_n;
  assign accept = flip_valid && flip_ready;
  assign issue = accept || clear_issue;

  // Space commands GROUPS cycles apart
  always_comb
    if (issue)
      slot_timer_next = 3'(GROUPS - 1);
    else if (slot_timer != '0)
      slot_timer_next = slot_timer - 3'd1;
    else
      slot_timer_next = '0;

  assign slot_free = slot_timer == '0;

  // Clear ready on the accepting edge and set it again on the last edge of the slot
  always_ff @(posedge clk)
    if (!reset_n) begin
      slot_timer  <= '0;
      ready_state <= 1'b0;
    end else begin
      slot_timer  <= slot_timer_next;
      ready_state <= open && slot_timer_next == '0;
    end

  // Register the command (T0)
  always_ff @(posedge clk)
    if (!reset_n)
      command_valid <= 1'b0;
    else
      command_valid <= issue;

  always_ff @(posedge clk)
    command_clear <= clear_issue;

  always_ff @(posedge clk)
    if (accept) begin
      command_index <= flip_index;
      command_dir   <= flip_dir;
      command_init  <= init;
    end

endmodule
