// Coupling streamer

module streamer
  import streamer_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                fabric_clk,
  input  logic                                fabric_rst_n,

  input  logic                                flip_valid,
  output logic                                flip_ready,
  input  logic [ROW_BITS-1:0]                 flip_index,
  input  logic                                flip_dir,

  output logic                                field_valid,
  output logic [2:0]                          field_tag,
  output logic [SLICES*LANES*FIELD_BITS-1:0]  field_data,

  input  logic                                load_tvalid,
  output logic                                load_tready,
  input  logic [WORD_BITS-1:0]                load_tdata,
  input  logic                                load_tlast,

  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic                                ahb_hreadyout,
  output logic                                ahb_hresp,
  output logic [31:0]                         ahb_hrdata,

  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [TOP_CHAINS-1:0]               scan_in,
  output logic [TOP_CHAINS-1:0]               scan_out
);

  localparam int OUT_BITS = LANES * FIELD_BITS;

  // Resets and clocks
  logic reset_sync_n;
  logic core_reset_n;
  logic stretch_n;
  logic datapath_enable;
  logic datapath_clk;

  // Fabric registers and crossings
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

  // Flip port and command pipeline
  logic flip_accept;
  logic flip_ready_state;
  logic slot_free;
  logic flip_open;
  logic command_valid;
  logic command_clear;
  logic [ROW_BITS-1:0] command_index;
  logic command_dir;
  logic command_init;
  logic lookup_valid;
  logic cmd_valid;
  logic cmd_dir;
  logic cmd_init;
  logic cmd_clear;
  logic [SLICES*BYTE_ADDR_BITS-1:0] cmd_start;

  // Load port and write bus
  logic load_open;
  logic load_ready_state;
  logic load_in_packet;
  logic load_busy;
  logic load_error;
  logic [31:0] load_count;
  logic [SLICES-1:0] wr_valid;
  logic [WORD_ADDR_BITS-1:0] wr_addr;
  logic [WORD_BITS-1:0] wr_data;
  logic pointer_write;

  // Slice outputs
  logic out_valid;
  logic [2:0] out_tag;
  logic [SLICES-1:1] lockstep_valid;
  logic [2:0] lockstep_tag [SLICES-1:1];
  logic [SLICES*OUT_BITS-1:0] out_data;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] slice_format_error;
  logic running;
  logic busy;
  logic format_error;

  // Synchronise the core reset
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (reset_sync_n)
  );

  // Gate the datapath clock
  clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Arbitrate the flip and load ports
  core_control u_control (
    .clk                (core_clk),
    .reset_sync_n       (reset_sync_n),
    .scan_mode          (scan_mode),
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
    .slice_out_valid    (out_valid),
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

  // Take flips (T0)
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

  // Look up the row starts (T1, T2)
  pointer_table u_pointer (
    .clk           (datapath_clk),
    .reset_n       (core_reset_n),
    .read_valid    (command_valid && !command_clear),
    .read_row      (command_index),
    .write_valid   (pointer_write),
    .write_address (wr_addr[7:0]),
    .write_data    (wr_data),
    .start         (cmd_start)
  );

  // Broadcast the command (T2)
  broadcast u_broadcast (
    .clk           (datapath_clk),
    .reset_n       (core_reset_n),
    .command_valid (command_valid),
    .command_dir   (command_dir),
    .command_init  (command_init),
    .command_clear (command_clear),
    .lookup_valid  (lookup_valid),
    .cmd_valid     (cmd_valid),
    .cmd_dir       (cmd_dir),
    .cmd_init      (cmd_init),
    .cmd_clear     (cmd_clear)
  );

  // Take load packets
  load_port u_load (
    .clk           (core_clk),
    .datapath_clk  (datapath_clk),
    .reset_n       (core_reset_n),
    .reset_sync_n  (reset_sync_n),
    .scan_en       (scan_en),
    .load_tvalid   (load_tvalid),
    .load_tready   (load_tready),
    .load_tdata    (load_tdata),
    .load_tlast    (load_tlast),
    .open          (load_open),
    .clear_issue   (clear_issue),
    .ready_state   (load_ready_state),
    .in_packet     (load_in_packet),
    .busy          (load_busy),
    .error         (load_error),
    .word_count    (load_count),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .pointer_write (pointer_write)
  );

  // Place the four slices
  // They run in lockstep, so the stream's valid and tag are taken from slice 0
  slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_start    (cmd_start[0*BYTE_ADDR_BITS +: BYTE_ADDR_BITS]),
    .cmd_dir      (cmd_dir),
    .cmd_init     (cmd_init),
    .cmd_clear    (cmd_clear),
    .wr_valid     (wr_valid[0]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_data     (out_data[0*OUT_BITS +: OUT_BITS]),
    .busy         (slice_busy[0]),
    .format_error (slice_format_error[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_start    (cmd_start[1*BYTE_ADDR_BITS +: BYTE_ADDR_BITS]),
    .cmd_dir      (cmd_dir),
    .cmd_init     (cmd_init),
    .cmd_clear    (cmd_clear),
    .wr_valid     (wr_valid[1]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .out_valid    (lockstep_valid[1]),
    .out_tag      (lockstep_tag[1]),
    .out_data     (out_data[1*OUT_BITS +: OUT_BITS]),
    .busy         (slice_busy[1]),
    .format_error (slice_format_error[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_start    (cmd_start[2*BYTE_ADDR_BITS +: BYTE_ADDR_BITS]),
    .cmd_dir      (cmd_dir),
    .cmd_init     (cmd_init),
    .cmd_clear    (cmd_clear),
    .wr_valid     (wr_valid[2]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .out_valid    (lockstep_valid[2]),
    .out_tag      (lockstep_tag[2]),
    .out_data     (out_data[2*OUT_BITS +: OUT_BITS]),
    .busy         (slice_busy[2]),
    .format_error (slice_format_error[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_start    (cmd_start[3*BYTE_ADDR_BITS +: BYTE_ADDR_BITS]),
    .cmd_dir      (cmd_dir),
    .cmd_init     (cmd_init),
    .cmd_clear    (cmd_clear),
    .wr_valid     (wr_valid[3]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .out_valid    (lockstep_valid[3]),
    .out_tag      (lockstep_tag[3]),
    .out_data     (out_data[3*OUT_BITS +: OUT_BITS]),
    .busy         (slice_busy[3]),
    .format_error (slice_format_error[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Check that the slices run in lockstep
  // Slices 1 to 3 drive the stream's valid and tag only into this check. It runs once the first
  // core reset has been released, since the slices register their reset and hold any value
  // before it has reached their outputs.
  bit lockstep_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_n)
      lockstep_armed <= 1'b1;
    for (int index = 1; index < SLICES; index++)
      if (lockstep_armed && core_reset_n)
        assert (lockstep_valid[index] == out_valid && lockstep_tag[index] == out_tag);
  end

  // Tie the top's own chains low until they are stitched
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // Register the field stream (T9)
  field_merge u_merge (
    .clk         (datapath_clk),
    .reset_n     (core_reset_n),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .out_data    (out_data),
    .field_valid (field_valid),
    .field_tag   (field_tag),
    .field_data  (field_data)
  );

  // Serve the AHB registers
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

  // Cross between the fabric and core clocks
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

endmodule
