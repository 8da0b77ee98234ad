// Core reset seen by both domains

module reset_handshake
  import streamer_pkg::*;
#(
  parameter int RESET_LOW_STEPS = 8,
  parameter int POWER_UP_STEPS = 16,
  parameter bit FABRIC_RESET_ANY_TIME = 1'b1
) (
  (* gclk *) input logic      gclk,
  input logic                 fabric_rise_request,
  input logic                 core_reset_level,
  input logic                 fabric_rst_n,

  input logic                 ahb_hsel,
  input logic [11:0]          ahb_haddr,
  input logic [1:0]           ahb_htrans,
  input logic                 ahb_hwrite,
  input logic [2:0]           ahb_hsize,
  input logic [31:0]          ahb_hwdata,
  input logic                 ahb_hready,

  input logic                 flip_valid,
  input logic [ROW_BITS-1:0]  flip_index,
  input logic                 flip_dir,

  input logic                 load_ready_state,
  input logic                 load_in_packet,
  input logic                 load_busy,
  input logic                 load_error,
  input logic [31:0]          load_count,
  input logic                 lookup_valid,
  input logic                 cmd_valid,
  input logic                 slice_out_valid,
  input logic                 field_valid,
  input logic [SLICES-1:0]    slice_busy,
  input logic [SLICES-1:0]    slice_format_error
);

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;

  logic reset_sync_n;
  logic core_reset_n;
  logic datapath_enable;
`ifdef STRETCH_PORT
  logic stretch_n;
`endif

  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic run_request;
  logic init_request;
  logic clear_request;
  logic clear_busy;
  logic count_wait;
  logic count_ready;
  logic core_in_reset;
  logic [3:0] fabric_status;
  logic run;
  logic init;
  logic clear_pending;
  logic clear_issue;
  logic snapshot_take;
  logic [3:0] core_status;
  logic [31:0] flip_count_held;
  logic [31:0] load_count_held;
  logic flip_open;
  logic load_open;
  logic running;
  logic busy;
  logic format_error;

  logic flip_ready;
  logic flip_accept;
  logic flip_ready_state;
  logic slot_free;
  logic command_valid;
  logic command_clear;
  logic [ROW_BITS-1:0] command_index;
  logic command_dir;
  logic command_init;

  // The clock model counts the low steps before the rise, so it gets one step less than the
  // low time.
  slot_timer_clocks #(
    .RESET_MIN_STEPS (RESET_LOW_STEPS - 1)
  ) clocks (
    .gclk                (gclk),
    .fabric_rise_request (fabric_rise_request),
    .core_reset_level    (core_reset_level),
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n)
  );

  // Core side, connected as in the top, functional mode
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (1'b0),
    .rst_n_sync  (reset_sync_n)
  );

  core_control u_control (
    .clk                (core_clk),
    .reset_sync_n       (reset_sync_n),
    .scan_mode          (1'b0),
    .core_reset_n       (core_reset_n),
`ifdef STRETCH_PORT
    .stretch_n          (stretch_n),
`endif
    .run                (run),
    .clear_pending      (clear_pending),
    .clear_issue        (clear_issue),
    .flip_accept        (flip_accept),
    .flip_ready_state   (flip_ready_state),
    .slot_free          (slot_free),
    .flip_open          (flip_open),
    .load_ready_state   (load_ready_state),
    .load_in_packet     (load_in_packet),
    .load_busy          (load_busy),
    .load_count         (load_count),
    .load_open          (load_open),
    .command_valid      (command_valid),
    .lookup_valid       (lookup_valid),
    .cmd_valid          (cmd_valid),
    .slice_out_valid    (slice_out_valid),
    .field_valid        (field_valid),
    .slice_busy         (slice_busy),
    .slice_format_error (slice_format_error),
    .datapath_enable    (datapath_enable),
    .snapshot_take      (snapshot_take),
    .flip_count_held    (flip_count_held),
    .load_count_held    (load_count_held),
    .running            (running),
    .busy               (busy),
    .format_error       (format_error)
  );

  assign core_status = {load_error, format_error, busy, running};

  flip_port u_flip (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .reset_sync_n  (reset_sync_n),
    .flip_valid    (flip_valid),
    .flip_ready    (flip_ready),
    .flip_index    (flip_index),
    .flip_dir      (flip_dir),
    .init          (init),
    .open          (flip_open),
    .clear_issue   (clear_issue),
    .accept        (flip_accept),
    .ready_state   (flip_ready_state),
    .slot_free     (slot_free),
    .command_valid (command_valid),
    .command_clear (command_clear),
    .command_index (command_index),
    .command_dir   (command_dir),
    .command_init  (command_init)
  );

  // Fabric side and the crossings
  ahb_regs u_ahb (
    .clk             (fabric_clk),
    .reset_n         (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .run             (run_request),
    .init            (init_request),
    .clear_request   (clear_request),
    .clear_busy      (clear_busy),
    .count_wait      (count_wait),
    .count_ready     (count_ready),
    .flip_count_held (flip_count_held),
    .load_count_held (load_count_held),
    .core_in_reset   (core_in_reset),
    .running         (fabric_status[0]),
    .busy            (fabric_status[1]),
    .format_error    (fabric_status[2]),
    .load_error      (fabric_status[3])
  );

  fabric_core_bridge u_bridge (
    .fabric_clk       (fabric_clk),
    .fabric_reset_n   (fabric_rst_n),
    .run_request      (run_request),
    .init_request     (init_request),
    .clear_request    (clear_request),
    .clear_busy       (clear_busy),
    .count_wait       (count_wait),
    .count_ready      (count_ready),
    .core_in_reset    (core_in_reset),
    .fabric_status    (fabric_status),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
`ifdef STRETCH_PORT
    .stretch_n        (stretch_n),
`endif
    .run              (run),
    .init             (init),
    .clear_pending    (clear_pending),
    .clear_issue      (clear_issue),
    .snapshot_take    (snapshot_take),
    .core_status      (core_status)
  );

  // Hold both resets low at power-up for POWER_UP_STEPS
  // Flops without a reset start at any value, and both resets must be held long enough to flush them.
  logic [7:0] power_up_count = 8'd0;
  logic powering_up;

  assign powering_up = power_up_count < 8'(POWER_UP_STEPS);

  always_ff @(posedge gclk)
    if (powering_up)
      power_up_count <= power_up_count + 8'd1;

  always_comb
    if (powering_up)
      assume (!core_reset_level && !fabric_rst_n);

  // Let fabric_rst_n fall at any time after power-up, or release it once for good
  logic fabric_released = 1'b0;

  always_ff @(posedge gclk)
    if (!powering_up && fabric_rst_n)
      fabric_released <= 1'b1;

  always_comb
    if (fabric_released && !FABRIC_RESET_ANY_TIME)
      assume (fabric_rst_n);

  // Monitor of the reset in both domains
  // The flops of a domain sample at the step before its clock rises, so the monitor samples there
  // too, on the global clock. A core reset begins at the first core edge that samples the
  // synchronised reset low while the core is out of reset, and the flags are cleared there, also
  // when a fabric edge falls on the same step.
  logic core_edge;
  logic fabric_edge;
  logic reset_begins;
  logic fabric_takes_write;
  logic core_held = 1'b0;
  logic checking = 1'b0;
  logic fabric_saw_reset = 1'b0;
  logic was_reset_read = 1'b0;
  logic fabric_reset_on = 1'b0;
  logic fabric_reset_saw_request = 1'b0;
  logic run_taken = 1'b0;
  logic clear_taken = 1'b0;

  assign core_edge = clocks.core_phase == 2'd1;
  assign fabric_edge = clocks.fabric_rise;
  assign reset_begins = core_edge && !reset_sync_n && !(checking && core_held);
  assign fabric_takes_write = fabric_rst_n && !core_in_reset && fabric_saw_reset;

  always_ff @(posedge gclk)
    if (core_edge)
      core_held <= !core_reset_n;

  // Follow each fabric reset, and whether the fabric saw the core's request during it
  always_ff @(posedge gclk)
    if (fabric_edge) begin
      fabric_reset_on <= !fabric_rst_n;
      fabric_reset_saw_request <= !fabric_rst_n && (fabric_reset_saw_request || core_in_reset);
    end

  // Keep the flags clear through power-up, because the fabric's view of the core starts at any
  // value there and the fabric must see the core reset after its own
  always_ff @(posedge gclk)
    if (reset_begins || powering_up) begin
      checking         <= checking || reset_begins;
      fabric_saw_reset <= 1'b0;
      was_reset_read   <= 1'b0;
      run_taken        <= 1'b0;
      clear_taken      <= 1'b0;
    end else if (fabric_edge) begin
      if (core_in_reset)
        fabric_saw_reset <= 1'b1;
      if (u_ahb.core_was_reset && fabric_rst_n)
        was_reset_read <= 1'b1;
      // A fabric reset that the request did not reach returns CORE_WAS_RESET to 0 (interface,
      // section Fabric reset), so once it has ended the flag no longer has to read 1
      if (fabric_rst_n && fabric_reset_on && !fabric_reset_saw_request && fabric_saw_reset)
        was_reset_read <= 1'b1;
      if (fabric_takes_write && u_ahb.write_ctrl && ahb_hwdata[0])
        run_taken <= 1'b1;
      if (fabric_takes_write && clear_request)
        clear_taken <= 1'b1;
    end

  // Check the core against the fabric's view of its last reset
  // The reach tasks take the same properties as assumptions, so that their traces also keep them.
`ifdef REACH
  `define REQUIRE assume
`else
  `define REQUIRE assert
`endif
  always_comb
    if (checking) begin
      flip_open_after_run: `REQUIRE (!flip_open || run_taken);
      flip_accept_after_run: `REQUIRE (!flip_accept || run_taken);
      clear_issue_after_clear: `REQUIRE (!clear_issue || clear_taken);
      flip_open_after_was_reset: `REQUIRE (!flip_open || was_reset_read);
    end

  // Show that the environment lets a flip and a clear in after a reset: each property below must
  // fail, with a trace that reaches it
`ifdef REACH_FLIP
  always_comb
    assert (!(checking && flip_accept));
`endif
`ifdef REACH_CLEAR
  always_comb
    assert (!(checking && clear_issue));
`endif

endmodule
