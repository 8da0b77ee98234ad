// Flip port against a variant, inside the core control and the fabric registers

module slot_timer_pair
  import streamer_pkg::*;
#(
  parameter int RESET_MIN_STEPS = 24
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
  logic stretch_n;
  logic datapath_enable;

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

  logic variant_flip_ready;
  logic variant_accept;
  logic variant_ready_state;
  logic variant_slot_free;
  logic variant_command_valid;
  logic variant_command_clear;
  logic [ROW_BITS-1:0] variant_command_index;
  logic variant_command_dir;
  logic variant_command_init;

  logic checking = 1'b0;

  slot_timer_clocks #(
    .RESET_MIN_STEPS (RESET_MIN_STEPS)
  ) clocks (
    .gclk             (gclk),
    .fabric_rise_request (fabric_rise_request),
    .core_reset_level (core_reset_level),
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n)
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
    .stretch_n          (stretch_n),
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
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_rst_n),
    .run_request    (run_request),
    .init_request   (init_request),
    .clear_request  (clear_request),
    .clear_busy     (clear_busy),
    .count_wait     (count_wait),
    .count_ready    (count_ready),
    .core_in_reset  (core_in_reset),
    .fabric_status  (fabric_status),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .stretch_n      (stretch_n),
    .run            (run),
    .init           (init),
    .clear_pending  (clear_pending),
    .clear_issue    (clear_issue),
    .snapshot_take  (snapshot_take),
    .core_status    (core_status)
  );

  // Variant of the flip port on the same inputs, driving nothing
  flip_port_variant variant (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .reset_sync_n  (reset_sync_n),
    .flip_valid    (flip_valid),
    .flip_ready    (variant_flip_ready),
    .flip_index    (flip_index),
    .flip_dir      (flip_dir),
    .init          (init),
    .open          (flip_open),
    .clear_issue   (clear_issue),
    .accept        (variant_accept),
    .ready_state   (variant_ready_state),
    .slot_free     (variant_slot_free),
    .command_valid (variant_command_valid),
    .command_clear (variant_command_clear),
    .command_index (variant_command_index),
    .command_dir   (variant_command_dir),
    .command_init  (variant_command_init)
  );

  // Start both ports alike: before the first reset they are the same logic in the same state
  always_comb
    if (!checking)
      assume (variant_flip_ready == flip_ready && variant_ready_state == flip_ready_state
              && variant_slot_free == slot_free && variant_command_valid == command_valid
              && variant_command_clear == command_clear && variant_command_index == command_index
              && variant_command_dir == command_dir && variant_command_init == command_init);

  // Compare from the first core edge at which the synchronised reset is low, which resets both
  // ports and holds them until core_rst_n has been released. Earlier edges can see a reset of a
  // single cycle from the stretch flops' start values, which no core_rst_n asked for.
  always_ff @(posedge core_clk)
    if (!reset_sync_n)
      checking <= 1'b1;

  // Compare every output that the top uses; slot_free reaches only clear_issue, behind clear_pending
  always_comb
    if (checking) begin
      assert (variant_flip_ready == flip_ready);
      assert (variant_accept == flip_accept);
      assert (variant_ready_state == flip_ready_state);
      assert (variant_command_valid == command_valid);
      assert (variant_command_clear == command_clear);
      assert (variant_command_index == command_index);
      assert (variant_command_dir == command_dir);
      assert (variant_command_init == command_init);
      if (clear_pending)
        assert (variant_slot_free == slot_free);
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
