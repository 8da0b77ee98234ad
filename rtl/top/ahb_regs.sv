// AHB-Lite control registers

module ahb_regs
  import streamer_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        run,
  output logic        init,
  output logic        clear_request,
  input  logic        clear_busy,

  output logic        count_wait,
  input  logic        count_ready,
  input  logic [31:0] flip_count_held,
  input  logic [31:0] load_count_held,

  input  logic        core_in_reset,
  input  logic        running,
  input  logic        busy,
  input  logic        format_error,
  input  logic        load_error
);

  typedef enum logic [1:0] {
    READ_CTRL,
    READ_STATUS,
    READ_COUNT
  } read_select_t;

  logic address_phase;
  logic is_ctrl;
  logic is_status;
  logic is_flip_count;
  logic is_load_count;
  logic is_count;
  logic refused;

  logic stall;
  logic error_response;
  logic write_ctrl;
  logic write_status;
  read_select_t read_select;
  logic read_load_count;
  logic [31:0] count_data;
  logic core_was_reset;

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign is_ctrl       = ahb_haddr == ADDR_CTRL;
  assign is_status     = ahb_haddr == ADDR_STATUS;
  assign is_flip_count = ahb_haddr == ADDR_FLIP_COUNT;
  assign is_load_count = ahb_haddr == ADDR_LOAD_COUNT;
  assign is_count      = is_flip_count || is_load_count;

  // Refuse unmapped addresses, sizes other than a word, and the counters while the core is in reset
  assign refused = !(is_ctrl || is_status || is_count) || ahb_hsize != 3'b010 || (is_count && core_in_reset);

  // Step the data phase: OKAY, wait for the counters, or the two ERROR cycles
  always_ff @(posedge clk)
    if (!reset_n) begin
      stall          <= 1'b0;
      error_response <= 1'b0;
      count_wait     <= 1'b0;
      write_ctrl     <= 1'b0;
      write_status   <= 1'b0;
    end else if (stall && error_response) begin
      stall <= 1'b0;
    end else if (count_wait) begin
      if (core_in_reset) begin
        count_wait     <= 1'b0;
        error_response <= 1'b1;
      end else if (count_ready) begin
        count_wait <= 1'b0;
        stall      <= 1'b0;
      end
    end else begin
      stall          <= address_phase && (refused || (is_count && !ahb_hwrite));
      error_response <= address_phase && refused;
      count_wait     <= address_phase && !refused && is_count && !ahb_hwrite;
      write_ctrl     <= address_phase && !refused && is_ctrl && ahb_hwrite;
      write_status   <= address_phase && !refused && is_status && ahb_hwrite;
    end

  // Select the read data for the data phase, starting on CTRL so the bus is defined from reset
  always_ff @(posedge clk)
    if (!reset_n)
      read_select <= READ_CTRL;
    else if (address_phase)
      read_select <= is_count ? READ_COUNT : is_status ? READ_STATUS : READ_CTRL;

  always_ff @(posedge clk)
    if (address_phase)
      read_load_count <= is_load_count;

  // Write CTRL, holding RUN low while the core is in reset
  always_ff @(posedge clk)
    if (!reset_n) begin
      run  <= 1'b0;
      init <= 1'b0;
    end else begin
      if (core_in_reset)
        run <= 1'b0;
      else if (write_ctrl)
        run <= ahb_hwdata[0];
      if (write_ctrl)
        init <= ahb_hwdata[1];
    end

  assign clear_request = write_ctrl && ahb_hwdata[2];

  // Keep the sticky core reset flag until a write of 1 clears it
  always_ff @(posedge clk)
    if (!reset_n)
      core_was_reset <= 1'b0;
    else if (core_in_reset)
      core_was_reset <= 1'b1;
    else if (write_status && ahb_hwdata[1])
      core_was_reset <= 1'b0;

  // Take the counter from the core once the acknowledge has been synchronised
  always_ff @(posedge clk)
    if (count_ready)
      count_data <= read_load_count ? load_count_held : flip_count_held;

  // Drive the response
  assign ahb_hreadyout = !stall;
  assign ahb_hresp = error_response;

  always_comb
    case (read_select)
      READ_CTRL:   ahb_hrdata = {29'd0, clear_busy, init, run};
      READ_STATUS: ahb_hrdata = {26'd0, load_error, format_error, busy, running, core_was_reset, core_in_reset};
      default:     ahb_hrdata = count_data;
    endcase

endmodule
