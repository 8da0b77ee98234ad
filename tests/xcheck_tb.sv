// Four-state reset bench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // Edges after a reset falls by which its outputs must be known. The core's deepest path is
  // field_tag: two synchroniser stages, the slice's boundary register, its output register and
  // the top's output register. The fabric registers take their reset on the first edge.
  localparam int CORE_RESET_EDGES = 5;
  localparam int FABRIC_RESET_EDGES = 1;

  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 200;
  localparam int GROUPS = 8;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FLIP_COUNT = 12'h008;
  localparam logic [15:0] LOAD_MARKER = 16'hC0DE;

  // Ports, all inputs idle and known from the start
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic fabric_clk = 0;
  logic fabric_rst_n = 0;
  logic flip_valid = 0;
  wire flip_ready;
  logic [8:0] flip_index = 0;
  logic flip_dir = 0;
  wire field_valid;
  wire [2:0] field_tag;
  wire [1279:0] field_data;
  logic load_tvalid = 0;
  wire load_tready;
  logic [127:0] load_tdata = 0;
  logic load_tlast = 0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [27:0] scan_in = 0;
  wire [27:0] scan_out;

  streamer dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .flip_valid    (flip_valid),
    .flip_ready    (flip_ready),
    .flip_index    (flip_index),
    .flip_dir      (flip_dir),
    .field_valid   (field_valid),
    .field_tag     (field_tag),
    .field_data    (field_data),
    .load_tvalid   (load_tvalid),
    .load_tready   (load_tready),
    .load_tdata    (load_tdata),
    .load_tlast    (load_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, the fabric's offset so that the edges drift against the core's
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  // Watch the control outputs once each reset has acted
  bit core_watch = 0;
  bit fabric_watch = 0;
  int unknown_count = 0;
  int sample_count = 0;
  string first_unknown = "";

  function automatic void note_unknown(string name, logic [31:0] value);
    unknown_count++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s = %b at %0.3f ns", name, value, $realtime);
    if (unknown_count <= 20)
      $display("xcheck: %0.3f ns: %s is unknown (%b)", $realtime, name, value);
  endfunction

  always @(negedge core_clk)
    if (core_watch) begin
      sample_count++;
      if ($isunknown(flip_ready))
        note_unknown("flip_ready", 32'(flip_ready));
      if ($isunknown(load_tready))
        note_unknown("load_tready", 32'(load_tready));
      if ($isunknown(field_valid))
        note_unknown("field_valid", 32'(field_valid));
      if ($isunknown(field_tag))
        note_unknown("field_tag", 32'(field_tag));
      if ($isunknown(scan_out[26:0]))
        note_unknown("scan_out[26:0]", 32'(scan_out[26:0]));
    end

  always @(negedge fabric_clk)
    if (fabric_watch) begin
      sample_count++;
      if ($isunknown(ahb_hreadyout))
        note_unknown("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        note_unknown("ahb_hresp", 32'(ahb_hresp));
      if ($isunknown(scan_out[27]))
        note_unknown("scan_out[27]", 32'(scan_out[27]));
    end

  // Start watching a domain once its reset has been low for its edges
  initial begin : watch_core
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    core_watch = 1;
    $display("xcheck: %0.3f ns: core outputs watched from here", $realtime);
  end

  initial begin : watch_fabric
    repeat (FABRIC_RESET_EDGES) @(posedge fabric_clk);
    fabric_watch = 1;
    $display("xcheck: %0.3f ns: fabric outputs watched from here", $realtime);
  end

  int errors = 0;

  function automatic void bench_error(string text);
    errors++;
    $display("xcheck: ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Count the field stream
  int field_beats = 0;
  always @(posedge core_clk)
    if (field_valid === 1'b1)
      field_beats++;

  // AHB-Lite transfer, one at a time, with the bus ready taken from the slave
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic response);
    int waited;
    @(posedge fabric_clk);
    #0.2;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    #0.2;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if (waited >= WAIT_LIMIT)
      bench_error($sformatf("AHB transfer to %h not finished after %0d fabric cycles", address, WAIT_LIMIT));
    $display("xcheck: %0.3f ns: AHB %s %h data %h response %b", $realtime, write ? "write" : "read", address,
             write ? data : read_data, response);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic response;
    ahb_transfer(address, 1, data, read_data, response);
    if (response !== 1'b0)
      bench_error($sformatf("AHB write to %h answered %b", address, response));
  endtask

  task automatic ahb_read(logic [11:0] address);
    logic [31:0] read_data;
    logic response;
    ahb_transfer(address, 0, 32'd0, read_data, response);
    if (response !== 1'b0)
      bench_error($sformatf("AHB read of %h answered %b", address, response));
  endtask

  // One beat on the load stream
  task automatic load_beat(logic [127:0] data, bit last);
    int waited;
    @(posedge core_clk);
    #0.1;
    load_tvalid = 1;
    load_tdata = data;
    load_tlast = last;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (load_tready !== 1'b1 && waited < WAIT_LIMIT);
    #0.1;
    load_tvalid = 0;
    load_tlast = 0;
    if (waited >= WAIT_LIMIT)
      bench_error("load beat not taken");
  endtask

  // Header beat: marker, target, first word address
  function automatic logic [127:0] load_header(int target, int address);
    logic [127:0] header;
    header = '0;
    header[15:0] = LOAD_MARKER;
    header[18:16] = 3'(target);
    header[30:20] = 11'(address);
    return header;
  endfunction

  // Row 0 and 1 start at byte 0 in every slice, with every block of width 0
  task automatic load_rows();
    $display("xcheck: %0.3f ns: load the pointer row and ten words of every slice", $realtime);
    load_beat(load_header(5, 0), 0);
    load_beat(128'd0, 1);
    load_beat(load_header(4, 0), 0);
    for (int word = 0; word < 10; word++)
      load_beat(128'd0, word == 9);
  endtask

  // One flip request, held until accepted
  task automatic flip_request(int index, bit direction, output bit accepted);
    int waited;
    @(posedge core_clk);
    #0.1;
    flip_valid = 1;
    flip_index = 9'(index);
    flip_dir = direction;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (flip_ready !== 1'b1 && waited < WAIT_LIMIT);
    #0.1;
    flip_valid = 0;
    accepted = waited < WAIT_LIMIT;
    if (!accepted)
      bench_error($sformatf("flip of row %0d not accepted", index));
  endtask

  // One flip and its whole field stream
  task automatic flip(int index, bit direction);
    int waited;
    int beats;
    bit accepted;
    beats = field_beats;
    flip_request(index, direction, accepted);
    if (!accepted)
      return;
    waited = 0;
    while (field_beats < beats + GROUPS && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (field_beats != beats + GROUPS)
      bench_error($sformatf("flip of row %0d gave %0d field beats, %0d expected", index, field_beats - beats, GROUPS));
    else
      $display("xcheck: %0.3f ns: flip of row %0d gave %0d field beats", $realtime, index, GROUPS);
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #0.3;
    $display("xcheck: %0.3f ns: core reset alone for %0d cycles", $realtime, cycles);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #0.5;
    core_rst_n = 1;
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge fabric_clk);
    #0.7;
    $display("xcheck: %0.3f ns: fabric reset alone for %0d cycles", $realtime, cycles);
    fabric_rst_n = 0;
    repeat (cycles) @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1;
  endtask

  // Sequence: both resets from an unknown state, idle, a load, an AHB access and a flip, then each reset alone
  initial begin : stimulus
    bit accepted;
    $display("xcheck: both resets low from an unknown state");
    repeat (4) @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1;
    repeat (16) @(posedge core_clk);
    #0.4;
    core_rst_n = 1;
    $display("xcheck: %0.3f ns: both resets released, %0d idle cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    ahb_read(ADDR_STATUS);
    ahb_write(ADDR_STATUS, 32'h2);
    load_rows();
    ahb_write(ADDR_CTRL, 32'h1);
    repeat (16) @(posedge core_clk);
    flip(0, 1);
    flip(1, 0);
    ahb_read(ADDR_FLIP_COUNT);
    repeat (100) @(posedge core_clk);

    core_reset(8);
    ahb_read(ADDR_STATUS);
    repeat (40) @(posedge core_clk);
    ahb_write(ADDR_CTRL, 32'h1);
    repeat (16) @(posedge core_clk);
    flip(0, 0);
    repeat (50) @(posedge core_clk);

    // Cut a field stream with a core reset
    flip_request(1, 1, accepted);
    while (field_valid !== 1'b1 && accepted)
      @(posedge core_clk);
    core_reset(6);
    repeat (40) @(posedge core_clk);
    ahb_write(ADDR_CTRL, 32'h1);
    repeat (16) @(posedge core_clk);
    flip(1, 1);
    repeat (50) @(posedge core_clk);

    fabric_reset(3);
    ahb_read(ADDR_CTRL);
    repeat (100) @(posedge core_clk);

    $display("FIGURE xcheck_unknown_samples %0d", unknown_count);
    $display("xcheck: %0d samples of the control outputs, %0d unknown", sample_count, unknown_count);
    if (unknown_count != 0)
      $error("xcheck: FAIL, unknown control output, first: %s", first_unknown);
    else if (errors != 0)
      $error("xcheck: FAIL, %0d bench errors", errors);
    else
      $display("xcheck: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("xcheck: FAIL, watchdog at 100 us");
    $finish;
  end

endmodule
