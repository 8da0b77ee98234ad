// Load port and packet parser

module load_port
  import streamer_pkg::*;
(
  input  logic                      clk,
  input  logic                      datapath_clk,
  input  logic                      reset_n,
  input  logic                      reset_sync_n,
  input  logic                      scan_en,

  input  logic                      load_tvalid,
  output logic                      load_tready,
  input  logic [WORD_BITS-1:0]      load_tdata,
  input  logic                      load_tlast,

  input  logic                      open,
  input  logic                      clear_issue,
  output logic                      ready_state,
  output logic                      in_packet,
  output logic                      busy,
  output logic                      error,
  output logic [31:0]               word_count,

  output logic [SLICES-1:0]         wr_valid,
  output logic [WORD_ADDR_BITS-1:0] wr_addr,
  output logic [WORD_BITS-1:0]      wr_data,
  output logic                      pointer_write
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    WRITE_DATA,
    DROP_PACKET
  } parser_state_t;

  logic accept;
  logic in_packet_next;
  logic beat_clk;
  logic beat_valid;
  logic beat_last;
  logic [WORD_BITS-1:0] beat_data;

  parser_state_t state;
  logic [2:0] target;
  logic [WORD_ADDR_BITS-1:0] address;
  logic header_beat;
  logic header_good;
  logic data_beat;
  logic slice_write_pending;

  // Drop ready as soon as the synchronised reset falls
  assign load_tready = ready_state && reset_sync_n;
  assign accept = load_tvalid && load_tready;

  // Keep the port open up to the tlast beat of a started packet, counting the beat taken on this edge
  assign in_packet_next = accept ? !load_tlast : in_packet;

  always_ff @(posedge clk)
    if (!reset_n) begin
      ready_state <= 1'b0;
      in_packet   <= 1'b0;
      beat_valid  <= 1'b0;
    end else begin
      ready_state <= open || in_packet_next;
      in_packet   <= in_packet_next;
      beat_valid  <= accept;
    end

  // Clock the beat registers on accepted beats only
  // Every beat goes straight through to the write bus and nothing behind it stalls, so no skid buffer is needed
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= load_tdata;
    beat_last <= load_tlast;
  end

  // Check the header
  assign header_beat = beat_valid && state == EXPECT_HEADER;
  assign header_good = beat_data[15:0] == LOAD_MARKER && beat_data[18:16] <= TARGET_POINTER;
  assign data_beat = beat_valid && state == WRITE_DATA;

  // Follow the packet, dropping the rest of one with a bad header
  always_ff @(posedge datapath_clk)
    if (!reset_n)
      state <= EXPECT_HEADER;
    else if (beat_valid)
      if (beat_last)
        state <= EXPECT_HEADER;
      else if (state == EXPECT_HEADER)
        state <= header_good ? WRITE_DATA : DROP_PACKET;

  // Take the target and first word address from the header, then step the address
  always_ff @(posedge datapath_clk)
    if (!reset_n) begin
      target  <= '0;
      address <= '0;
    end else if (header_beat) begin
      target  <= beat_data[18:16];
      address <= beat_data[30:20];
    end else if (data_beat) begin
      address <= address + 1'b1;
    end

  // Set the sticky load error on a bad header and clear it with a clear command
  always_ff @(posedge clk)
    if (!reset_n)
      error <= 1'b0;
    else if (clear_issue)
      error <= 1'b0;
    else if (header_beat && !header_good)
      error <= 1'b1;

  // Drive the write bus to the selected slices or the pointer table
  always_ff @(posedge datapath_clk)
    if (!reset_n) begin
      wr_valid            <= '0;
      pointer_write       <= 1'b0;
      slice_write_pending <= 1'b0;
    end else begin
      for (int k = 0; k < SLICES; k++)
        wr_valid[k] <= data_beat && (target == 3'(k) || target == TARGET_ALL);
      pointer_write       <= data_beat && target == TARGET_POINTER;
      slice_write_pending <= |wr_valid;
    end

  always_ff @(posedge datapath_clk) begin
    wr_addr <= address;
    wr_data <= beat_data;
  end

  // Count data beats written
  always_ff @(posedge datapath_clk)
    if (!reset_n)
      word_count <= '0;
    else if (data_beat)
      word_count <= word_count + 32'd1;

  // Report any write left in the beat register, the write bus or the slices' write registers
  assign busy = beat_valid || |wr_valid || pointer_write || slice_write_pending;

endmodule
