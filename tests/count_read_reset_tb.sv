// Counter read cut by a core reset testbench

`timescale 1ns/1ps

module count_read_reset_tb;
  import streamer_model_pkg::*;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real CORE_HIGH_NS = 0.444;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real CORE_DRIVE_NS = 0.13;
  localparam real FABRIC_DRIVE_NS = 0.2;

  localparam int COUNT_READ_LIMIT = 16;      // wait states of a counter read with the core running
  localparam int SWEEP_READ_LIMIT = 24;      // wait states of the swept read, reset included
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int STATUS_POLL_LIMIT = 64;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int SETTLE_CYCLES = 24;
  localparam int POWER_UP_FABRIC_CYCLES = 20; // both resets low together, at least 16
  localparam int RESET_LOW_FABRIC_CYCLES = 40; // core reset low time in the sweep, minimum 2 core cycles
  localparam int IDLE_CYCLES = 3;           // IDLE transfers right after the swept read
  localparam int FABRIC_OFFSETS = 5;        // 0 to 4 fabric edges after the address phase
  localparam int CORE_OFFSETS = 3;          // then 0 to 2 core edges
  localparam int FRACTIONS = 4;             // then 0.1 to 0.85 of a core cycle in quarters
  // 4 fabric cycles are 9 core cycles (to 1 ps), so a fabric edge meets one of four core phases
  localparam int EDGE_PHASES = 4;
  localparam real FIRST_FABRIC_EDGE_NS = 1.37;
  localparam int MAX_ERROR_LINES = 40;     // ERROR lines printed in all
  localparam int MAX_BUS_LINES = 3;        // ERROR lines printed for each rule of the bus monitor
  localparam int MAX_FAILED_POINTS = 3;    // the sweep stops after this many failing points
  localparam real WATCHDOG_NS = 100000.0;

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
  int points = 0;
  int cut_reads = 0;
  int cut_flip_reads = 0;
  int cut_load_reads = 0;
  int okay_reads = 0;
  int error_responses = 0;
  int idle_checked = 0;
  int failed_points = 0;
  int bus_lines[3] = '{0, 0, 0};

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    note($sformatf("%0d sweep points, %0d reads cut in their wait states (%0d FLIP_COUNT, %0d LOAD_COUNT), %0d ended with OKAY",
                   points, cut_reads, cut_flip_reads, cut_load_reads, okay_reads));
    note($sformatf("%0d ERROR responses and %0d IDLE transfers checked, %0d load beats and %0d flips accepted, %0d field groups seen",
                   error_responses, idle_checked, beats_seen, flips_seen, groups_seen));
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("count_read_reset_tb failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  int error_lines = 0;

  function automatic void report_error(string text);
    errors++;
    error_lines++;
    if (error_lines <= MAX_ERROR_LINES)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (error_lines == MAX_ERROR_LINES + 1)
      $display("%0.3f ns: more errors follow, not listed", $realtime);
  endfunction

  // A bus rule broken at every edge would hide the other checks, so print a few lines of each
  function automatic void report_bus_error(int rule, string text);
    if (bus_lines[rule] < MAX_BUS_LINES) begin
      bus_lines[rule]++;
      report_error(text);
    end else begin
      errors++;
    end
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: still running after %0.0f ns, in %s", WATCHDOG_NS, phase));
    finish_bench();
  end

  // Expected counters, from the handshakes at the pins. A core reset clears both.
  typedef enum {EXPECT_HEADER, WRITE_DATA, DROP_PACKET} parse_t;

  parse_t parse_state = EXPECT_HEADER;
  logic [31:0] expected_load_count = 0;
  logic [31:0] expected_flip_count = 0;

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

  // AHB-Lite bus monitor, at every fabric_clk edge outside the fabric reset:
  // - HRESP = 1 with HREADYOUT = 1 only directly after HRESP = 1 with HREADYOUT = 0,
  // - HRESP = 1 with HREADYOUT = 0 always followed by HRESP = 1 with HREADYOUT = 1,
  // - an IDLE transfer (HSEL = 1, HTRANS = IDLE, HREADY = 1) gets OKAY with no wait state.
  bit bus_seen = 0;
  logic last_resp;
  logic last_ready;
  bit last_idle;

  always @(posedge fabric_clk) begin : bus_monitor
    if (fabric_rst_n !== 1'b1) begin
      bus_seen = 0;
    end else begin
      if ($isunknown({ahb_hresp, ahb_hreadyout}))
        report_bus_error(0, $sformatf("bus: hresp %b, hreadyout %b", ahb_hresp, ahb_hreadyout));
      if (bus_seen) begin
        if (last_resp === 1'b1 && last_ready === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          report_bus_error(1, $sformatf("bus: first ERROR cycle followed by hresp %b, hreadyout %b", ahb_hresp,
                                        ahb_hreadyout));
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(last_resp === 1'b1 && last_ready === 1'b0))
          report_bus_error(1, $sformatf("bus: second ERROR cycle after hresp %b, hreadyout %b", last_resp,
                                        last_ready));
        if (last_idle) begin
          idle_checked++;
          if (!(ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1))
            report_bus_error(2, $sformatf("bus: IDLE transfer answered with hresp %b, hreadyout %b", ahb_hresp,
                                          ahb_hreadyout));
        end
      end
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        error_responses++;
      last_resp = ahb_hresp;
      last_ready = ahb_hreadyout;
      last_idle = ahb_hsel === 1'b1 && ahb_htrans === 2'b00 && ahb_hready === 1'b1;
      bus_seen = 1;
    end
  end

  // AHB-Lite master
  // Between transfers the master keeps HSEL at 1 with IDLE transfers, which the monitor checks.

  typedef enum {RESP_OKAY, RESP_ERROR, RESP_NONE} resp_t;

  event address_phase;

  // One transfer. waits counts the data phase edges with HREADYOUT = 0 and HRESP = 0 (wait states);
  // the first cycle of an ERROR is not counted.
  task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] wdata, int limit,
                              output resp_t resp, output int waits, output logic [31:0] rdata);
    int waited;
    resp = RESP_NONE;
    waits = 0;
    rdata = 'x;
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
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    -> address_phase;
    #(FABRIC_DRIVE_NS);
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = write ? wdata : 32'h0;

    // data phase
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b0) begin
          resp = RESP_OKAY;
          rdata = ahb_hrdata;
        end else if (ahb_hresp === 1'b1) begin
          resp = RESP_ERROR;
        end else begin
          report_error($sformatf("AHB: %s of %h ends with hresp %b", write ? "write" : "read", address, ahb_hresp));
        end
        return;
      end
      if (ahb_hresp !== 1'b1)
        waits++;
      if (waits > limit) begin
        report_error($sformatf("AHB: the %s of %h is still in wait states after %0d cycles",
                               write ? "write" : "read", address, waits));
        return;
      end
    end
  endtask

  function automatic string reg_name(logic [11:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_FLIP_COUNT: return "FLIP_COUNT";
      REG_LOAD_COUNT: return "LOAD_COUNT";
      default: return $sformatf("%h", address);
    endcase
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    return address == REG_FLIP_COUNT || address == REG_LOAD_COUNT;
  endfunction

  // A transfer that must end with OKAY: CTRL and STATUS with no wait state, counters within the limit.
  // last_okay tells whether it did, so that a value check does not repeat a failed transfer.
  bit last_okay;

  task automatic ahb_okay(logic [11:0] address, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                          input string when);
    resp_t resp;
    int waits;
    ahb_transfer(address, write, wdata, AHB_WAIT_LIMIT, resp, waits, rdata);
    last_okay = resp == RESP_OKAY;
    if (resp == RESP_NONE)
      return;
    if (resp != RESP_OKAY)
      report_error($sformatf("%s: %s of %s ends with ERROR", when, write ? "write" : "read", reg_name(address)));
    else if (is_counter(address) && !write && waits > COUNT_READ_LIMIT)
      report_error($sformatf("%s: read of %s takes %0d wait states", when, reg_name(address), waits));
    else if (!is_counter(address) && waits != 0)
      report_error($sformatf("%s: %s of %s takes %0d wait states", when, write ? "write" : "read", reg_name(address),
                             waits));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, string when);
    logic [31:0] unused;
    ahb_okay(address, 1, data, unused, when);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input string when);
    ahb_okay(address, 0, 32'h0, data, when);
  endtask

  // A counter access while CORE_RESET reads 1: the two-cycle ERROR
  task automatic expect_error(logic [11:0] address, bit write, string when);
    resp_t resp;
    int waits;
    logic [31:0] unused;
    ahb_transfer(address, write, 32'h1234_5678, AHB_WAIT_LIMIT, resp, waits, unused);
    if (resp == RESP_NONE)
      return;
    if (resp != RESP_ERROR)
      report_error($sformatf("%s: %s of %s ends with OKAY, expected ERROR", when, write ? "write" : "read",
                             reg_name(address)));
    else if (waits != 0)
      report_error($sformatf("%s: %s of %s ends with ERROR after %0d wait states, expected the two-cycle ERROR",
                             when, write ? "write" : "read", reg_name(address), waits));
  endtask

  // Read STATUS until CORE_RESET reads the level, and return the last value
  task automatic wait_core_reset(bit level, output logic [31:0] value, input string when);
    for (int i = 0; i < STATUS_POLL_LIMIT; i++) begin
      ahb_read(REG_STATUS, value, when);
      if (value[STATUS_CORE_RESET] === level)
        return;
    end
    report_error($sformatf("%s: STATUS.CORE_RESET never reads %0d (STATUS %h)", when, level, value));
  endtask

  // Read both counters and compare them with the expected counts
  task automatic check_counters(string when);
    logic [31:0] load_value;
    logic [31:0] flip_value;
    ahb_read(REG_LOAD_COUNT, load_value, when);
    ahb_read(REG_FLIP_COUNT, flip_value, when);
    if (load_value !== expected_load_count)
      report_error($sformatf("%s: LOAD_COUNT reads %h, expected %h", when, load_value, expected_load_count));
    if (flip_value !== expected_flip_count)
      report_error($sformatf("%s: FLIP_COUNT reads %h, expected %h", when, flip_value, expected_flip_count));
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Load port driver: send one packet at full rate and let its writes land
  task automatic send_packet(word_t header, int words, string text);
    word_t beats[$];
    int waited;
    beats.push_back(header);
    for (int i = 0; i < words; i++)
      beats.push_back('0);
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

  task automatic set_ctrl(logic [31:0] value, string when);
    ahb_write(REG_CTRL, value, when);
    wait_core(SETTLE_CYCLES);
  endtask

  // One sweep point
  task automatic sweep_point(logic [11:0] counter, int fabric_offset, int core_offset, real fraction,
                             int edge_phase);
    string name;
    string where;
    string outcome;
    logic [31:0] count_before;
    logic [31:0] value;
    resp_t resp;
    int waits;
    logic [31:0] rdata;
    realtime fall_time;
    realtime address_time;
    realtime end_time;
    bit was_cut;
    int errors_before;
    bit init_written;

    points++;
    errors_before = errors;
    name = reg_name(counter);
    where = $sformatf("point %0d (%s, address phase at fabric edge 4k+%0d, fall %0d fabric + %0d core edges + %0.2f after it)",
                      points, name, edge_phase, fabric_offset, core_offset, fraction);
    phase = where;

    // Known non-zero counts: 1 to 3 data beats and 1 or 2 flips
    set_ctrl(32'h0, where);
    send_packet(header_beat(TARGET_ALL, 0), 1 + points % 3, "all-slices packet");
    set_ctrl(32'h1, where);
    send_flips(1 + points % 2);
    set_ctrl(32'h0, where);
    check_counters({where, ", before the read"});
    ahb_write(REG_STATUS, 32'h2, where);
    count_before = counter == REG_FLIP_COUNT ? expected_flip_count : expected_load_count;

    // Put the address phase on a fabric edge of the given phase against core_clk: the transfer
    // drives its address after the next edge and samples it at the one after
    @(posedge fabric_clk);
    while ((int'(($realtime - FIRST_FABRIC_EDGE_NS) / FABRIC_PERIOD_NS) + 2) % EDGE_PHASES != edge_phase)
      @(posedge fabric_clk);

    // The read, and the core reset at the offset after its address phase
    fork
      begin : reader
        ahb_transfer(counter, 0, 32'h0, SWEEP_READ_LIMIT, resp, waits, rdata);
        end_time = $realtime;
      end
      begin : resetter
        @(address_phase);
        address_time = $realtime;
        repeat (fabric_offset) @(posedge fabric_clk);
        repeat (core_offset) @(posedge core_clk);
        #(CORE_PERIOD_NS * fraction);
        core_rst_n = 0;
        fall_time = $realtime;
      end
    join

    // IDLE transfers follow at once (the master keeps HSEL at 1 with IDLE, checked by the monitor)
    repeat (IDLE_CYCLES) @(posedge fabric_clk);

    was_cut = 0;
    case (resp)
      RESP_OKAY: begin
        okay_reads++;
        outcome = $sformatf("OKAY after %0d wait states, %h", waits, rdata);
        if (waits > COUNT_READ_LIMIT)
          report_error($sformatf("%s: OKAY after %0d wait states", where, waits));
        if (rdata !== count_before && rdata !== 32'h0)
          report_error($sformatf("%s: the read returns %h, expected %h or 0", where, rdata, count_before));
      end
      RESP_ERROR: begin
        outcome = $sformatf("ERROR after %0d wait states", waits);
        if (waits >= 1) begin
          was_cut = 1;
          cut_reads++;
          if (counter == REG_FLIP_COUNT)
            cut_flip_reads++;
          else
            cut_load_reads++;
        end else begin
          // CORE_RESET cannot read 1 at the address phase: the reset falls after it
          report_error($sformatf("%s: ERROR with no wait state, but CORE_RESET read 0 at the address phase", where));
        end
      end
      default:
        outcome = "no response";
    endcase
    note($sformatf("%s: fall %0.3f ns after the address phase, %s, %0.3f ns", where, fall_time - address_time,
                   outcome, end_time - address_time));
    if (int'((address_time - FIRST_FABRIC_EDGE_NS) / FABRIC_PERIOD_NS) % EDGE_PHASES != edge_phase)
      report_error($sformatf("%s: the address phase is at %0.3f ns, not on the phase asked for (bench)", where,
                             address_time));

    // While CORE_RESET reads 1
    if (was_cut) begin
      ahb_read(REG_STATUS, value, {where, ", STATUS after the cut read"});
      if (last_okay && value[STATUS_CORE_RESET] !== 1'b1)
        report_error($sformatf("%s: STATUS reads %h after the cut read, CORE_RESET is not 1", where, value));
    end else begin
      wait_core_reset(1, value, {where, ", STATUS in the reset"});
    end
    ahb_write(REG_CTRL, 32'h2, {where, ", CTRL write of INIT in the reset"});
    init_written = last_okay;
    ahb_read(REG_CTRL, value, {where, ", CTRL read in the reset"});
    if (last_okay && value !== 32'h2)
      report_error($sformatf("%s: CTRL reads %h after a write of INIT in the reset, expected 00000002", where, value));
    expect_error(REG_FLIP_COUNT, 0, {where, ", in the reset"});
    expect_error(REG_LOAD_COUNT, 0, {where, ", in the reset"});
    expect_error(counter, 1, {where, ", in the reset"});
    ahb_read(REG_STATUS, value, {where, ", STATUS after the counter accesses in the reset"});
    if (last_okay && value[STATUS_CORE_RESET] !== 1'b1)
      report_error($sformatf("%s: STATUS reads %h, CORE_RESET is not 1 (the reset is still on)", where, value));

    // Release the core reset after its low time
    while ($realtime < fall_time + RESET_LOW_FABRIC_CYCLES * FABRIC_PERIOD_NS)
      @(posedge fabric_clk);
    @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.6);
    core_rst_n = 1;

    // After the reset: a counter read issued once CORE_RESET reads 0 returns 0
    wait_core_reset(0, value, {where, ", STATUS after the reset"});
    if (last_okay && value[STATUS_CORE_WAS_RESET] !== 1'b1)
      report_error($sformatf("%s: STATUS reads %h after the reset, CORE_WAS_RESET is not 1", where, value));
    ahb_read(counter, value, {where, ", first read after the reset"});
    if (last_okay && value !== 32'h0)
      report_error($sformatf("%s: %s reads %h after the reset, expected 0", where, name, value));
    ahb_read(counter == REG_FLIP_COUNT ? REG_LOAD_COUNT : REG_FLIP_COUNT, value, {where, ", second read after the reset"});
    if (last_okay && value !== 32'h0)
      report_error($sformatf("%s: %s reads %h after the reset, expected 0", where,
                             reg_name(counter == REG_FLIP_COUNT ? REG_LOAD_COUNT : REG_FLIP_COUNT), value));
    ahb_read(REG_CTRL, value, {where, ", CTRL after the reset"});
    if (init_written && last_okay && value !== 32'h2)
      report_error($sformatf("%s: CTRL reads %h after the reset, expected 00000002 (INIT as written in the reset)",
                             where, value));
    if (errors != errors_before && ++failed_points >= MAX_FAILED_POINTS) begin
      note($sformatf("%0d points failed, the sweep stops", failed_points));
      finish_bench();
    end
  endtask

  // Sequence
  initial begin : stimulus
    logic [31:0] value;

    // power-up: both resets low together for 20 fabric cycles with both clocks running
    note("both resets low");
    repeat (POWER_UP_FABRIC_CYCLES) @(posedge fabric_clk);
    #(FABRIC_DRIVE_NS);
    fabric_rst_n = 1;
    wait_core(4);
    #(CORE_PERIOD_NS * 0.4);
    core_rst_n = 1;
    note("both resets released");
    wait_core_reset(0, value, "after power-up");
    ahb_write(REG_STATUS, 32'h2, "after power-up");
    check_counters("after power-up");

    // point rows 0 and 1 at byte 0 of every slice and fill the first words with empty blocks
    phase = "load set-up";
    send_packet(header_beat(TARGET_ALL, 0), 4, "all-slices packet of zero words");
    send_packet(header_beat(TARGET_POINTER, 0), 1, "pointer packet of zero starts");
    check_counters("after the set-up packets");

    // the sweep
    // Each offset with both counters, the fabric edge's phase against core_clk in turn
    for (int fabric_offset = 0; fabric_offset < FABRIC_OFFSETS; fabric_offset++)
      for (int core_offset = 0; core_offset < CORE_OFFSETS; core_offset++)
        for (int f = 0; f < FRACTIONS; f++)
          for (int c = 0; c < 2; c++)
            sweep_point(c == 0 ? REG_FLIP_COUNT : REG_LOAD_COUNT, fabric_offset, core_offset, 0.1 + 0.25 * f,
                        (points + fabric_offset) % EDGE_PHASES);

    phase = "end";
    if (cut_reads == 0)
      report_error("the sweep cut no counter read in its wait states");
    if (cut_flip_reads == 0)
      report_error("the sweep cut no FLIP_COUNT read in its wait states");
    if (cut_load_reads == 0)
      report_error("the sweep cut no LOAD_COUNT read in its wait states");
    if (okay_reads == 0)
      report_error("no swept read ended with OKAY");
    finish_bench();
  end

endmodule
