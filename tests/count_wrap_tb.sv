// Counter carry and wrap testbench

`timescale 1ns/1ps

module count_wrap_tb;
  import streamer_model_pkg::*;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real CORE_HIGH_NS = 0.444;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real CORE_DRIVE_NS = 0.13;
  localparam real FABRIC_DRIVE_NS = 0.2;

  // Counter values at the carry into bit 26 and at the 32-bit wrap
  localparam logic [31:0] CARRY_26 = 32'h0400_0000;
  localparam logic [31:0] WRAP = 32'hFFFF_FFFF;

  localparam int COUNT_READ_LIMIT = 16;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int SETTLE_CYCLES = 24;
  localparam int RESET_CYCLES = 20;
  localparam real WATCHDOG_NS = 40000.0;

  // Ports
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
  wire [FIELD_DATA_BITS-1:0] field_data;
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
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [27:0] scan_in = 0;
  wire [27:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  streamer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .flip_valid(flip_valid),
    .flip_ready(flip_ready),
    .flip_index(flip_index),
    .flip_dir(flip_dir),
    .field_valid(field_valid),
    .field_tag(field_tag),
    .field_data(field_data),
    .load_tvalid(load_tvalid),
    .load_tready(load_tready),
    .load_tdata(load_tdata),
    .load_tlast(load_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin : core_clock
    forever begin
      #(CORE_PERIOD_NS - CORE_HIGH_NS) core_clk = 1;
      #(CORE_HIGH_NS) core_clk = 0;
    end
  end

  // Offset the fabric clock so that its edges drift against the core's
  initial begin : fabric_clock
    #(0.37);
    forever begin
      #(FABRIC_PERIOD_NS / 2) fabric_clk = 1;
      #(FABRIC_PERIOD_NS / 2) fabric_clk = 0;
    end
  end

  // Reporting
  int errors = 0;
  string phase = "power-up";
  int beats_seen = 0;
  int flips_seen = 0;
  int groups_seen = 0;
  int groups_expected = 0;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    note($sformatf("%0d load beats and %0d flips accepted, %0d field groups seen", beats_seen, flips_seen,
                   groups_seen));
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("count_wrap_tb failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: still running after %0.0f ns, in %s", WATCHDOG_NS, phase));
    finish_bench();
  end

  // Expected counters
  typedef enum {EXPECT_HEADER, WRITE_DATA, DROP_PACKET} parse_t;

  parse_t parse_state = EXPECT_HEADER;
  logic [31:0] expected_load_count = 0;
  logic [31:0] expected_flip_count = 0;

  // Count the data beats of good packets and the accepted flips at the pins
  always @(posedge core_clk) begin : monitor
    if (core_rst_n !== 1'b1) begin
      parse_state = EXPECT_HEADER;
      expected_load_count = 0;
      expected_flip_count = 0;
    end else begin
      if (load_tvalid === 1'b1 && load_tready === 1'b1) begin
        beats_seen++;
        case (parse_state)
          EXPECT_HEADER:
            if (!load_tlast)
              parse_state = load_tdata[15:0] == LOAD_MARKER && load_tdata[18:16] <= TARGET_POINTER
                          ? WRITE_DATA : DROP_PACKET;
          WRITE_DATA: begin
            expected_load_count = expected_load_count + 32'd1;
            if (load_tlast)
              parse_state = EXPECT_HEADER;
          end
          default:
            if (load_tlast)
              parse_state = EXPECT_HEADER;
        endcase
      end
      if (flip_valid === 1'b1 && flip_ready === 1'b1) begin
        flips_seen++;
        groups_expected += GROUPS;
        expected_flip_count = expected_flip_count + 32'd1;
      end
      if (field_valid === 1'b1)
        groups_seen++;
    end
  end

  // AHB-Lite master

  task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                              output int cycles);
    int waited;
    rdata = 'x;
    cycles = 0;
    @(posedge fabric_clk);
    #(FABRIC_DRIVE_NS);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;

    // address phase
    waited = 0;
    do begin
      @(posedge fabric_clk);
      if (++waited > AHB_WAIT_LIMIT) begin
        report_error($sformatf("AHB: hreadyout stays low before the transfer to %h", address));
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    #(FABRIC_DRIVE_NS);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;

    // data phase
    do begin
      @(posedge fabric_clk);
      if (++cycles > AHB_WAIT_LIMIT) begin
        report_error($sformatf("AHB: the transfer to %h never completes", address));
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0)
      report_error($sformatf("AHB: %s of %h ends with hresp %b", write ? "write" : "read", address, ahb_hresp));
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    ahb_transfer(address, 1, data, unused, cycles);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int cycles;
    ahb_transfer(address, 0, 32'h0, data, cycles);
    if ((address == REG_FLIP_COUNT || address == REG_LOAD_COUNT) && cycles > COUNT_READ_LIMIT)
      report_error($sformatf("AHB: counter read of %h took %0d cycles", address, cycles));
  endtask

  // Read both counters and compare them with the expected counts
  task automatic check_counters(string when);
    logic [31:0] load_value;
    logic [31:0] flip_value;
    ahb_read(REG_LOAD_COUNT, load_value);
    ahb_read(REG_FLIP_COUNT, flip_value);
    note($sformatf("%s: LOAD_COUNT %h, FLIP_COUNT %h", when, load_value, flip_value));
    if (load_value !== expected_load_count)
      report_error($sformatf("%s: LOAD_COUNT reads %h, expected %h", when, load_value, expected_load_count));
    if (flip_value !== expected_flip_count)
      report_error($sformatf("%s: FLIP_COUNT reads %h, expected %h", when, flip_value, expected_flip_count));
  endtask

  task automatic check_load_error(bit level);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    if (value[STATUS_LOAD_ERROR] !== level)
      report_error($sformatf("STATUS.LOAD_ERROR reads %b, expected %b", value[STATUS_LOAD_ERROR], level));
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Counter preload
  // Force each register between two core edges and release it at once, so that it keeps the value
  // until its next count. Call these only while nothing is in flight. The value goes through a
  // static variable because a force may not name an automatic one.
  logic [31:0] preload_value;

  task automatic preload_load_count(logic [31:0] value);
    note($sformatf("preload u_load.word_count with %h", value));
    @(negedge core_clk);
    preload_value = value;
    force dut.u_load.word_count = preload_value;
    #(0.1);
    release dut.u_load.word_count;
    expected_load_count = value;
  endtask

  task automatic preload_flip_count(logic [31:0] value);
    note($sformatf("preload u_control.flip_count with %h", value));
    @(negedge core_clk);
    preload_value = value;
    force dut.u_control.flip_count = preload_value;
    #(0.1);
    release dut.u_control.flip_count;
    expected_flip_count = value;
  endtask

  // Load port driver

  // Send one packet at full rate and let its writes land
  task automatic send_packet(word_t header, int words, string text, bit random_data = 1);
    word_t beats[$];
    int waited;
    beats.push_back(header);
    for (int i = 0; i < words; i++)
      beats.push_back(random_data ? {$urandom, $urandom, $urandom, $urandom} : '0);
    note($sformatf("send %s, %0d data beats", text, words));
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    foreach (beats[i]) begin
      load_tvalid = 1;
      load_tdata = beats[i];
      load_tlast = i == beats.size() - 1;
      waited = 0;
      do begin
        @(posedge core_clk);
        if (++waited > HANDSHAKE_LIMIT) begin
          report_error($sformatf("load_tready stays low for beat %0d of the %s", i, text));
          load_tvalid = 0;
          load_tlast = 0;
          return;
        end
      end while (load_tready !== 1'b1);
      #(CORE_DRIVE_NS);
    end
    load_tvalid = 0;
    load_tlast = 0;
    wait_core(SETTLE_CYCLES);
  endtask

  // Flip port driver

  task automatic wait_fields();
    int waited;
    waited = 0;
    while (groups_seen < groups_expected) begin
      @(posedge core_clk);
      if (++waited > HANDSHAKE_LIMIT) begin
        report_error($sformatf("%0d field groups seen, expected %0d", groups_seen, groups_expected));
        groups_seen = groups_expected;
      end
    end
    wait_core(SETTLE_CYCLES);
  endtask

  // Hold flips of rows 0 and 1 back to back and wait for their fields
  task automatic send_flips(int count);
    int waited;
    note($sformatf("send %0d flip%s", count, count == 1 ? "" : "s"));
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    for (int i = 0; i < count; i++) begin
      flip_valid = 1;
      flip_index = 9'(i % 2);
      flip_dir = i % 3 == 0;
      waited = 0;
      do begin
        @(posedge core_clk);
        if (++waited > HANDSHAKE_LIMIT) begin
          report_error($sformatf("flip_ready stays low for flip %0d", i));
          flip_valid = 0;
          return;
        end
      end while (flip_ready !== 1'b1);
      #(CORE_DRIVE_NS);
    end
    flip_valid = 0;
    wait_fields();
  endtask

  task automatic set_run(bit run);
    note($sformatf("RUN = %0d", run));
    ahb_write(REG_CTRL, {31'b0, run});
    wait_core(SETTLE_CYCLES);
  endtask

  // Request a clear with RUN held at 1 and wait until CTRL.CLEAR reads 0
  task automatic write_clear();
    logic [31:0] value;
    note("CLEAR written");
    groups_expected += GROUPS;
    ahb_write(REG_CTRL, 32'h5);
    for (int i = 0; i < AHB_WAIT_LIMIT; i++) begin
      ahb_read(REG_CTRL, value);
      if (value[CTRL_CLEAR] === 1'b0)
        break;
    end
    if (value[CTRL_CLEAR] !== 1'b0)
      report_error("CTRL.CLEAR never returns to 0");
    wait_fields();
  endtask

  // Sequence
  initial begin : stimulus
    logic [31:0] value;
    void'($urandom(7));

    // release the fabric reset first, then the core
    note("both resets low");
    wait_core(8);
    @(posedge fabric_clk);
    #(FABRIC_DRIVE_NS);
    fabric_rst_n = 1;
    wait_core(16);
    #(CORE_PERIOD_NS * 0.4);
    core_rst_n = 1;
    note("both resets released");
    wait_core(SETTLE_CYCLES);
    check_counters("after power-up");

    // point rows 0 and 1 at byte 0 of every slice and fill the first words with empty blocks
    phase = "load set-up";
    send_packet(header_beat(TARGET_ALL, 0), 4, "all-slices packet of zero words", 0);
    send_packet(header_beat(TARGET_POINTER, 0), 1, "pointer packet of zero starts", 0);
    check_counters("after the set-up packets");

    // LOAD_COUNT across the carry into bit 26
    phase = "LOAD_COUNT carry";
    preload_load_count(CARRY_26 - 5);
    check_counters("after the preload 5 beats below the carry");
    send_packet(header_beat(2, 40), 3, "packet to slice 2");
    check_counters("2 beats below the carry");
    send_packet(word_t'(32'h0000_BEEF), 4, "packet with a wrong marker");
    send_packet(header_beat(6, 8), 2, "packet with a reserved target");
    send_packet(header_beat(1, 9), 0, "empty packet");
    check_load_error(1);
    check_counters("after the dropped and empty packets");
    send_packet(header_beat(TARGET_ALL, 60), 2, "all-slices packet");
    check_counters("at the carry");
    send_packet(header_beat(TARGET_POINTER, 100), 3, "pointer packet");
    check_counters("3 beats above the carry");

    // LOAD_COUNT across the wrap
    phase = "LOAD_COUNT wrap";
    preload_load_count(WRAP - 3);
    check_counters("after the preload 4 beats below the wrap");
    send_packet(header_beat(0, 2047), 2, "zero packet to slice 0 across the address wrap", 0);
    check_counters("2 beats below the wrap");
    send_packet(header_beat(TARGET_ALL, 200), 3, "all-slices packet");
    check_counters("1 beat after the wrap");
    send_packet(header_beat(TARGET_POINTER, 255), 2, "zero pointer packet across the address wrap", 0);
    check_counters("3 beats after the wrap");

    // FLIP_COUNT across the carry into bit 26
    phase = "FLIP_COUNT carry";
    set_run(1);
    preload_flip_count(CARRY_26 - 3);
    check_counters("after the preload 3 flips below the carry");
    send_flips(2);
    check_counters("1 flip below the carry");
    write_clear();
    check_counters("after a clear");
    send_flips(1);
    check_counters("at the carry");
    send_flips(2);
    check_counters("2 flips above the carry");

    // FLIP_COUNT across the wrap
    phase = "FLIP_COUNT wrap";
    preload_flip_count(WRAP - 2);
    check_counters("after the preload 3 flips below the wrap");
    send_flips(2);
    check_counters("1 flip below the wrap");
    send_flips(3);
    check_counters("2 flips after the wrap");

    // a core reset clears both counters
    phase = "core reset";
    set_run(0);
    note("core_rst_n low");
    @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.3);
    core_rst_n = 0;
    wait_core(RESET_CYCLES);
    #(CORE_PERIOD_NS * 0.6);
    core_rst_n = 1;
    note("core_rst_n high");
    for (int i = 0; i < AHB_WAIT_LIMIT; i++) begin
      ahb_read(REG_STATUS, value);
      if (value[STATUS_CORE_RESET] === 1'b0)
        break;
    end
    if (value[STATUS_CORE_RESET] !== 1'b0)
      report_error("STATUS.CORE_RESET never returns to 0");
    check_counters("after a core reset");

    finish_bench();
  end

endmodule
