// Streamer top-level testbench

`timescale 1ns/1ps

module streamer_tb;
  import streamer_model_pkg::*;

  // Limits of the specification
  localparam int LATENCY_LIMIT = 11;
  localparam int FLIP_INTERVAL = GROUPS;
  localparam int IDLE_WINDOW_CYCLES = 2000;
  localparam real CORE_PERIOD_NS = 0.889;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // Reset synchronizer depth and stretch of the internal core reset
  localparam int RESET_SYNC_STAGES = 2;
  localparam int RESET_STRETCH_CYCLES = 4;

  // Core reset at the pins, in edges after core_rst_n rises
  localparam int RESET_FIRST_BEAT_EDGE = 8;
  localparam int RESET_READY_EDGE = 10;

  // Edges from the last data beat of a packet to the earliest flip, while the write stages drain.
  // The interface's section Where requests meet names the stages but gives no figure, so these
  // are the design's own.
  localparam int SLICE_WRITE_TO_FLIP_CYCLES = 5;
  localparam int POINTER_WRITE_TO_FLIP_CYCLES = 4;

  // A CLEAR written to an idle handshake has reached the core after this many fabric cycles
  localparam int CLEAR_SENT_FABRIC_CYCLES = 12;

  // The core sees a CTRL write at the second or third core edge after the fabric edge that writes it
  localparam int CTRL_SEEN_EDGE_LAST = 3;

  // RUN phases: core cycles swept, packets in each stream and their beats, rows the phases point at
  localparam int PHASES = 24;
  localparam int PACKETS = 10;
  localparam int PACKET_BEATS = 5;
  localparam int BASE_ROWS = 64;

  // Core reset at power-up, in core cycles
  localparam int POWER_UP_RESET_CYCLES = 8;

  // Longest counter read while the core is out of reset
  localparam int COUNT_READ_LIMIT = 16;

  // Bench bounds
  localparam int IDLE_MARGIN_CYCLES = 200;
  localparam int RESET_READY_LIMIT = 16;
  localparam int MODE_CHANGE_LIMIT = 16;
  localparam int SETTLE_CYCLES = 24;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int HISTORY = 32;
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 150000.0;

  // Row styles
  localparam int STYLE_MIXED = 0;
  localparam int STYLE_WIDE = 1;
  localparam int STYLE_EMPTY = 2;
  localparam int STYLE_WIDE_FIRST = 3;
  localparam int STYLE_WIDE_LAST = 4;
  localparam int STYLE_ALTERNATE = 5;
  localparam int STYLE_NARROW = 6;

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

  // Single slave, so the bus ready is the slave's own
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

  // Bench state
  streamer_model model;
  coupling_image source;
  prng rng;
  row_spec rows[SLICES][ROWS];
  int row_start[SLICES][ROWS];
  string test_name;
  int errors = 0;
  real core_period_ns = CORE_PERIOD_NS;
  real core_rise_ns = -1.0;
  real core_drive_ns = 0.1;
  real fabric_drive_ns = 0.2;
  bit ctrl_run = 0;
  bit ctrl_init = 0;
  bit core_init = 0;
  bit init_in_flight = 0;
  bit init_written = 0;
  int init_edges = 0;

  // Core clock from +period_ns
  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = CORE_PERIOD_NS;
    high_ns = $rtoi(core_period_ns * 1000.0 + 0.5) / 2 / 1000.0;
    low_ns = core_period_ns - high_ns;
    core_drive_ns = core_period_ns * 0.15;
    forever begin
      #(low_ns);
      core_rise_ns = $realtime;
      core_clk = 1;
      #(high_ns) core_clk = 0;
    end
  end

  // Fabric clock, with an offset so that the edges drift against the core's
  initial begin : fabric_clock
    #(0.37);
    forever begin
      #(FABRIC_PERIOD_NS / 2) fabric_clk = 1;
      #(FABRIC_PERIOD_NS / 2) fabric_clk = 0;
    end
  end

  // Watchdog
  initial begin : watchdog
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    finish_bench();
  end

  // Reporting

  int unsigned cycle = 0;

  function automatic void report_error(string text);
    errors++;
    $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  int latency_max = -1;
  int spread_max = 0;
  int fixed_latency = -1;
  int sustained_first = -1;
  int sustained_last = -1;
  int sustained_count = 0;
  bit print_interval = 0;

  task automatic finish_bench();
    note($sformatf("%0d flips and %0d load beats accepted, %0d clears seen", accepted_flips, accepted_beats,
                   clears_seen));
    if (latency_max >= 0) begin
      $display("FIGURE flip_latency_cycles %0d", latency_max);
      $display("FIGURE slice_latency_spread_cycles %0d", spread_max);
    end
    if (print_interval && sustained_count > 1)
      $display("FIGURE flip_interval_cycles %0.3f", real'(sustained_last - sustained_first) / (sustained_count - 1));
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: run %s, %0d errors", test_name, errors);
      $error("streamer_tb: run %s failed", test_name);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Flip driver: presents queued requests, holding each until it is accepted

  typedef struct packed {
    logic [8:0] index;
    logic dir;
  } flip_request_t;

  flip_request_t flip_pending[$];

  always @(posedge core_clk) begin : flip_driver
    if (flip_valid === 1'b1 && flip_ready === 1'b1)
      void'(flip_pending.pop_front());
    #(core_drive_ns);
    if (flip_pending.size() != 0) begin
      flip_valid = 1;
      flip_index = flip_pending[0].index;
      flip_dir = flip_pending[0].dir;
    end else begin
      flip_valid = 0;
    end
  end

  // DMA model: sends queued beats with pauses and ignores the core reset

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic [15:0] gap;
  } beat_t;

  beat_t dma_pending[$];

  always @(posedge core_clk) begin : dma_driver
    bit taken;
    taken = load_tvalid === 1'b1 && load_tready === 1'b1;
    if (taken)
      void'(dma_pending.pop_front());
    else if (load_tvalid !== 1'b1 && dma_pending.size() != 0 && dma_pending[0].gap != 0)
      dma_pending[0].gap = dma_pending[0].gap - 1;
    #(core_drive_ns);
    if (load_tvalid === 1'b1 && !taken) begin
      // hold the beat until it is taken
    end else if (dma_pending.size() != 0 && dma_pending[0].gap == 0) begin
      load_tvalid = 1;
      load_tdata = dma_pending[0].data;
      load_tlast = dma_pending[0].last;
    end else begin
      load_tvalid = 0;
      load_tlast = 0;
    end
  end

  // Monitor of the core side: handshakes, field stream, resets

  typedef struct {
    int index;
    bit dir;
    bit init;
    int accept;
    int number;
  } flip_record_t;

  class spread_entry;
    int first;
    int latency;
    field_data_t beats[GROUPS];
  endclass

  flip_record_t flips_in_flight[$];
  spread_entry spread_queue[$];
  field_data_t field_history[HISTORY];
  int clears_required = 0;
  int clears_optional = 0;
  int clears_seen = 0;
  int last_clear_cycle = -1;
  bit command_active = 0;
  bit command_is_clear = 0;
  int command_group = 0;
  int command_first = 0;
  int command_latency = 0;
  field_data_t command_beats[GROUPS];
  int last_accept = -1;
  int accepted_flips = 0;
  int accepted_beats = 0;
  int last_load_accept = -1000;
  bit expect_full_rate = 0;
  bit expect_no_accept = 0;
  bit in_core_reset = 0;
  int reset_fall = -1000;
  int reset_rise = -1000;
  int first_tready_after_reset = -1;
  int first_accept_after_reset = -1;
  int first_beat_after_reset = -1;
  int last_field_cycle = -1000;
  int header_cycle = -1;
  int last_write_beat = -1000;
  bit last_write_pointer = 0;
  int flip_after_write_gap = -1;
  int load_after_flip_gap = -1;
  bit previous_flip_ready = 0;
  bit previous_load_tready = 0;

  function automatic string lane_difference(field_data_t seen, field_data_t expected);
    for (int k = 0; k < SLICES; k++)
      for (int l = 0; l < LANES; l++) begin
        logic [FIELD_BITS-1:0] a;
        logic [FIELD_BITS-1:0] b;
        a = seen[(16*k + l)*FIELD_BITS +: FIELD_BITS];
        b = expected[(16*k + l)*FIELD_BITS +: FIELD_BITS];
        if (a !== b)
          return $sformatf("slice %0d lane %0d: expected %0d (%h), seen %0d (%h)", k, l,
                           $signed(b), b, $signed(a), a);
      end
    return "no lane differs";
  endfunction

  function automatic void enter_core_reset();
    in_core_reset = 1;
    reset_fall = cycle;
    if (flips_in_flight.size() != 0 || command_active)
      note($sformatf("core reset: %0d flips in flight are dropped", flips_in_flight.size() + command_active));
    flips_in_flight.delete();
    spread_queue.delete();
    command_active = 0;
    if (clears_required + clears_optional != 0)
      note($sformatf("core reset: %0d requested clears are dropped", clears_required + clears_optional));
    clears_required = 0;
    clears_optional = 0;
    last_accept = -1;
    last_write_beat = -1000;
    last_field_cycle = -1000;
    model.core_reset();
  endfunction

  // Take a flip or a clear off the head of the stream
  function automatic void start_command();
    int t;
    t = cycle;
    command_is_clear = 0;
    if (flips_in_flight.size() != 0) begin
      flip_record_t head;
      int waited;
      head = flips_in_flight[0];
      waited = t - head.accept - 1;
      if (fixed_latency >= 0 && waited < fixed_latency && clears_required + clears_optional > 0)
        command_is_clear = 1;
      else if (fixed_latency < 0 && clears_required + clears_optional > 0)
        command_is_clear = 1;
    end else if (clears_required + clears_optional > 0) begin
      command_is_clear = 1;
    end else begin
      report_error("field_valid without an accepted flip or a requested clear");
      return;
    end

    if (command_is_clear) begin
      if (clears_required > 0)
        clears_required--;
      else
        clears_optional--;
      clears_seen++;
      if (model.packet_open())
        report_error("a clear appears on the field stream while a load packet is open");
      if (fixed_latency >= 0 && last_load_accept >= t - fixed_latency - 1)
        report_error($sformatf("a clear was issued while the load port took a beat (cycle %0d)", last_load_accept));
      model.apply_clear();
      last_clear_cycle = t;
      command_latency = -1;
      note("clear on the field stream");
    end else begin
      flip_record_t head;
      head = flips_in_flight.pop_front();
      command_latency = t - head.accept - 1;
      if (fixed_latency < 0) begin
        fixed_latency = command_latency;
        note($sformatf("flip latency %0d cycles", fixed_latency));
      end
      if (command_latency > LATENCY_LIMIT)
        report_error($sformatf("flip %0d (row %0d): latency %0d cycles, the limit is %0d",
                               head.number, head.index, command_latency, LATENCY_LIMIT));
      else if (command_latency != fixed_latency)
        report_error($sformatf("flip %0d (row %0d): latency %0d cycles, earlier flips took %0d",
                               head.number, head.index, command_latency, fixed_latency));
      if (command_latency > latency_max)
        latency_max = command_latency;
      if (!model.apply_flip(head.index, head.dir, head.init))
        report_error($sformatf("bench stimulus: flip of row %0d: %s", head.index, model.decode_problem));
    end
    for (int g = 0; g < GROUPS; g++)
      command_beats[g] = model.group_data(g);
    command_active = 1;
    command_group = 0;
    command_first = t;
  endfunction

  // Compare one beat of the field stream
  function automatic void check_beat();
    if (field_tag !== 3'(command_group))
      report_error($sformatf("%s beat %0d: field_tag %0d, expected %0d", command_is_clear ? "clear" : "flip",
                             command_group, field_tag, command_group));
    if (field_data !== command_beats[command_group])
      report_error($sformatf("%s group %0d: %s", command_is_clear ? "clear" : "flip", command_group,
                             lane_difference(field_data, command_beats[command_group])));
    command_group++;
    if (command_group == GROUPS) begin
      command_active = 0;
      if (!command_is_clear) begin
        spread_entry entry;
        entry = new();
        entry.first = command_first;
        entry.latency = command_latency;
        foreach (command_beats[g])
          entry.beats[g] = command_beats[g];
        spread_queue.push_back(entry);
      end
    end
  endfunction

  // Measure each slice's latency from the stored stream once the command has passed
  function automatic void evaluate_spread();
    while (spread_queue.size() != 0 && cycle >= spread_queue[0].first + GROUPS + 3) begin
      spread_entry entry;
      int low;
      int high;
      int offsets[7];
      entry = spread_queue.pop_front();
      offsets = '{0, -1, 1, -2, 2, -3, 3};
      low = 1000;
      high = -1000;
      for (int k = 0; k < SLICES; k++) begin
        foreach (offsets[i]) begin
          bit same;
          same = 1;
          for (int g = 0; g < GROUPS; g++) begin
            int at;
            at = entry.first + offsets[i] + g;
            if (field_history[at % HISTORY][SLICE_DATA_BITS*k +: SLICE_DATA_BITS]
                !== entry.beats[g][SLICE_DATA_BITS*k +: SLICE_DATA_BITS])
              same = 0;
          end
          if (same) begin
            if (entry.latency + offsets[i] < low)
              low = entry.latency + offsets[i];
            if (entry.latency + offsets[i] > high)
              high = entry.latency + offsets[i];
            break;
          end
        end
      end
      if (high >= low && high - low > spread_max) begin
        spread_max = high - low;
        report_error($sformatf("slices leave the top %0d cycles apart", high - low));
      end
    end
  endfunction

  always @(posedge core_clk) begin : monitor
    bit flip_taken;
    bit beat_taken;
    cycle++;
    field_history[cycle % HISTORY] = field_data;
    flip_taken = flip_valid === 1'b1 && flip_ready === 1'b1;
    beat_taken = load_tvalid === 1'b1 && load_tready === 1'b1;

    if (core_rst_n !== 1'b1) begin
      if (!in_core_reset)
        enter_core_reset();
      if (cycle - reset_fall >= RESET_SYNC_STAGES) begin
        if (flip_ready !== 1'b0)
          report_error($sformatf("flip_ready is %b during core reset", flip_ready));
        if (load_tready !== 1'b0)
          report_error($sformatf("load_tready is %b during core reset", load_tready));
      end
      if (cycle - reset_fall >= RESET_SYNC_STAGES + 1 && field_valid !== 1'b0)
        report_error($sformatf("field_valid is %b during core reset, in the edge %0d after core_rst_n fell",
                               field_valid, cycle - reset_fall + 1));
      else if (field_valid === 1'b1)
        note($sformatf("field_valid still high in the edge %0d after core_rst_n fell", cycle - reset_fall + 1));
      if (flip_taken) begin
        accepted_flips++;
        note("flip taken as the core reset begins, so it is lost");
      end
      if (beat_taken) begin
        accepted_beats++;
        note("load beat taken as the core reset begins, so it is lost");
      end
    end else begin
      if (in_core_reset) begin
        in_core_reset = 0;
        reset_rise = cycle;
        first_tready_after_reset = -1;
        first_accept_after_reset = -1;
        first_beat_after_reset = -1;
      end
      if (cycle - reset_rise < RESET_SYNC_STAGES + RESET_STRETCH_CYCLES) begin
        if (flip_ready !== 1'b0 || load_tready !== 1'b0 || field_valid !== 1'b0)
          report_error($sformatf("%0d cycles after core_rst_n rose: flip_ready %b, load_tready %b, field_valid %b",
                                 cycle - reset_rise, flip_ready, load_tready, field_valid));
      end else if (cycle - reset_rise + 1 < RESET_FIRST_BEAT_EDGE && (flip_ready !== 1'b0 || load_tready !== 1'b0)) begin
        report_error($sformatf("edge %0d after core_rst_n rose: flip_ready %b, load_tready %b", cycle - reset_rise + 1,
                               flip_ready, load_tready));
      end
      if ($isunknown({flip_ready, load_tready, field_valid}))
        report_error($sformatf("unknown control output: flip_ready %b, load_tready %b, field_valid %b",
                               flip_ready, load_tready, field_valid));
      if (load_tready === 1'b1 && first_tready_after_reset < 0)
        first_tready_after_reset = cycle - reset_rise;
      if (cycle - reset_rise + 1 == RESET_READY_EDGE && first_tready_after_reset < 0)
        report_error($sformatf("load_tready is still 0 at edge %0d after core_rst_n rose", RESET_READY_EDGE));

      // the two ports change over with an edge at which both readies are 0
      if (flip_ready === 1'b1 && load_tready === 1'b1)
        report_error("flip_ready and load_tready are 1 at the same edge");
      else if (flip_ready === 1'b1 && previous_load_tready)
        report_error("flip_ready is 1 at the edge after load_tready was 1");
      else if (load_tready === 1'b1 && previous_flip_ready)
        report_error("load_tready is 1 at the edge after flip_ready was 1");

      // INIT written during a stream takes effect for flips from the edge after the core sees it
      if (init_in_flight) begin
        init_edges++;
        if (init_edges > CTRL_SEEN_EDGE_LAST) begin
          core_init = init_written;
          init_in_flight = 0;
        end else if (flip_taken && init_edges >= CTRL_SEEN_EDGE_LAST - 1) begin
          report_error($sformatf("bench sequence: flip accepted at edge %0d after an INIT write, where either INIT may hold",
                                 init_edges));
        end
      end

      // accepted flip
      if (flip_taken) begin
        flip_record_t record;
        accepted_flips++;
        if (first_accept_after_reset < 0)
          first_accept_after_reset = cycle - reset_rise;
        if (last_accept >= 0 && cycle - last_accept < FLIP_INTERVAL)
          report_error($sformatf("flips accepted %0d cycles apart", cycle - last_accept));
        if (model.packet_open())
          report_error("flip accepted while a load packet is open");
        if (expect_no_accept)
          report_error($sformatf("flip of row %0d accepted while the flip port must stay closed", flip_index));
        if (last_write_beat > last_accept) begin
          int limit;
          string kind;
          flip_after_write_gap = cycle - last_write_beat;
          limit = last_write_pointer ? POINTER_WRITE_TO_FLIP_CYCLES : SLICE_WRITE_TO_FLIP_CYCLES;
          kind = last_write_pointer ? "pointer" : "slice";
          if (flip_after_write_gap < limit)
            report_error($sformatf("flip accepted %0d cycles after the last %s beat, the write stages need %0d",
                                   flip_after_write_gap, kind, limit));
        end
        record.index = flip_index;
        record.dir = flip_dir;
        record.init = core_init;
        record.accept = cycle;
        record.number = accepted_flips;
        flips_in_flight.push_back(record);
        model.flip_count++;
        if (expect_full_rate) begin
          if (sustained_first < 0)
            sustained_first = cycle;
          sustained_last = cycle;
          sustained_count++;
        end
        last_accept = cycle;
      end else if (expect_full_rate && flip_valid === 1'b1 && last_accept >= 0 && sustained_count > 0
                   && cycle - last_accept == FLIP_INTERVAL) begin
        report_error($sformatf("flip_valid held but no flip accepted %0d cycles after the last", FLIP_INTERVAL));
      end
      if (last_accept >= 0 && cycle - last_accept > 0 && cycle - last_accept < FLIP_INTERVAL && flip_ready !== 1'b0)
        report_error($sformatf("flip_ready is %b %0d cycles after an accept", flip_ready, cycle - last_accept));

      // an open packet keeps the load port open
      if (model.packet_open() && load_tready !== 1'b1)
        report_error($sformatf("load_tready is %b inside a packet", load_tready));

      // accepted load beat
      if (beat_taken) begin
        string text;
        accepted_beats++;
        if (first_beat_after_reset < 0)
          first_beat_after_reset = cycle - reset_rise + 1;
        if (flips_in_flight.size() != 0 || command_active)
          report_error("load beat accepted while a flip or clear is in flight");
        else if (cycle - last_field_cycle < 2)
          report_error($sformatf("load beat accepted %0d cycle after the field merge held a group", cycle - last_field_cycle));
        if (last_accept >= 0 && last_load_accept < last_accept)
          load_after_flip_gap = cycle - last_accept;
        if (model.parse_state == PARSE_HEADER)
          header_cycle = cycle;
        if (model.parse_state == PARSE_DATA) begin
          last_write_beat = cycle;
          last_write_pointer = model.target == TARGET_POINTER;
        end
        text = model.load_beat(load_tdata, load_tlast);
        if (text != "")
          note($sformatf("load %s", text));
        last_load_accept = cycle;
      end

      // field stream
      if (field_valid === 1'b1) begin
        last_field_cycle = cycle;
        if (!command_active)
          start_command();
        if (command_active)
          check_beat();
      end else if (command_active) begin
        report_error($sformatf("field_valid fell after %0d of %0d groups", command_group, GROUPS));
        command_active = 0;
      end
      if (flips_in_flight.size() != 0) begin
        int waited;
        int limit;
        waited = cycle - flips_in_flight[0].accept - 1;
        limit = fixed_latency >= 0 ? fixed_latency : LATENCY_LIMIT;
        if (waited > limit) begin
          report_error($sformatf("flip %0d (row %0d): no fields %0d cycles after its accept",
                                 flips_in_flight[0].number, flips_in_flight[0].index, waited));
          void'(flips_in_flight.pop_front());
        end
      end
      evaluate_spread();
    end
    previous_flip_ready = flip_ready === 1'b1;
    previous_load_tready = load_tready === 1'b1;
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  // Check the AHB control outputs once the fabric reset has acted
  bit fabric_out_of_reset = 0;

  always @(posedge fabric_clk) begin : fabric_monitor
    if (fabric_rst_n === 1'b1 && fabric_out_of_reset && $isunknown({ahb_hreadyout, ahb_hresp}))
      report_error($sformatf("unknown AHB output: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    fabric_out_of_reset = fabric_rst_n === 1'b1;
  end

  // Handshake outputs are registers on core_clk, so they change only at its rising edge, and
  // never where core_rst_n falls between two edges
  always @(flip_ready or load_tready or field_valid) begin : output_edges
    if ($realtime > 0 && $realtime != core_rise_ns)
      report_error($sformatf("flip_ready %b, load_tready %b, field_valid %b change %0.3f ns after a core_clk edge (core_rst_n %b)",
                             flip_ready, load_tready, field_valid, $realtime - core_rise_ns, core_rst_n));
  end

  // AHB-Lite master on the fabric clock

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                              output bit aborted, input bit aligned = 0);
    int waited;
    bit error_first;
    bit counter;
    bit core_steady;
    error = 0;
    aborted = 0;
    rdata = 'x;
    counter = address == REG_FLIP_COUNT || address == REG_LOAD_COUNT;
    core_steady = !in_core_reset && core_rst_n === 1'b1 && cycle - reset_rise > SETTLE_CYCLES;
    if (!aligned) begin
      @(posedge fabric_clk);
      #(fabric_drive_ns);
    end

    // address phase
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        report_error($sformatf("AHB: hreadyout stays low before the transfer to %h", address));
        aborted = 1;
        break;
      end
    end
    #(fabric_drive_ns);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    if (aborted)
      return;

    // data phase
    waited = 0;
    error_first = 0;
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      error_first = ahb_hresp === 1'b1;
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        report_error($sformatf("AHB: the transfer to %h never completes", address));
        aborted = 1;
        break;
      end
    end
    if (aborted)
      return;
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      report_error($sformatf("AHB: hresp is %b at the end of the transfer to %h", ahb_hresp, address));
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    if (error && !error_first)
      report_error($sformatf("AHB: ERROR response to %h lacks its first cycle (hreadyout low, hresp high)", address));

    // wait states: none for CTRL, STATUS and a counter write, one for an ERROR, a bounded number for a
    // counter read, which alone sends a request to the core
    core_steady = core_steady && !in_core_reset && core_rst_n === 1'b1;
    if ((!counter || write) && !error && waited != 0)
      report_error($sformatf("AHB: transfer to %h (write %0d) took %0d wait states", address, write, waited));
    if (!counter && error && waited != 1)
      report_error($sformatf("AHB: ERROR response to %h took %0d cycles", address, waited + 1));
    if (counter && !write && !error && core_steady && waited + 1 > COUNT_READ_LIMIT)
      report_error($sformatf("AHB: counter read of %h took %0d cycles", address, waited + 1));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit aligned = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(address, 1, 3'b010, data, unused, error, aborted, aligned);
    if (error)
      report_error($sformatf("AHB: write of %h to %h got ERROR", data, address));
    if (aborted)
      report_error($sformatf("AHB: write to %h cut by the fabric reset", address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(address, 0, 3'b010, 32'h0, data, error, aborted);
    if (error)
      report_error($sformatf("AHB: read of %h got ERROR", address));
    if (aborted)
      report_error($sformatf("AHB: read of %h cut by the fabric reset", address));
    if (!error && $isunknown(data))
      report_error($sformatf("AHB: read of %h returns %h", address, data));
  endtask

  task automatic ahb_expect_error(logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(address, write, size, data, unused, error, aborted);
    if (!error)
      report_error($sformatf("AHB: %s of %h with hsize %0d gives OKAY, expected ERROR", write ? "write" : "read",
                             address, size));
  endtask

  // Sequencing tasks

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_flips_done(int limit = 20000);
    int waited;
    waited = 0;
    while (flip_pending.size() != 0 || flips_in_flight.size() != 0 || command_active) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("time-out: %0d flip requests still waiting, %0d in flight",
                               flip_pending.size(), flips_in_flight.size()));
        return;
      end
    end
  endtask

  task automatic wait_clears_done(int limit = 2000);
    int waited;
    waited = 0;
    while (clears_required != 0 || command_active) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("time-out: %0d requested clears never reach the field stream", clears_required));
        clears_required = 0;
        return;
      end
    end
  endtask

  task automatic wait_dma_done(int limit = 40000);
    int waited;
    waited = 0;
    while (dma_pending.size() != 0 || load_tvalid === 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("time-out: %0d load beats still waiting", dma_pending.size()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (accepted_flips < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("time-out: %0d flips accepted, waiting for %0d", accepted_flips, count));
        return;
      end
    end
  endtask

  task automatic wait_beats(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (accepted_beats < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("time-out: %0d load beats accepted, waiting for %0d", accepted_beats, count));
        return;
      end
    end
  endtask

  // Wait until nothing moves, then let the status levels cross
  task automatic wait_quiet();
    wait_dma_done();
    wait_flips_done();
    wait_clears_done();
    wait_core(SETTLE_CYCLES);
  endtask

  // Write CTRL; the caller decides when the core has seen it
  task automatic write_ctrl(bit run, bit init, bit clear = 0, bit aligned = 0);
    ctrl_run = run;
    ctrl_init = init;
    // A CLEAR written while another is pending may merge with it
    if (clear && clears_required != 0)
      clears_optional++;
    else if (clear)
      clears_required++;
    ahb_write(REG_CTRL, {29'b0, clear, init, run}, aligned);
  endtask

  task automatic set_run(bit run);
    note($sformatf("RUN = %0d", run));
    write_ctrl(run, ctrl_init);
    wait_core(SETTLE_CYCLES);
  endtask

  // Change INIT only while no flip is requested or in flight
  task automatic set_init(bit init);
    if (flip_pending.size() != 0 || flips_in_flight.size() != 0)
      report_error("bench sequence: INIT changed with flips pending");
    note($sformatf("INIT = %0d", init));
    write_ctrl(ctrl_run, init);
    wait_core(SETTLE_CYCLES);
    core_init = init;
  endtask

  // Write INIT while flips go back to back, so that the core sees it between two accepting edges.
  // The write completes on the second fabric edge after the start, which must fall between 1.25 and
  // 1.75 cycles after an accepting edge, so both neighbouring flips are clear of the edges at which the
  // core may or may not see it.
  task automatic write_init_between_flips(bit init);
    real position;
    forever begin
      @(posedge fabric_clk);
      position = (cycle - last_accept) + ($realtime + 2 * FABRIC_PERIOD_NS - core_rise_ns) / core_period_ns;
      position = position - FLIP_INTERVAL * $floor(position / FLIP_INTERVAL);
      if (last_accept >= 0 && flip_pending.size() > 1 && position > 1.25 && position < 1.75)
        break;
    end
    #(fabric_drive_ns);
    note($sformatf("INIT = %0d written %0d cycles after flip %0d, with flips going on", init, cycle - last_accept,
                   accepted_flips));
    ctrl_init = init;
    ahb_write(REG_CTRL, {29'b0, 1'b0, init, ctrl_run}, 1);
    init_written = init;
    init_edges = 0;
    init_in_flight = 1;
  endtask

  task automatic request_clear();
    note("CLEAR requested");
    write_ctrl(ctrl_run, ctrl_init, 1);
  endtask

  // Write CLEAR when the number of clears that it adds is known
  task automatic write_clear(int runs, bit aligned = 0);
    note($sformatf("CLEAR written, %0d more clears expected", runs));
    clears_required += runs;
    ahb_write(REG_CTRL, {29'b0, 1'b1, ctrl_init, ctrl_run}, aligned);
  endtask

  // Poll STATUS until CORE_RESET reads a level
  task automatic wait_core_reset_status(bit level, int limit = 40);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, value);
      if (value[STATUS_CORE_RESET] === level)
        return;
    end
    report_error($sformatf("STATUS.CORE_RESET never reads %0d", level));
  endtask

  task automatic check_ctrl(string when, int clear_pending = -1);
    logic [31:0] value;
    ahb_read(REG_CTRL, value);
    if (value[CTRL_RUN] !== ctrl_run || value[CTRL_INIT] !== ctrl_init)
      report_error($sformatf("%s: CTRL reads %h, expected RUN %0d INIT %0d", when, value, ctrl_run, ctrl_init));
    if (clear_pending >= 0 && value[CTRL_CLEAR] !== clear_pending[0])
      report_error($sformatf("%s: CTRL.CLEAR reads %b, expected %0d", when, value[CTRL_CLEAR], clear_pending));
  endtask

  // Compare STATUS; -1 leaves a bit unchecked, the error bits follow the model
  task automatic check_status(string when, int core_reset, int was_reset, int running, int busy);
    logic [31:0] value;
    ahb_read(REG_STATUS, value);
    if (core_reset >= 0 && value[STATUS_CORE_RESET] !== core_reset[0])
      report_error($sformatf("%s: STATUS.CORE_RESET is %b", when, value[STATUS_CORE_RESET]));
    if (was_reset >= 0 && value[STATUS_CORE_WAS_RESET] !== was_reset[0])
      report_error($sformatf("%s: STATUS.CORE_WAS_RESET is %b", when, value[STATUS_CORE_WAS_RESET]));
    if (running >= 0 && value[STATUS_RUNNING] !== running[0])
      report_error($sformatf("%s: STATUS.RUNNING is %b", when, value[STATUS_RUNNING]));
    if (busy >= 0 && value[STATUS_BUSY] !== busy[0])
      report_error($sformatf("%s: STATUS.BUSY is %b", when, value[STATUS_BUSY]));
    if (value[STATUS_FORMAT_ERROR] !== model.format_error)
      report_error($sformatf("%s: STATUS.FORMAT_ERROR is %b, expected %0d", when, value[STATUS_FORMAT_ERROR],
                             model.format_error));
    if (value[STATUS_LOAD_ERROR] !== model.load_error)
      report_error($sformatf("%s: STATUS.LOAD_ERROR is %b, expected %0d", when, value[STATUS_LOAD_ERROR],
                             model.load_error));
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    ahb_read(REG_FLIP_COUNT, value);
    if (value !== model.flip_count)
      report_error($sformatf("%s: FLIP_COUNT reads %0d, expected %0d", when, value, model.flip_count));
    ahb_read(REG_LOAD_COUNT, value);
    if (value !== model.load_count)
      report_error($sformatf("%s: LOAD_COUNT reads %0d, expected %0d", when, value, model.load_count));
  endtask

  // Stimulus

  // Pick the block widths of a row
  function automatic row_spec make_row(int style);
    row_spec row;
    row = new();
    case (style)
      STYLE_WIDE: row.uniform_row(rng, 4);
      STYLE_EMPTY: row.uniform_row(rng, 0);
      STYLE_NARROW: row.random_row(rng, 2);
      STYLE_WIDE_FIRST: foreach (row.code[g]) row.random_block(rng, g, g < GROUPS / 2 ? 4 : 0, rng.range(0, 7));
      STYLE_WIDE_LAST: foreach (row.code[g]) row.random_block(rng, g, g < GROUPS / 2 ? 0 : 4, rng.range(0, 7));
      STYLE_ALTERNATE: foreach (row.code[g]) row.random_block(rng, g, g % 2 == 0 ? 4 : 0, rng.range(0, 7));
      default: row.random_row(rng, 4);
    endcase
    return row;
  endfunction

  // Put a row into the source image and point the pointer table at it
  function automatic void place_row(int slice, int index, int start, row_spec row);
    void'(source.put_row(slice, start % SLICE_BYTES, row));
    source.set_start(index, slice, start % SLICE_BYTES);
    rows[slice][index] = row;
    row_start[slice][index] = start % SLICE_BYTES;
  endfunction

  // Lay rows one after another from a byte address; returns the address after the last
  function automatic int place_rows(int slice, int first_row, int count, int start, int style, int gap_max);
    int at;
    at = start;
    for (int r = first_row; r < first_row + count; r++) begin
      row_spec row;
      row = make_row(style);
      place_row(slice, r, at, row);
      at += row.length() + rng.range(0, gap_max);
    end
    return at;
  endfunction

  // Give a placed row new lane values of the same widths
  function automatic void refresh_row(int slice, int index);
    row_spec row;
    row = rows[slice][index];
    foreach (row.code[g])
      if (row.code[g] <= 4)
        row.random_block(rng, g, row.code[g], row.shift[g]);
    void'(source.put_row(slice, row_start[slice][index], row));
  endfunction

  function automatic int first_word_of(int start);
    return (start % SLICE_BYTES) / WORD_BYTES;
  endfunction

  // Number of words that hold the bytes [start, end)
  function automatic int words_between(int start, int finish);
    int count;
    start = start % SLICE_BYTES;
    finish = finish % SLICE_BYTES;
    if (finish <= start)
      finish += SLICE_BYTES;
    count = (finish - 1) / WORD_BYTES - start / WORD_BYTES + 1;
    return count > SLICE_WORDS ? SLICE_WORDS : count;
  endfunction

  // Draw every number unconditionally: one simulator evaluates generator calls in untaken
  // branches, and the stimulus must be the same in every simulator.
  function automatic logic [15:0] draw_gap(int percent, int longest);
    bit pause;
    int length;
    pause = rng.chance(percent);
    length = rng.range(1, longest);
    return pause ? 16'(length) : 16'd0;
  endfunction

  // Queue one packet from a header and data beats
  task automatic send_packet(word_t header, word_t data[$], int percent, int longest, int last_gap = 0);
    beat_t beat;
    beat.data = header;
    beat.last = data.size() == 0;
    beat.gap = draw_gap(percent, longest);
    dma_pending.push_back(beat);
    foreach (data[i]) begin
      beat.data = data[i];
      beat.last = i == data.size() - 1;
      beat.gap = beat.last && last_gap > 0 ? 16'(last_gap) : draw_gap(percent, longest);
      dma_pending.push_back(beat);
    end
  endtask

  // Load words of one slice, or of all slices from slice 0 of the source
  task automatic send_slice_words(int target, int first, int count, int percent = 10, int longest = 3,
                                  int last_gap = 0);
    word_t data[$];
    int slice;
    slice = target < SLICES ? target : 0;
    for (int i = 0; i < count; i++)
      data.push_back(source.slice_word(slice, first + i));
    note($sformatf("send %0d words to target %0d from word %0d", count, target, first % SLICE_WORDS));
    send_packet(header_beat(target, first % SLICE_WORDS), data, percent, longest, last_gap);
  endtask

  task automatic send_pointer_words(int first, int count, int percent = 10, int longest = 3, int last_gap = 0);
    word_t data[$];
    for (int i = 0; i < count; i++)
      data.push_back(source.pointer_word(first + i));
    note($sformatf("send %0d pointer words from address %0d", count, first % POINTER_WORDS));
    send_packet(header_beat(TARGET_POINTER, first % POINTER_WORDS), data, percent, longest, last_gap);
  endtask

  // Load the words that hold a byte range of one slice
  task automatic send_slice_bytes(int target, int start, int finish, int percent = 10, int longest = 3,
                                  int last_gap = 0);
    send_slice_words(target, first_word_of(start), words_between(start, finish), percent, longest, last_gap);
  endtask

  task automatic queue_flip(int index, bit dir);
    flip_request_t request;
    request.index = 9'(index);
    request.dir = dir;
    flip_pending.push_back(request);
  endtask

  task automatic queue_random_flips(int count, int low, int high);
    for (int i = 0; i < count; i++) begin
      int index;
      index = rng.range(low, high);
      queue_flip(index, rng.chance(50));
    end
  endtask

  // Row whose bytes end in a given word of a slice
  function automatic int row_ending_in(int slice, int low, int high, int word);
    for (int r = low; r <= high; r++) begin
      int finish;
      finish = (row_start[slice][r] + rows[slice][r].length() - 1) % SLICE_BYTES;
      if (finish / WORD_BYTES == word % SLICE_WORDS)
        return r;
    end
    return -1;
  endfunction

  // Reset tasks

  // Drop core_rst_n at a random point between two edges, hold it, and raise it the same way
  task automatic core_reset_pulse(int count);
    int fall_percent;
    int rise_percent;
    fall_percent = rng.range(5, 95);
    rise_percent = rng.range(5, 95);
    @(posedge core_clk);
    #(core_period_ns * fall_percent / 100.0);
    note($sformatf("core_rst_n low for %0d cycles, %0d%% into a cycle", count, fall_percent));
    core_rst_n = 0;
    repeat (count) @(posedge core_clk);
    #(core_period_ns * rise_percent / 100.0);
    core_rst_n = 1;
    note($sformatf("core_rst_n high, %0d%% into a cycle", rise_percent));
  endtask

  task automatic fabric_reset_assert();
    #(rng.range(1, 19) * FABRIC_PERIOD_NS / 20);
    note("fabric_rst_n low");
    fabric_rst_n = 0;
  endtask

  // Release the fabric reset just after a fabric edge
  task automatic fabric_reset_release();
    @(posedge fabric_clk);
    #(fabric_drive_ns);
    fabric_rst_n = 1;
    ctrl_run = 0;
    ctrl_init = 0;
    note("fabric_rst_n high");
  endtask

  // Power-up with both resets, the fabric released first
  task automatic start_up();
    logic [31:0] value;
    core_rst_n = 0;
    fabric_rst_n = 0;
    wait_fabric(4);
    fabric_reset_release();
    wait_core(16);
    #(core_period_ns * 0.4);
    core_rst_n = 1;
    wait_core(SETTLE_CYCLES);
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      report_error($sformatf("unknown AHB output after reset: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    check_status("after power-up", 0, 1, 0, 0);
    ahb_write(REG_STATUS, 32'h0);
    check_status("after writing 0 to STATUS", 0, 1, 0, 0);
    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
    check_status("after clearing CORE_WAS_RESET", 0, 0, 0, 0);
    check_ctrl("after power-up", 0);
    check_counters("after power-up");
  endtask

  // Runs

  // Sustained workload over all 512 rows, then an idle window
  task automatic run_workload();
    int finish;
    real idle_start;
    real idle_end;
    real busy_start;
    real busy_end;
    int flips;
    flips = 400;
    print_interval = 1;

    note("place 512 rows of mixed widths in every slice");
    for (int k = 0; k < SLICES; k++) begin
      int start;
      start = SLICE_BYTES - rng.range(256, 4096);
      finish = place_rows(k, 0, ROWS, start, STYLE_MIXED, 3);
      if (finish - start > SLICE_BYTES)
        report_error($sformatf("bench layout: slice %0d rows take %0d bytes", k, finish - start));
    end
    send_pointer_words(0, POINTER_WORDS);
    for (int k = 0; k < SLICES; k++)
      send_slice_words(k, rng.below(SLICE_WORDS), SLICE_WORDS);
    wait_dma_done();
    wait_core(SETTLE_CYCLES);
    check_counters("after loading");
    check_status("after loading", 0, 0, 0, 0);

    set_run(1);
    check_status("running and idle", 0, 0, 1, 0);
    note($sformatf("sustained stream of %0d flips", flips));
    busy_start = $realtime;
    expect_full_rate = 1;
    queue_random_flips(flips, 0, ROWS - 1);
    wait_accepted(accepted_flips + flips / 4);
    check_status("during the stream", 0, 0, 1, 1);
    wait_flips_done();
    expect_full_rate = 0;
    busy_end = $realtime;
    if (sustained_count != flips)
      report_error($sformatf("%0d of %0d flips were accepted in the sustained stream", sustained_count, flips));

    note("idle window");
    wait_core(16);
    idle_start = $realtime;
    wait_core(IDLE_WINDOW_CYCLES + IDLE_MARGIN_CYCLES);
    idle_end = $realtime;
    check_counters("after the workload");
    check_status("after the workload", 0, 0, 1, 0);
    $display("FIGURE sustained_start_ns %0.3f", busy_start);
    $display("FIGURE sustained_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // Back-to-back flips on wide, empty and mixed rows
  task automatic run_rates();
    int at;
    int start;
    int classes[6][2];
    int offsets[5];
    print_interval = 1;
    offsets = '{15, 0, 1, 14, 7};

    note("place wide, empty and mixed rows in one image for all slices");
    start = SLICE_BYTES - 1500;
    at = start;
    for (int r = 0; r < 256; r++) begin
      int style;
      row_spec row;
      style = r < 64 ? STYLE_WIDE : r < 128 ? STYLE_EMPTY : r < 160 ? STYLE_WIDE_FIRST : r < 192 ? STYLE_WIDE_LAST
              : r < 224 ? STYLE_ALTERNATE : STYLE_MIXED;
      at += (offsets[r % 5] - at % WORD_BYTES + WORD_BYTES) % WORD_BYTES;
      row = make_row(style);
      place_row(0, r, at, row);
      at += row.length();
    end

    // Point each slice at a different row of the same class
    classes = '{'{0, 64}, '{64, 64}, '{128, 32}, '{160, 32}, '{192, 32}, '{224, 32}};
    for (int r = 0; r < 256; r++)
      for (int k = 1; k < SLICES; k++)
        foreach (classes[c])
          if (r >= classes[c][0] && r < classes[c][0] + classes[c][1])
            source.set_start(r, k, row_start[0][classes[c][0] + (r - classes[c][0] + 5 * k) % classes[c][1]]);
    send_slice_bytes(TARGET_ALL, start, at);
    send_pointer_words(0, 128);
    wait_dma_done();
    set_run(1);

    note("full-rate flips: wide rows, empty rows, mixed rows, then wide and empty in turn");
    expect_full_rate = 1;
    queue_random_flips(64, 0, 63);
    queue_random_flips(64, 64, 127);
    queue_random_flips(128, 128, 255);
    for (int i = 0; i < 64; i++) begin
      queue_random_flips(1, 0, 63);
      queue_random_flips(1, 64, 127);
    end
    wait_flips_done();
    expect_full_rate = 0;
    if (sustained_count != 384)
      report_error($sformatf("%0d of 384 flips were accepted at full rate", sustained_count));

    note("INIT changed four times between back-to-back flips on wide rows");
    queue_random_flips(48, 0, 63);
    for (int i = 0; i < 4; i++)
      write_init_between_flips(!ctrl_init);
    wait_flips_done();
    check_ctrl("after the INIT changes", 0);
    wait_quiet();
    check_counters("after the full-rate flips");
    check_status("after the full-rate flips", 0, 0, 1, 0);
  endtask

  // RUN changes in the middle of packets, and a held request while RUN = 0
  task automatic run_run_switch();
    int start[SLICES];
    int finish[SLICES];
    int row;
    int first;
    int count;
    int beats;

    note("place 256 rows in every slice; rows 256 to 511 repeat their pointers");
    for (int k = 0; k < SLICES; k++) begin
      start[k] = rng.below(SLICE_BYTES);
      finish[k] = place_rows(k, 0, 256, start[k], STYLE_MIXED, 2);
    end
    for (int r = 0; r < 256; r++)
      source.pointer[r + 256] = source.pointer[r];
    send_pointer_words(0, POINTER_WORDS);
    for (int k = 0; k < SLICES; k++)
      send_slice_bytes(k, start[k], finish[k]);
    wait_dma_done();
    queue_random_flips(4, 0, 511);
    set_run(1);
    wait_flips_done();
    set_run(0);

    note("a request held with RUN = 0 leaves the open load port alone, and a packet goes in at full rate");
    queue_flip(rng.below(256), 1);
    for (int i = 0; i < 4 * GROUPS; i++) begin
      @(posedge core_clk);
      if (load_tready !== 1'b1 || flip_ready !== 1'b0)
        report_error($sformatf("request held with RUN = 0: load_tready %b, flip_ready %b", load_tready, flip_ready));
    end
    for (int r = 30; r <= 40; r++)
      refresh_row(1, r);
    first = first_word_of(row_start[1][30]);
    count = words_between(row_start[1][30], row_start[1][40] + rows[1][40].length());
    send_slice_words(1, first, count, 0, 1);
    wait_dma_done(count + 16);
    if (last_load_accept - header_cycle != count)
      report_error($sformatf("a packet of %0d beats took %0d cycles with a request held", count + 1,
                             last_load_accept - header_cycle + 1));
    if (flip_pending.size() == 0)
      report_error("bench sequence: the request was not held during the packet");
    set_run(1);
    wait_flips_done();
    set_run(0);

    note("RUN = 1 in the middle of a pointer packet, with a request held on its last row");
    for (int r = 0; r < 256; r++)
      for (int k = 0; k < SLICES; k++)
        source.set_start(r, k, row_start[k][(r + 97) % 256]);
    queue_flip(255, 1);
    queue_random_flips(16, 0, 255);
    beats = accepted_beats;
    send_pointer_words(0, 128, 30, 6, 40);
    wait_beats(beats + 40);
    write_ctrl(1, 0);
    wait_dma_done();
    wait_flips_done();

    note("RUN = 0 while flips are requested, then a slice packet while a request stays held");
    queue_random_flips(40, 0, 255);
    wait_accepted(accepted_flips + 12);
    write_ctrl(0, 0);
    for (int r = 100; r <= 140; r++)
      refresh_row(2, r);
    first = first_word_of(row_start[2][100]);
    count = words_between(row_start[2][100], row_start[2][140] + rows[2][140].length());
    beats = accepted_beats;
    send_slice_words(2, first, count, 30, 6, 40);
    for (int r = 100; r <= 140; r++)
      queue_flip(256 + r, rng.chance(50));
    wait_beats(beats + 1, 2000);
    if (flip_pending.size() == 0)
      report_error("bench sequence: no request is held at the flip port during the load");
    wait_beats(beats + count / 3);
    note("RUN = 1 in the middle of the slice packet");
    write_ctrl(1, 0);
    wait_dma_done();
    wait_flips_done();

    note("RUN = 1 in the pause before the last beat of a slice packet");
    set_run(0);
    for (int r = 58; r <= 62; r++)
      refresh_row(0, r);
    first = first_word_of(row_start[0][58]);
    count = words_between(row_start[0][58], row_start[0][62] + rows[0][62].length());
    row = row_ending_in(0, 58, 62, first + count - 1);
    queue_flip(256 + (row < 0 ? 62 : row), 0);
    queue_random_flips(8, 256 + 58, 256 + 62);
    beats = accepted_beats;
    send_slice_words(0, first, count, 20, 4, 60);
    wait_beats(beats + count);
    write_ctrl(1, 0);
    wait_dma_done();
    wait_flips_done();

    wait_quiet();
    check_counters("after the RUN changes");
    check_status("after the RUN changes", 0, 0, 1, 0);
    check_ctrl("after the RUN changes", 0);
  endtask

  // CLEAR during back-to-back flips, while idle, and while a packet is open
  task automatic run_clear();
    int first_packet;
    int beats;
    int seen;
    int start[SLICES];
    int finish[SLICES];
    word_t data[$];
    row_spec bad;

    note("place 128 rows in every slice, row 127 with reserved width codes");
    for (int k = 0; k < SLICES; k++) begin
      start[k] = rng.below(SLICE_BYTES);
      finish[k] = place_rows(k, 0, 127, start[k], STYLE_MIXED, 2);
      bad = make_row(STYLE_NARROW);
      bad.code[3] = 5 + k % 3;
      bad.code[6] = 7;
      place_row(k, 127, finish[k], bad);
      finish[k] += bad.length();
    end
    send_pointer_words(0, 64);
    for (int k = 0; k < SLICES; k++)
      send_slice_bytes(k, start[k], finish[k]);
    note("a packet with a wrong marker sets the load error");
    data.push_back(rng.word());
    send_packet(header_beat(1, 5) ^ 128'h1, data, 0, 1);
    wait_dma_done();
    wait_core(SETTLE_CYCLES);
    check_status("after a bad header", 0, 0, 0, 0);

    set_run(1);
    note("three clears during back-to-back flips");
    queue_flip(127, 1);
    queue_random_flips(199, 0, 126);
    wait_accepted(accepted_flips + 30);
    wait_core(rng.range(0, 7));
    check_status("format error before the clear", 0, 0, 1, 1);
    request_clear();
    wait_accepted(accepted_flips + 50);
    wait_core(rng.range(0, 7));
    request_clear();
    wait_accepted(accepted_flips + 40);
    wait_core(rng.range(0, 7));
    request_clear();
    wait_flips_done();
    wait_clears_done();
    wait_core(SETTLE_CYCLES);
    check_ctrl("after the clears", 0);
    check_status("after the clears", 0, 0, 1, 0);
    if (clears_seen != 3)
      report_error($sformatf("%0d clears on the field stream, expected 3", clears_seen));

    note("clear while idle with RUN = 1, then with RUN = 0");
    request_clear();
    wait_clears_done();
    set_run(0);
    request_clear();
    wait_clears_done();

    note("clear while a load packet is open, with a second packet queued behind it");
    first_packet = accepted_beats + 1 + words_between(start[1], finish[1]);
    send_slice_bytes(1, start[1], finish[1], 50, 8);
    send_slice_bytes(2, start[2], start[2] + 64, 0, 1);
    wait_beats(accepted_beats + 20);
    request_clear();
    check_ctrl("clear waiting for the packet", 1);
    wait_beats(first_packet + 1);
    if (last_clear_cycle < 0 || last_clear_cycle > last_load_accept)
      report_error("the load port took the next packet while a clear was pending");
    wait_dma_done();
    wait_clears_done();

    note("three CLEAR writes behind a stalled packet: the second is queued and the third merges with it");
    wait_core(SETTLE_CYCLES);
    check_ctrl("before the stalled packet", 0);
    beats = accepted_beats;
    seen = clears_seen;
    send_slice_words(3, first_word_of(start[3]), 4, 0, 1, 300);
    wait_beats(beats + 4);
    write_clear(1);
    wait_fabric(CLEAR_SENT_FABRIC_CYCLES);
    check_ctrl("first clear waiting for the stalled packet", 1);
    check_status("first clear waiting for the stalled packet", 0, 0, 0, 1);
    write_clear(1);
    write_clear(0);
    check_ctrl("second clear queued", 1);
    send_slice_bytes(2, start[2], start[2] + 64, 0, 1);
    wait_dma_done();
    wait_clears_done();
    wait_core(SETTLE_CYCLES);
    check_ctrl("after the queued clear", 0);
    if (clears_seen != seen + 2)
      report_error($sformatf("%0d clears ran for three CLEAR writes behind a packet, expected 2", clears_seen - seen));

    note("flips from cleared fields, with one more clear among them");
    set_run(1);
    queue_random_flips(60, 0, 126);
    wait_accepted(accepted_flips + 20);
    request_clear();
    wait_flips_done();
    wait_clears_done();
    wait_quiet();
    if (clears_seen != 9)
      report_error($sformatf("%0d clears on the field stream, expected 9", clears_seen));
    check_counters("after the clears");
    check_status("after the clears", 0, 0, 1, 0);
    check_ctrl("after the clears", 0);
  endtask

  // Core reset in the middle of packets, with the DMA model going on
  task automatic run_core_reset_load();
    int base[SLICES];
    int beats;
    int first;
    int count;
    row_spec row;
    logic [31:0] value;

    note("cover every slice with 240 wide rows and one shorter row; rows 241 to 511 repeat them");
    for (int k = 0; k < SLICES; k++) begin
      base[k] = rng.below(SLICE_BYTES);
      void'(place_rows(k, 0, 240, base[k], STYLE_WIDE, 0));
      row = make_row(STYLE_WIDE);
      row.random_block(rng, GROUPS - 1, 3, rng.range(0, 7));
      place_row(k, 240, base[k] + 240 * ROW_MAX_BYTES, row);
      for (int r = 241; r < ROWS; r++)
        source.set_start(r, k, row_start[k][rng.below(241)]);
    end
    send_pointer_words(0, POINTER_WORDS);
    for (int k = 0; k < SLICES; k++)
      send_slice_words(k, 0, SLICE_WORDS, 5, 2);
    wait_dma_done();

    note("core reset in the middle of a slice packet");
    for (int r = 50; r <= 90; r++)
      refresh_row(1, r);
    first = first_word_of(row_start[1][50]);
    count = words_between(row_start[1][50], row_start[1][90] + rows[1][90].length());
    beats = accepted_beats;
    send_slice_words(1, first, count, 20, 4);
    wait_beats(beats + count / 3);
    fork
      core_reset_pulse(60);
      begin
        wait_core(20);
        check_status("during core reset", 1, 1, -1, -1);
        ahb_expect_error(REG_FLIP_COUNT, 0, 3'b010, 0);
        ahb_expect_error(REG_LOAD_COUNT, 0, 3'b010, 0);
      end
    join
    wait_dma_done();
    wait_core(SETTLE_CYCLES);
    if (!model.load_error)
      report_error("bench sequence: the cut packet left no beat to drop");
    check_status("after the cut slice packet", 0, 1, 0, 0);
    check_counters("after the cut slice packet");
    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
    note("send the cut packet again");
    send_slice_words(1, first, count, 20, 4);
    wait_dma_done();
    wait_core(SETTLE_CYCLES);
    check_counters("after the repeated slice packet");

    note("core reset in the middle of a pointer packet");
    for (int r = 241; r < ROWS; r++)
      for (int k = 0; k < SLICES; k++)
        source.set_start(r, k, row_start[k][rng.below(241)]);
    source.pointer[300][15] = 1'b1;
    source.pointer[301][63] = 1'b1;
    beats = accepted_beats;
    send_pointer_words(120, 136, 20, 4);
    wait_beats(beats + 60);
    core_reset_pulse(30);
    wait_dma_done();
    wait_core(SETTLE_CYCLES);
    check_status("after the cut pointer packet", 0, 1, 0, 0);
    send_pointer_words(120, 136, 20, 4);
    wait_dma_done();

    note("core reset with a header waiting at the load port");
    for (int r = 200; r <= 230; r++)
      refresh_row(3, r);
    first = first_word_of(row_start[3][200]);
    count = words_between(row_start[3][200], row_start[3][230] + rows[3][230].length());
    fork
      core_reset_pulse(40);
      begin
        wait_core(10);
        send_slice_words(3, first, count, 10, 3);
      end
    join
    wait_beats(accepted_beats + 1, 200);
    note($sformatf("load_tready rose %0d cycles after core_rst_n, and the waiting header went in then",
                   first_tready_after_reset));
    if (first_tready_after_reset > RESET_READY_LIMIT)
      report_error($sformatf("load_tready rose %0d cycles after core_rst_n", first_tready_after_reset));
    if (first_beat_after_reset != RESET_FIRST_BEAT_EDGE && first_beat_after_reset != RESET_FIRST_BEAT_EDGE + 1)
      report_error($sformatf("the waiting header went in at edge %0d after core_rst_n rose, expected %0d or %0d",
                             first_beat_after_reset, RESET_FIRST_BEAT_EDGE, RESET_FIRST_BEAT_EDGE + 1));
    wait_dma_done();
    wait_core(SETTLE_CYCLES);
    check_counters("after the load behind the reset");
    check_status("after the load behind the reset", 0, 1, 0, 0);
    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);

    note("core reset with a clear waiting behind a stalled packet and a second one queued");
    beats = accepted_beats;
    send_slice_words(2, first_word_of(row_start[2][10]), 3, 0, 1, 400);
    wait_beats(beats + 3);
    write_clear(1);
    wait_fabric(CLEAR_SENT_FABRIC_CYCLES);
    write_clear(1);
    check_ctrl("two clears waiting", 1);
    fork
      core_reset_pulse(30);
      begin
        wait_core_reset_status(1);
        check_ctrl("CORE_RESET reads 1", 0);
      end
    join
    note("the reset drops both clears, and the stalled last beat goes in as a bad header");
    wait_dma_done();
    wait_core(200);
    check_ctrl("after the reset that dropped the clears", 0);
    check_status("after the reset that dropped the clears", 0, 1, 0, 0);
    check_counters("after the reset that dropped the clears");
    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);

    note("flip every row: rows 0 to 240 cover every byte of every slice");
    set_run(1);
    for (int r = 0; r < ROWS; r++)
      queue_flip(r, rng.chance(50));
    wait_flips_done();
    wait_quiet();
    check_counters("after the sweep");
    request_clear();
    wait_clears_done();
    wait_core(SETTLE_CYCLES);
    check_status("after the sweep and a clear", 0, 0, 1, 0);
  endtask

  // Fabric reset alone, with flips, a packet, a clear and a counter read under way
  task automatic run_fabric_reset();
    int beats;
    int seen;
    int start[SLICES];
    int finish[SLICES];
    int first;
    int count;
    word_t data[$];
    row_spec bad;
    logic [31:0] value;
    bit error;
    bit aborted;

    note("place 64 rows in every slice, row 63 with a reserved width code");
    for (int k = 0; k < SLICES; k++) begin
      start[k] = rng.below(SLICE_BYTES);
      finish[k] = place_rows(k, 0, 63, start[k], STYLE_MIXED, 2);
      bad = make_row(STYLE_MIXED);
      bad.code[0] = 6;
      place_row(k, 63, finish[k], bad);
      finish[k] += bad.length();
    end
    send_pointer_words(0, 32);
    for (int k = 0; k < SLICES; k++)
      send_slice_bytes(k, start[k], finish[k]);
    data.push_back(rng.word());
    data.push_back(rng.word());
    send_packet(header_beat(6, 0), data, 0, 1);
    wait_dma_done();

    set_run(1);
    queue_flip(63, 0);
    queue_random_flips(300, 0, 62);
    for (int trial = 1; trial <= 3; trial++) begin
      int fall;
      wait_accepted(accepted_flips + 20);
      note($sformatf("fabric reset in mid-traffic, CTRL written in fabric cycle %0d after release", trial));
      fabric_reset_assert();
      fall = cycle;
      wait_fabric(12);
      if (last_accept > fall + MODE_CHANGE_LIMIT)
        report_error($sformatf("flip accepted %0d cycles after the fabric reset began", last_accept - fall));
      fabric_reset_release();
      repeat (trial - 1) begin
        @(posedge fabric_clk);
        #(fabric_drive_ns);
      end
      write_ctrl(1, 0, 0, 1);
      check_ctrl($sformatf("CTRL written in fabric cycle %0d after release", trial), 0);
      check_status("after the fabric reset", 0, 0, -1, -1);
    end
    wait_flips_done();
    wait_quiet();
    check_counters("after the fabric resets");

    note("fabric reset during a slice packet, with INIT = 1 before it");
    set_init(1);
    set_run(0);
    for (int r = 10; r <= 30; r++)
      refresh_row(0, r);
    first = first_word_of(row_start[0][10]);
    count = words_between(row_start[0][10], row_start[0][30] + rows[0][30].length());
    send_slice_words(0, first, count, 30, 5);
    wait_beats(accepted_beats + count / 3);
    fabric_reset_assert();
    wait_fabric(5);
    fabric_reset_release();
    check_ctrl("after the fabric reset", 0);
    wait_core(SETTLE_CYCLES);
    core_init = 0;
    wait_dma_done();
    set_run(1);
    for (int r = 10; r <= 30; r++)
      queue_flip(r, rng.chance(50));
    wait_flips_done();

    note("fabric reset just after a CLEAR write: the clear happens once or not at all");
    request_clear();
    clears_optional += clears_required;
    clears_required = 0;
    fabric_reset_assert();
    wait_fabric(3);
    fabric_reset_release();
    wait_core(200);
    note($sformatf("%0d of 1 clears went through", clears_optional == 0));
    clears_optional = 0;
    set_run(1);
    request_clear();
    wait_clears_done();

    note("fabric reset with a clear waiting behind a stalled packet, then CLEAR in the first cycle after release");
    set_run(0);
    wait_core(SETTLE_CYCLES);
    beats = accepted_beats;
    seen = clears_seen;
    send_slice_words(1, first_word_of(row_start[1][5]), 3, 0, 1, 400);
    wait_beats(beats + 3);
    // the core sees the request drop long before the packet ends, so this clear never runs
    write_clear(0);
    wait_fabric(CLEAR_SENT_FABRIC_CYCLES);
    check_ctrl("clear waiting for the stalled packet", 1);
    fabric_reset_assert();
    wait_fabric(3);
    fabric_reset_release();
    write_clear(1, 1);
    check_ctrl("CLEAR written in the first cycle after the fabric reset", 1);
    wait_dma_done();
    wait_clears_done();
    wait_core(SETTLE_CYCLES);
    check_ctrl("after the clear behind the fabric reset", 0);
    if (clears_seen != seen + 1)
      report_error($sformatf("%0d clears ran around the fabric reset, expected 1", clears_seen - seen));
    set_run(1);

    note("fabric reset during a counter read");
    queue_random_flips(10, 0, 62);
    wait_flips_done();
    wait_core(SETTLE_CYCLES);
    fork
      ahb_transfer(REG_FLIP_COUNT, 0, 3'b010, 0, value, error, aborted);
      begin
        wait_fabric(1);
        fabric_reset_assert();
        wait_fabric(4);
        fabric_reset_release();
      end
    join
    if (!aborted && !error && value !== model.flip_count)
      report_error($sformatf("FLIP_COUNT read across the fabric reset gives %0d, expected %0d", value, model.flip_count));
    check_counters("after a counter read cut by the fabric reset");
    set_run(1);
    queue_random_flips(10, 0, 62);
    wait_quiet();
    check_counters("at the end");
    check_status("at the end", 0, 0, 1, 0);
  endtask

  // Counter reads against a core reset (Core reset alone, during a counter read). One read for each
  // offset of the fall of core_rst_n from the read's address phase, in half core cycles, from before
  // the request can reach the core to after the read has ended.
  localparam int SWEEP_STEPS_PER_CYCLE = 2;
  localparam int SWEEP_FIRST_STEP = -8;
  localparam int SWEEP_LAST_STEP = 28;
  localparam int SWEEP_RESET_CYCLES = 16;

  // Core reset at the pins: a handshake can still complete at edge 2 (3) after the fall, so the reset
  // changes the core from edge 2 at the earliest and has stopped every handshake by edge 4
  localparam int RESET_CHANGE_EDGE_FIRST = 2;
  localparam int RESET_STOP_EDGE_LAST = 4;

  // CORE_RESET reaches STATUS two or three fabric edges after it changes in the core
  localparam int STATUS_SYNC_EDGES_FIRST = 2;

  // Times are whole picoseconds, so half a picosecond decides whether two times are equal
  localparam real TIME_MARGIN_NS = 0.0005;

  // Keep core_rst_n this far from every clock edge, where the order of events in a time step decides
  localparam real EDGE_CLEARANCE_NS = 0.01;

  int sweep_reads = 0;

  function automatic real abs_real(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Texts for the log, chosen with if and not ?:, which would pad the shorter literal
  function automatic string response_text(bit aborted, bit error, logic [31:0] data);
    if (aborted)
      return "no response";
    if (error)
      return "ERROR";
    return $sformatf("OKAY data %0d", data);
  endfunction

  function automatic string signed_text(real value, int digits);
    string text;
    text = digits == 2 ? $sformatf("%0.2f", value) : $sformatf("%0.3f", value);
    if (value >= 0.0)
      text = {"+", text};
    return text;
  endfunction

  // An edge of a clock, from one known edge and its period: the first at or after a time, or the first after it
  function automatic real edge_from(real known, real period, real t, bit after);
    real n;
    if (after)
      n = $floor((t - known + TIME_MARGIN_NS) / period) + 1.0;
    else
      n = $ceil((t - known - TIME_MARGIN_NS) / period);
    return known + n * period;
  endfunction

  // Distance from a time to the nearest edge of a clock
  function automatic real edge_distance(real known, real period, real t);
    real phase;
    phase = (t - known) - period * $floor((t - known) / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // How far a span moves the edges of a clock, between -period/2 and period/2
  function automatic real phase_shift(real period, real span);
    return span - period * $floor(span / period + 0.5);
  endfunction

  // Give both counters new non-zero values: load beats with RUN = 0, then flips with RUN = 1
  task automatic sweep_fill_counters(int rows);
    int slice;
    slice = sweep_reads % SLICES;
    if (ctrl_run)
      set_run(0);
    send_slice_words(slice, first_word_of(row_start[slice][sweep_reads % rows]), 1 + sweep_reads % 3, 0, 1);
    wait_dma_done();
    set_run(1);
    queue_random_flips(1 + sweep_reads % 2, 0, rows - 1);
    wait_flips_done();
  endtask

  // Sweep the fall of core_rst_n across the acknowledge window of one counter's read. Before each
  // read an undisturbed read of the same counter measures how long the read takes at that phase of
  // the two clocks. The read is then ERROR or OKAY as the interface allows:
  //   ERROR is required when the core has stopped every handshake (edge 4 after the fall at the
  //   latest) before the request can reach it (the first core edge at or after the address phase);
  //   ERROR is allowed when CORE_RESET can reach STATUS (two fabric edges after edge 2 at the
  //   earliest) by the last wait state of the undisturbed read, and OKAY is required otherwise;
  //   an OKAY carries the snapshot, the count before the reset.
  task automatic count_read_sweep(logic [11:0] address, int rows);
    string name;
    real core_period;
    real fabric_period;
    int reads;
    int errors_seen;
    int wrong_seen;
    int required_seen;
    int after_end_seen;
    if (address == REG_LOAD_COUNT)
      name = "LOAD_COUNT";
    else
      name = "FLIP_COUNT";
    fabric_period = FABRIC_PERIOD_NS;
    @(posedge core_clk);
    core_period = $realtime;
    @(posedge core_clk);
    core_period = $realtime - core_period;
    note($sformatf("sweep %s: core_rst_n falls from %0d to %0d half core cycles after the address phase of a read",
                   name, SWEEP_FIRST_STEP, SWEEP_LAST_STEP));
    reads = 0;
    errors_seen = 0;
    wrong_seen = 0;
    required_seen = 0;
    after_end_seen = 0;
    for (int step = SWEEP_FIRST_STEP; step <= SWEEP_LAST_STEP; step++) begin
      int unsigned expected;
      logic [31:0] value;
      bit error;
      bit aborted;
      bit ambiguous;
      bit required;
      bit allowed;
      real start;
      real address_first;
      real end_first;
      real address_swept;
      real decision;
      real fall;
      real read_end;
      real core_known;
      real shift;
      real stop_edge;
      real request_edge;
      real status_edge;
      int length;
      int spacing;
      string outcome;
      string rule;

      sweep_fill_counters(rows);
      sweep_reads++;
      expected = address == REG_LOAD_COUNT ? model.load_count : model.flip_count;

      // undisturbed read, address phase at address_first, last edge at end_first
      @(posedge fabric_clk);
      start = $realtime;
      #(fabric_drive_ns);
      address_first = start + fabric_period;
      ahb_transfer(address, 0, 3'b010, 32'h0, value, error, aborted, 1);
      end_first = $realtime;
      if (error || aborted || value !== expected)
        report_error($sformatf("sweep %s: the read before the reset gives %s, expected OKAY data %0d", name,
                               response_text(aborted, error, value), expected));
      length = $rtoi((end_first - address_first) / fabric_period + 0.5);

      // the swept read: past the first offset, at the fabric cycle that moves the core edges least
      spacing = length + 1;
      while (spacing * fabric_period + SWEEP_FIRST_STEP * core_period / SWEEP_STEPS_PER_CYCLE
             < length * fabric_period + 0.1)
        spacing++;
      for (int n = spacing + 1; n <= spacing + 8; n++)
        if (abs_real(phase_shift(core_period, n * fabric_period))
            < abs_real(phase_shift(core_period, spacing * fabric_period)))
          spacing = n;
      address_swept = address_first + spacing * fabric_period;
      decision = address_swept + (length - 1) * fabric_period;
      shift = phase_shift(core_period, spacing * fabric_period);
      core_known = core_rise_ns;

      // a fabric edge of the read that lies within the shift of a core edge may change the read's length
      ambiguous = 0;
      for (int i = 0; i <= length; i++)
        if (edge_distance(core_known, core_period, address_swept + i * fabric_period) < abs_real(shift) + TIME_MARGIN_NS)
          ambiguous = 1;

      fall = address_swept + step * core_period / SWEEP_STEPS_PER_CYCLE;
      for (int i = 0; i < 10; i++)
        if (edge_distance(core_known, core_period, fall) < EDGE_CLEARANCE_NS
            || edge_distance(address_swept, fabric_period, fall) < EDGE_CLEARANCE_NS)
          fall += EDGE_CLEARANCE_NS;

      fork
        begin
          repeat (spacing - length - 1)
            @(posedge fabric_clk);
          #(fabric_drive_ns);
          ahb_transfer(address, 0, 3'b010, 32'h0, value, error, aborted, 1);
          read_end = $realtime;
        end
        begin
          #(fall - $realtime);
          fall = $realtime;
          core_rst_n = 0;
          repeat (SWEEP_RESET_CYCLES)
            @(posedge core_clk);
          #(core_period * 0.4);
          core_rst_n = 1;
        end
      join

      stop_edge = edge_from(core_known, core_period, fall, 1) + (RESET_STOP_EDGE_LAST - 1) * core_period;
      request_edge = edge_from(core_known, core_period, address_swept, 0);
      required = stop_edge <= request_edge + TIME_MARGIN_NS;
      status_edge = edge_from(core_known, core_period, fall, 0) + (RESET_CHANGE_EDGE_FIRST - 1) * core_period;
      status_edge = edge_from(address_swept, fabric_period, status_edge, 0) + (STATUS_SYNC_EDGES_FIRST - 1) * fabric_period;
      allowed = status_edge <= decision + (ambiguous ? fabric_period : 0.0) + TIME_MARGIN_NS;
      if (required)
        rule = "ERROR required";
      else if (allowed)
        rule = "ERROR or OKAY";
      else
        rule = "OKAY required";
      if (fall > read_end)
        rule = {rule, ", reset after the read"};
      if (ambiguous)
        rule = {rule, ", length uncertain"};
      outcome = response_text(aborted, error, value);
      reads++;
      if (error)
        errors_seen++;
      if (required)
        required_seen++;
      if (fall > read_end)
        after_end_seen++;
      note($sformatf("sweep %s offset %s cycles (%s ns): %s, snapshot %0d, %s", name,
                     signed_text((fall - address_swept) / core_period, 2), signed_text(fall - address_swept, 3),
                     outcome, expected, rule));
      if (aborted)
        report_error($sformatf("sweep %s: the read has no response", name));
      else if (error && !allowed)
        report_error($sformatf("sweep %s: ERROR with core_rst_n falling %0.3f ns after the address phase, where CORE_RESET cannot read 1 before the acknowledge",
                               name, fall - address_swept));
      else if (!error && required)
        report_error($sformatf("sweep %s: OKAY with core_rst_n falling %0.3f ns after the address phase, where the core is in reset before the request",
                               name, fall - address_swept));
      else if (!error && value !== expected) begin
        wrong_seen++;
        report_error($sformatf("sweep %s: OKAY with %0d, core_rst_n falling %0.3f ns after the address phase; the snapshot holds %0d",
                               name, value, fall - address_swept, expected));
      end

      // bring the core back as after any core reset
      ctrl_run = 0;
      wait_core(SETTLE_CYCLES);
      ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
    end
    note($sformatf("sweep %s: %0d reads, %0d ERROR, %0d OKAY with data other than the snapshot", name, reads,
                   errors_seen, wrong_seen));
    if (required_seen == 0)
      report_error($sformatf("bench sequence: sweep %s has no read with the core in reset before the request", name));
    if (after_end_seen == 0)
      report_error($sformatf("bench sequence: sweep %s has no read that ends before core_rst_n falls", name));
  endtask

  // Core reset while flips run with RUN = 1
  task automatic run_core_reset_flip();
    int start[SLICES];
    int finish[SLICES];
    logic [31:0] value;

    note("place 96 rows in every slice");
    for (int k = 0; k < SLICES; k++) begin
      start[k] = rng.below(SLICE_BYTES);
      finish[k] = place_rows(k, 0, 96, start[k], STYLE_MIXED, 2);
    end
    send_pointer_words(0, 48);
    for (int k = 0; k < SLICES; k++)
      send_slice_bytes(k, start[k], finish[k]);
    wait_dma_done();
    set_run(1);

    for (int trial = 0; trial < 2; trial++) begin
      int length;
      length = trial == 0 ? 80 : 12;
      note($sformatf("core reset of %0d cycles during flips", length));
      queue_random_flips(200, 0, 95);
      wait_accepted(accepted_flips + 40);
      fork
        core_reset_pulse(length);
        if (trial == 0) begin
          wait_core(30);
          ctrl_run = 0;
          check_status("during core reset", 1, 1, -1, -1);
          check_ctrl("during core reset");
          ahb_expect_error(REG_FLIP_COUNT, 0, 3'b010, 0);
        end
      join
      ctrl_run = 0;
      expect_no_accept = 1;
      wait_core(300);
      expect_no_accept = 0;
      if (flip_pending.size() == 0)
        report_error("bench sequence: no request held after the core reset");
      check_ctrl("after core reset");
      check_status("after core reset", 0, 1, 0, 0);
      check_counters("after core reset");
      ahb_write(REG_STATUS, 32'h0);
      check_status("after writing 0 to STATUS", 0, 1, 0, 0);
      ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
      check_status("after clearing CORE_WAS_RESET", 0, 0, 0, 0);
      note("RUN = 1 with the request still held");
      write_ctrl(1, 0);
      wait_accepted(accepted_flips + 1, 200);
      note($sformatf("first flip accepted %0d cycles after core_rst_n rose", first_accept_after_reset));
      wait_flips_done();
      wait_quiet();
      check_counters("after the flips behind the reset");
    end

    note("core reset while the flip port is open and idle in INIT mode, a request arriving during the reset");
    set_init(1);
    wait_core(SETTLE_CYCLES);
    if (flip_ready !== 1'b1)
      report_error("bench sequence: the flip port is not open before the idle reset");
    fork
      core_reset_pulse(24);
      begin
        wait_core(8);
        queue_flip(rng.below(96), 1);
      end
    join
    ctrl_run = 0;
    wait_core(SETTLE_CYCLES);
    check_ctrl("after the idle reset, INIT kept");
    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
    write_ctrl(1, 1);
    wait_flips_done();
    set_init(0);

    note("core reset while a counter read waits");
    for (int trial = 0; trial < 4; trial++) begin
      int unsigned count_before;
      logic [31:0] count;
      bit error;
      bit aborted;
      queue_random_flips(3, 0, 95);
      wait_flips_done();
      wait_core(SETTLE_CYCLES);
      count_before = model.flip_count;
      fork
        ahb_transfer(REG_FLIP_COUNT, 0, 3'b010, 0, count, error, aborted);
        begin
          wait_core(trial * 2);
          core_reset_pulse(16);
        end
      join
      // An OKAY carries the snapshot, which has no reset (Core reset alone, during a counter read)
      if (!error && count !== count_before)
        report_error($sformatf("FLIP_COUNT read across a core reset ends with OKAY and %0d, the snapshot holds %0d",
                               count, count_before));
      if (error)
        note("counter read across a core reset ends with ERROR");
      else
        note($sformatf("counter read across a core reset ends with OKAY and %0d", count));
      ctrl_run = 0;
      wait_core(SETTLE_CYCLES);
      ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
      write_ctrl(1, 0);
    end
    queue_random_flips(6, 0, 95);
    wait_flips_done();
    wait_quiet();
    check_counters("after the idle reset");
    check_status("at the end", 0, 0, 1, 0);

    count_read_sweep(REG_FLIP_COUNT, 96);
    count_read_sweep(REG_LOAD_COUNT, 96);
    set_run(1);
    queue_random_flips(6, 0, 95);
    wait_quiet();
    check_counters("after the counter read sweeps");
    check_status("after the counter read sweeps", 0, 0, 1, 0);
  endtask

  // Saturation, reserved codes, INIT mode, AHB errors, every load target and wrapping addresses
  task automatic run_limits();
    int start[SLICES];
    int finish[SLICES];
    int at;
    int first;
    word_t data[$];
    row_spec row;

    note("AHB errors and ignored writes");
    ahb_expect_error(12'h010, 0, 3'b010, 0);
    ahb_expect_error(12'h014, 1, 3'b010, 32'h7);
    ahb_expect_error(12'h100, 0, 3'b010, 0);
    ahb_expect_error(12'hFFC, 1, 3'b010, 32'h7);
    ahb_expect_error(REG_CTRL, 1, 3'b000, 32'h3);
    ahb_expect_error(REG_CTRL, 1, 3'b001, 32'h3);
    ahb_expect_error(REG_CTRL, 1, 3'b011, 32'h3);
    ahb_expect_error(REG_STATUS, 0, 3'b000, 0);
    ahb_expect_error(REG_FLIP_COUNT, 0, 3'b001, 0);
    check_ctrl("after refused writes", 0);
    ahb_write(REG_FLIP_COUNT, 32'h55);
    ahb_write(REG_LOAD_COUNT, 32'h66);
    ahb_write(REG_STATUS, 32'hFFFF_FFFD);
    check_counters("after writes to read-only registers");
    check_status("after writes to read-only registers", 0, 0, 0, 0);

    note("rows for saturation, reserved codes and spare header bits, across the end of every slice");
    for (int k = 0; k < SLICES; k++) begin
      start[k] = SLICE_BYTES - 40 - 37 * k;
      at = start[k];
      // row 0: full-scale lanes of both signs
      row = new();
      foreach (row.code[g]) begin
        row.flat_block(g, 4, 7, 127);
        for (int l = 1; l < LANES; l += 2)
          row.lane[g][l] = -128;
      end
      place_row(k, 0, at, row);
      at += row.length();
      // row 1: one-bit lanes
      row = new();
      foreach (row.code[g])
        row.flat_block(g, 1, 0, 1);
      place_row(k, 1, at, row);
      at += row.length();
      // row 2: reserved codes in blocks 1, 4 and 7
      row = make_row(STYLE_MIXED);
      row.code[1] = 5;
      row.code[4] = 6;
      row.code[7] = 7;
      place_row(k, 2, at, row);
      at += row.length();
      for (int r = 3; r <= 40; r++) begin
        row = make_row(r % 2 ? STYLE_MIXED : STYLE_NARROW);
        row.spare_bits[r % GROUPS] = r % 4;
        place_row(k, r, at, row);
        at += row.length() + rng.range(0, 2);
      end
      // rows 42 to 45: a reserved code in slice (row - 42) only
      for (int r = 42; r < 42 + SLICES; r++) begin
        row = make_row(STYLE_NARROW);
        if (r - 42 == k)
        begin
          int g;
          g = rng.below(GROUPS);
          row.code[g] = rng.range(5, 7);
        end
        place_row(k, r, at, row);
        at += row.length();
      end
      finish[k] = at;
    end

    note("load each slice on its own, the pointer table in a wrapping packet and a second one");
    for (int k = 0; k < SLICES; k++)
      send_slice_bytes(k, start[k], finish[k]);
    send_pointer_words(250, 10, 20, 3);
    send_pointer_words(4, 19, 20, 3);
    wait_dma_done();

    note("bad packets aimed at loaded words: reserved targets and wrong markers");
    data.delete();
    for (int i = 0; i < 3; i++)
      data.push_back(rng.word());
    send_packet(header_beat(6, first_word_of(row_start[0][5])), data, 0, 1);
    send_packet(header_beat(7, first_word_of(row_start[1][5])), data, 0, 1);
    send_packet(header_beat(2, first_word_of(row_start[2][5])) ^ (128'h1 << 15), data, 0, 1);
    send_packet(header_beat(TARGET_POINTER, 2) ^ 128'hF000, data, 0, 1);
    note("an empty packet, then a header with its unused high bits set");
    data.delete();
    send_packet(header_beat(3, first_word_of(row_start[3][7])), data, 0, 1);
    first = first_word_of(row_start[3][8]);
    for (int i = 0; i < 2; i++)
      data.push_back(source.slice_word(3, first + i));
    send_packet(header_beat(3, first) | (rng.word() & ~128'h7FFF_FFFF), data, 0, 1);
    wait_dma_done();
    wait_core(SETTLE_CYCLES);
    check_status("after the bad packets", 0, 0, 0, 0);
    check_counters("after the bad packets");

    note("one row for all slices through an all-slices packet");
    row = make_row(STYLE_MIXED);
    at = 16000 + rng.below(WORD_BYTES);
    void'(source.put_row(0, at, row));
    for (int k = 0; k < SLICES; k++)
      source.set_start(41, k, at);
    send_slice_bytes(TARGET_ALL, at, at + row.length(), 20, 3);
    send_pointer_words(20, 1);
    wait_dma_done();

    note("positive and negative saturation");
    set_run(1);
    for (int i = 0; i < 20; i++)
      queue_flip(0, 1);
    for (int i = 0; i < 3; i++)
      queue_flip(0, 0);
    // 40 more take the even lanes to the lower limit and the odd lanes to the upper one
    for (int i = 0; i < 40; i++)
      queue_flip(0, 0);
    for (int i = 0; i < 40; i++)
      queue_flip(1, 0);
    queue_flip(5, 1);
    queue_flip(7, 0);
    queue_flip(8, 1);
    queue_flip(41, 1);
    queue_random_flips(20, 3, 41);
    wait_flips_done();
    wait_core(SETTLE_CYCLES);
    check_status("before any reserved code", 0, 0, 1, 0);

    note("reserved width codes");
    queue_flip(2, 1);
    queue_flip(2, 0);
    queue_random_flips(4, 3, 41);
    wait_flips_done();
    wait_core(SETTLE_CYCLES);
    check_status("after reserved codes", 0, 0, 1, 0);
    request_clear();
    wait_clears_done();
    wait_core(SETTLE_CYCLES);
    check_status("after the clear", 0, 0, 1, 0);
    for (int k = 0; k < SLICES; k++) begin
      note($sformatf("reserved code in slice %0d alone", k));
      queue_flip(42 + k, rng.chance(50));
      wait_flips_done();
      wait_core(SETTLE_CYCLES);
      check_status($sformatf("reserved code in slice %0d", k), 0, 0, 1, 0);
      request_clear();
      wait_clears_done();
    end

    note("INIT mode");
    set_init(1);
    check_ctrl("INIT mode", 0);
    for (int r = 0; r < 42; r++)
      queue_flip(r == 2 ? 3 : r, rng.chance(50));
    wait_flips_done();
    set_init(0);
    queue_random_flips(30, 3, 41);
    wait_flips_done();

    note("status while a packet waits before its last beat");
    set_run(0);
    send_slice_words(1, first_word_of(row_start[1][10]), 4, 0, 1, 400);
    wait_beats(accepted_beats + 4);
    wait_core(60);
    check_status("packet open", 0, 0, 0, 1);
    wait_dma_done();
    wait_quiet();
    check_counters("at the end");
    check_status("at the end", 0, 0, 0, 0);
  endtask

  // Let queued packets, flips and clears finish, leaving RUN = 1
  task automatic drain();
    if (dma_pending.size() != 0 || load_tvalid === 1'b1) begin
      if (ctrl_run)
        set_run(0);
      wait_dma_done();
    end
    if (!ctrl_run)
      set_run(1);
    wait_flips_done();
    wait_clears_done();
    wait_core(SETTLE_CYCLES);
  endtask

  // Random mix of every operation, on one layout loaded to all slices
  task automatic run_random();
    int base;
    int steps;
    steps = 120;

    note("place 512 mixed rows, load them to all slices, point each slice at other rows");
    base = rng.below(SLICE_BYTES);
    void'(place_rows(0, 0, ROWS, base, STYLE_MIXED, 1));
    for (int k = 1; k < SLICES; k++) begin
      for (int a = 0; a < SLICE_BYTES; a++)
        source.bytes[k][a] = source.bytes[0][a];
      for (int r = 0; r < ROWS; r++) begin
        rows[k][r] = rows[0][r];
        row_start[k][r] = row_start[0][r];
        source.set_start(r, k, row_start[0][rng.below(ROWS)]);
      end
    end
    send_slice_words(TARGET_ALL, rng.below(SLICE_WORDS), SLICE_WORDS, 5, 2);
    send_pointer_words(rng.below(POINTER_WORDS), POINTER_WORDS, 5, 2);
    wait_dma_done();
    set_run(1);
    queue_random_flips(4, 0, ROWS - 1);
    wait_flips_done();

    for (int step = 0; step < steps; step++) begin
      int choice;
      bit coin;
      word_t header;
      int percent;
      int target;
      int first;
      choice = rng.below(100);
      if (choice < 30) begin
        queue_random_flips(rng.range(1, 40), 0, ROWS - 1);
      end else if (choice < 45) begin
        int slice;
        int target;
        int first;
        int last;
        coin = rng.chance(15);
        target = rng.below(SLICES);
        if (coin)
          target = TARGET_ALL;
        slice = target == TARGET_ALL ? 0 : target;
        first = rng.below(ROWS - 20);
        last = first + rng.range(0, 19);
        for (int r = first; r <= last; r++)
          refresh_row(slice, r);
        coin = rng.chance(70);
        if (ctrl_run && coin)
          write_ctrl(0, ctrl_init);
        percent = rng.range(0, 40);
        send_slice_bytes(target, row_start[slice][first], row_start[slice][last] + rows[slice][last].length(),
                         percent, rng.range(1, 8));
        coin = rng.chance(40);
        if (!ctrl_run && coin) begin
          wait_beats(accepted_beats + 2, 4000);
          write_ctrl(1, ctrl_init);
        end
      end else if (choice < 55) begin
        int first;
        int count;
        first = rng.below(POINTER_WORDS);
        count = rng.range(1, 24);
        for (int i = 0; i < count; i++)
          for (int k = 0; k < SLICES; k++) begin
            source.set_start(2 * ((first + i) % POINTER_WORDS), k, row_start[k][rng.below(ROWS)]);
            source.set_start(2 * ((first + i) % POINTER_WORDS) + 1, k, row_start[k][rng.below(ROWS)]);
          end
        coin = rng.chance(70);
        if (ctrl_run && coin)
          write_ctrl(0, ctrl_init);
        percent = rng.range(0, 40);
        send_pointer_words(first, count, percent, rng.range(1, 8));
      end else if (choice < 63) begin
        write_ctrl(!ctrl_run, ctrl_init);
      end else if (choice < 70) begin
        request_clear();
      end else if (choice < 75) begin
        drain();
        set_init(!ctrl_init);
      end else if (choice < 80) begin
        word_t data[$];
        for (int i = rng.range(0, 3); i > 0; i--)
          data.push_back(rng.word());
        if (ctrl_run)
          write_ctrl(0, ctrl_init);
        target = rng.range(6, 7);
        first = rng.below(SLICE_WORDS);
        coin = rng.chance(50);
        header = rng.word();
        if (coin)
          header = header_beat(target, first);
        send_packet(header, data, 10, 3);
      end else if (choice < 84) begin
        // Words of beats taken just before a core reset may or may not be written, so the
        // random mix resets the core only with the load port quiet; cut packets have their own run.
        if (ctrl_run)
          write_ctrl(0, ctrl_init);
        wait_dma_done();
        wait_core(32);
        core_reset_pulse(rng.range(8, 60));
        ctrl_run = 0;
        wait_core(SETTLE_CYCLES);
        ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
      end else if (choice < 88) begin
        if (!ctrl_init) begin
          clears_optional += clears_required;
          clears_required = 0;
          fabric_reset_assert();
          wait_fabric(rng.range(1, 6));
          fabric_reset_release();
        end
      end else begin
        drain();
        clears_optional = 0;
        check_counters($sformatf("step %0d", step));
        check_status($sformatf("step %0d", step), 0, 0, 1, 0);
        check_ctrl($sformatf("step %0d", step), 0);
      end
      wait_core(rng.range(0, 40));
    end
    drain();
    clears_optional = 0;
    check_counters("at the end");
    check_status("at the end", 0, 0, 1, 0);
  endtask

  // Row with the given block widths in random block positions
  function automatic row_spec row_of_widths(int widths[GROUPS]);
    row_spec row;
    int order[GROUPS];
    row = new();
    foreach (order[g])
      order[g] = g;
    for (int g = GROUPS - 1; g > 0; g--) begin
      int other;
      int kept;
      other = rng.below(g + 1);
      kept = order[g];
      order[g] = order[other];
      order[other] = kept;
    end
    foreach (widths[i]) begin
      int code;
      code = widths[i] == 8 ? 4 : widths[i] == 4 ? 3 : widths[i];
      row.random_block(rng, order[i], code, rng.range(0, 7));
    end
    return row;
  endfunction

  // RUN changes at every phase of a stream of back-to-back packets and of back-to-back flips
  task automatic run_run_phase();
    // block widths of a 48-byte and of a 16-byte row
    int long_widths[5][GROUPS] = '{'{8, 8, 4, 0, 0, 0, 0, 0}, '{8, 4, 4, 4, 0, 0, 0, 0}, '{8, 8, 2, 2, 0, 0, 0, 0},
                                   '{4, 4, 4, 4, 4, 0, 0, 0}, '{8, 4, 4, 2, 1, 1, 0, 0}};
    int short_widths[4][GROUPS] = '{'{4, 0, 0, 0, 0, 0, 0, 0}, '{2, 2, 0, 0, 0, 0, 0, 0}, '{1, 1, 2, 0, 0, 0, 0, 0},
                                    '{1, 1, 1, 1, 0, 0, 0, 0}};
    int start[SLICES];
    int finish[SLICES];
    int target[PHASES];
    int address[PHASES];
    int row_a[PHASES];
    int row_b[PHASES];
    int pointer_phases;
    int load_gap;
    bit stream_phase_seen[PACKET_BEATS];
    bit slot_phase_seen[GROUPS];

    note("place 64 rows in every slice and point every other row at them");
    for (int k = 0; k < SLICES; k++) begin
      start[k] = rng.below(4096);
      finish[k] = place_rows(k, 0, BASE_ROWS, start[k], STYLE_MIXED, 2);
    end
    for (int r = BASE_ROWS; r < ROWS; r++)
      for (int k = 0; k < SLICES; k++)
        source.set_start(r, k, row_start[k][rng.below(BASE_ROWS)]);

    note("give each phase four words: a 48-byte row and a 16-byte row, or eight pointer rows");
    pointer_phases = 0;
    for (int p = 0; p < PHASES; p++) begin
      target[p] = p % 6 == 5 ? TARGET_POINTER : p % 6;
      if (target[p] == TARGET_POINTER) begin
        address[p] = 160 + 4 * pointer_phases;
        row_a[p] = 2 * address[p];
        row_b[p] = 2 * address[p] + 7;
        pointer_phases++;
      end else begin
        int slice;
        row_spec row;
        slice = target[p] == TARGET_ALL ? 0 : target[p];
        address[p] = 1024 + 8 * p;
        row_a[p] = 100 + 2 * p;
        row_b[p] = 101 + 2 * p;
        row = row_of_widths(long_widths[rng.below(5)]);
        place_row(slice, row_a[p], address[p] * WORD_BYTES, row);
        row = row_of_widths(short_widths[rng.below(4)]);
        place_row(slice, row_b[p], address[p] * WORD_BYTES + 48, row);
        if (target[p] == TARGET_ALL)
          for (int k = 1; k < SLICES; k++) begin
            source.set_start(row_a[p], k, address[p] * WORD_BYTES);
            source.set_start(row_b[p], k, address[p] * WORD_BYTES + 48);
          end
      end
    end
    send_pointer_words(0, POINTER_WORDS);
    for (int k = 0; k < SLICES; k++)
      send_slice_bytes(k, start[k], finish[k]);
    for (int p = 0; p < PHASES; p++)
      if (target[p] != TARGET_POINTER)
        send_slice_words(target[p], address[p], 4, 0, 1);
    wait_dma_done();
    wait_core(SETTLE_CYCLES);

    for (int p = 0; p < PHASES; p++) begin
      int slice;
      int beats;
      int flips;
      int written;
      int stream_start;
      slice = target[p] == TARGET_ALL ? 0 : target[p];
      note($sformatf("phase %0d: target %0d, words from %0d", p, target[p], address[p]));

      // a held request leaves the idle load port open
      queue_flip(row_b[p], rng.chance(50));
      for (int i = 0; i < 2 * GROUPS; i++) begin
        @(posedge core_clk);
        if (load_tready !== 1'b1 || flip_ready !== 1'b0)
          report_error($sformatf("request held with RUN = 0: load_tready %b, flip_ready %b", load_tready, flip_ready));
      end

      // back-to-back packets, each with new contents for the same words
      beats = accepted_beats;
      for (int packet = 0; packet < PACKETS; packet++) begin
        if (target[p] == TARGET_POINTER) begin
          for (int r = row_a[p]; r <= row_b[p]; r++)
            for (int k = 0; k < SLICES; k++)
              source.set_start(r, k, row_start[k][rng.below(BASE_ROWS)]);
          send_pointer_words(address[p], PACKET_BEATS - 1, 0, 1);
        end else begin
          refresh_row(slice, row_a[p]);
          refresh_row(slice, row_b[p]);
          send_slice_words(target[p], address[p], PACKET_BEATS - 1, 0, 1);
        end
      end

      // RUN = 1 at phase p of the stream; the first flip reads the word of the last beat
      wait_beats(beats + 1);
      stream_start = cycle;
      wait_core(p);
      flips = accepted_flips;
      write_ctrl(1, 0);
      written = cycle - stream_start;
      stream_phase_seen[written % PACKET_BEATS] = 1;
      wait_accepted(flips + 1, 400);
      note($sformatf("RUN = 1 written %0d cycles into the stream (beat %0d of a packet), first flip %0d cycles after the last beat",
                     written, written % PACKET_BEATS, flip_after_write_gap));
      if (flip_after_write_gap != (target[p] == TARGET_POINTER ? POINTER_WRITE_TO_FLIP_CYCLES : SLICE_WRITE_TO_FLIP_CYCLES))
        report_error($sformatf("first flip %0d cycles after the last beat of a packet cut short by RUN",
                               flip_after_write_gap));
      if (dma_pending.size() == 0)
        report_error("bench sequence: no header waits behind the packet that RUN cut short");

      // RUN = 0 at phase p of the flip slots, with requests held and the next header offered
      if (target[p] == TARGET_POINTER)
        for (int r = row_a[p]; r < row_b[p]; r++)
          queue_flip(r, rng.chance(50));
      else
        queue_flip(row_a[p], rng.chance(50));
      queue_random_flips(8, 0, BASE_ROWS - 1);
      wait_accepted(accepted_flips + 2);
      while (cycle != last_accept + 1)
        @(posedge core_clk);
      wait_core(p);
      load_after_flip_gap = -1;
      beats = accepted_beats;
      flips = last_accept;
      write_ctrl(0, 0);
      written = cycle - flips;
      slot_phase_seen[written % GROUPS] = 1;
      wait_beats(beats + 1, 400);
      load_gap = fixed_latency + GROUPS + 2;
      note($sformatf("RUN = 0 written %0d cycles after a flip (slot phase %0d), header accepted %0d cycles after the last flip",
                     written, written % GROUPS, load_after_flip_gap));
      if (load_after_flip_gap != load_gap)
        report_error($sformatf("the waiting header went in %0d cycles after the last flip, expected %0d",
                               load_after_flip_gap, load_gap));
      if (flip_pending.size() == 0)
        report_error("bench sequence: no request held when the load port opened");
      wait_dma_done();
      write_ctrl(1, 0);
      wait_flips_done();
      set_run(0);
    end

    foreach (stream_phase_seen[i])
      if (!stream_phase_seen[i])
        report_error($sformatf("bench sequence: RUN = 1 never written at beat %0d of a packet", i));
    foreach (slot_phase_seen[i])
      if (!slot_phase_seen[i])
        report_error($sformatf("bench sequence: RUN = 0 never written at cycle %0d of a flip slot", i));

    note("flip every row of every phase and every base row");
    set_run(1);
    for (int p = 0; p < PHASES; p++)
      for (int r = row_a[p]; r <= row_b[p]; r++)
        if (target[p] == TARGET_POINTER || r == row_a[p] || r == row_b[p])
          queue_flip(r, rng.chance(50));
    for (int r = 0; r < BASE_ROWS; r++)
      queue_flip(r, rng.chance(50));
    wait_flips_done();
    wait_quiet();
    check_counters("after the RUN phases");
    check_status("after the RUN phases", 0, 0, 1, 0);
  endtask

  // Power-up from the simulator's start state, with a short core reset and the clocks running
  task automatic power_up_start();
    core_rst_n = 0;
    fabric_rst_n = 0;
    wait_fabric(1);
    fabric_reset_release();
    while (cycle < POWER_UP_RESET_CYCLES)
      @(posedge core_clk);
    #(core_period_ns * rng.range(5, 95) / 100.0);
    core_rst_n = 1;
    note($sformatf("core_rst_n high after %0d core cycles", cycle));
    wait_core(SETTLE_CYCLES);
    check_status("after power-up", 0, 1, 0, 0);
    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
    check_ctrl("after power-up", 0);
    check_counters("after power-up");
  endtask

  // Idle after power-up, then flips from the zeroed fields, a clear and more flips
  task automatic run_power_up();
    int start[SLICES];
    int finish[SLICES];

    note("no command for 64 cycles");
    wait_core(64);
    check_status("idle after power-up", 0, 0, 0, 0);

    note("place 64 rows in every slice");
    for (int k = 0; k < SLICES; k++) begin
      start[k] = rng.below(SLICE_BYTES);
      finish[k] = place_rows(k, 0, 64, start[k], STYLE_MIXED, 2);
    end
    send_pointer_words(0, 32);
    for (int k = 0; k < SLICES; k++)
      send_slice_bytes(k, start[k], finish[k]);
    wait_dma_done();

    note("flips from the fields that the reset cleared");
    set_run(1);
    queue_random_flips(24, 0, 63);
    wait_flips_done();
    request_clear();
    wait_clears_done();
    note("flips after the clear");
    queue_random_flips(24, 0, 63);
    wait_flips_done();
    wait_quiet();
    check_counters("after the flips");
    check_status("after the flips", 0, 0, 1, 0);
  endtask

  // Main

  initial begin : main
    int seed;
    int unsigned salt;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    salt = 0;
    for (int i = 0; i < test_name.len(); i++)
      salt = salt * 31 + test_name[i];
    rng = new(seed ^ salt);
    model = new();
    source = new(rng);
    #(0.01);
    $display("streamer_tb: run %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns", test_name, seed,
             core_period_ns, FABRIC_PERIOD_NS);
    if (test_name == "power_up")
      power_up_start();
    else
      start_up();
    case (test_name)
      "workload": run_workload();
      "rates": run_rates();
      "run_switch": run_run_switch();
      "clear": run_clear();
      "core_reset_load": run_core_reset_load();
      "fabric_reset": run_fabric_reset();
      "core_reset_flip": run_core_reset_flip();
      "limits": run_limits();
      "random": run_random();
      "run_phase": run_run_phase();
      "power_up": run_power_up();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
