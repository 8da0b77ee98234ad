--- a/tb/streamer_tb.sv
+++ b/tb/streamer_tb.sv
@@ -148,17 +148,23 @@
   bit init_written = 0;
   int init_edges = 0;
 
-  // Core clock from +period_ns
+  // Core clock from +period_ns. A slide lengthens one low phase, which moves the core edges
+  // against the fabric's.
+  real core_slide_ns = 0.0;
+
   initial begin : core_clock
     real high_ns;
     real low_ns;
+    real slide_ns;
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = CORE_PERIOD_NS;
     high_ns = $rtoi(core_period_ns * 1000.0 + 0.5) / 2 / 1000.0;
     low_ns = core_period_ns - high_ns;
     core_drive_ns = core_period_ns * 0.15;
     forever begin
-      #(low_ns);
+      slide_ns = core_slide_ns;
+      core_slide_ns = 0.0;
+      #(low_ns + slide_ns);
       core_rise_ns = $realtime;
       core_clk = 1;
       #(high_ns) core_clk = 0;
@@ -273,6 +279,114 @@
     end
   end
 
+  // Short core resets (Core reset). core_rst_n is held low from the minimum of two core cycles to
+  // past three fabric cycles, and a RUN = 1 or a CLEAR is written at offsets from before the fall
+  // to after the rise in quarter core cycles, then every two core cycles from 16 to 26 core cycles
+  // after the fall, where CORE_RESET falls again. The write is followed at once by a STATUS read, whose
+  // CORE_WAS_RESET tells whether the fabric had seen the reset at the edge that took the write.
+  localparam int SHORT_LOW_COUNT = 9;
+  localparam int SHORT_FINE_HALVES = 5;
+  localparam int SHORT_EARLY_QUARTERS = 16;
+  localparam int SHORT_LATE_QUARTERS = 40;
+  localparam int SHORT_AFTER_RISE_QUARTERS = 16;
+  localparam int SHORT_TAIL_FROM_QUARTERS = 64;
+  localparam int SHORT_TAIL_QUARTERS = 104;
+  localparam int SHORT_TAIL_STEP_QUARTERS = 8;
+  localparam int SHORT_ROWS = 32;
+
+  // The bench's clocks are rationally related, so a fabric edge meets only a few core phases.
+  // Each point therefore slides the core clock to put the write's edge at one of these phases.
+  localparam int SHORT_PHASES = 4;
+
+  // Pulses below the minimum, in quarter core cycles, and the positions of their fall
+  localparam int GLITCH_LONGEST_QUARTERS = 7;
+  localparam int GLITCH_POSITIONS = 8;
+
+  // A port that the reset closes: no handshake from edge 4 after the fall, no group from edge 6
+  localparam int RESET_READY_LOW_EDGE = 4;
+  localparam int RESET_FIELD_LOW_EDGE = 6;
+
+  // Bench bounds of the sweep
+  localparam real SHORT_LEAD_NS = 1.0;
+  localparam int SHORT_SLIDE_EDGES = 2;
+  localparam int SHORT_DRAIN_CYCLES = 16;
+  localparam int SHORT_OPEN_LIMIT = 64;
+  localparam int SHORT_STATUS_POLLS = 40;
+  localparam int SHORT_REPORTED = 8;
+
+  // Port activity around one reset. Edge 1 is the first core edge that samples core_rst_n low;
+  // edges after the rise count from the first that samples it high again.
+  bit watch_on = 0;
+  int watch_edge = 0;
+  int watch_fall = -1;
+  int watch_rise = -1;
+  int watch_ready_edges = 0;
+  int watch_accepts = 0;
+  int watch_first_ready = 0;
+  int watch_groups = 0;
+  int watch_zero_groups = 0;
+  int watch_first_group = 0;
+  int watch_last_group = 0;
+  int watch_tready_low = 0;
+  int watch_tready_rise = 0;
+
+  // Failing points by what failed: came back running, cleared after the reset, load port late,
+  // taken by one domain alone, and the rest
+  localparam int SHORT_RUNNING = 0;
+  localparam int SHORT_CLEARED = 1;
+  localparam int SHORT_LOAD_LATE = 2;
+  localparam int SHORT_ONE_DOMAIN = 3;
+  localparam int SHORT_OTHER = 4;
+
+  int short_failures = 0;
+  int short_failure_kinds[5] = '{0, 0, 0, 0, 0};
+
+  function automatic void watch_start();
+    watch_edge = 0;
+    watch_fall = -1;
+    watch_rise = -1;
+    watch_ready_edges = 0;
+    watch_accepts = 0;
+    watch_groups = 0;
+    watch_zero_groups = 0;
+    watch_tready_low = 0;
+    watch_tready_rise = 0;
+    watch_on = 1;
+  endfunction
+
+  always @(posedge core_clk) begin : short_reset_watch
+    int since_fall;
+    int since_rise;
+    if (watch_on) begin
+      watch_edge++;
+      if (watch_fall < 0 && core_rst_n !== 1'b1)
+        watch_fall = watch_edge;
+      else if (watch_fall >= 0 && watch_rise < 0 && core_rst_n === 1'b1)
+        watch_rise = watch_edge;
+      since_fall = watch_fall < 0 ? 0 : watch_edge - watch_fall + 1;
+      since_rise = watch_rise < 0 ? 0 : watch_edge - watch_rise + 1;
+      if (load_tready !== 1'b1)
+        watch_tready_low++;
+      else if (watch_rise >= 0 && watch_tready_rise == 0)
+        watch_tready_rise = since_rise;
+      if (since_fall >= RESET_READY_LOW_EDGE && flip_ready === 1'b1) begin
+        if (watch_ready_edges == 0)
+          watch_first_ready = since_rise;
+        watch_ready_edges++;
+        if (flip_valid === 1'b1)
+          watch_accepts++;
+      end
+      if (since_fall >= RESET_FIELD_LOW_EDGE && field_valid === 1'b1) begin
+        if (watch_groups == 0)
+          watch_first_group = since_rise;
+        watch_last_group = since_rise;
+        watch_groups++;
+        if (field_data === '0)
+          watch_zero_groups++;
+      end
+    end
+  end
+
   // Monitor of the core side: handshakes, field stream, resets
 
   typedef struct {
@@ -515,11 +629,13 @@
         first_accept_after_reset = -1;
         first_beat_after_reset = -1;
       end
-      if (cycle - reset_rise < RESET_SYNC_STAGES + RESET_STRETCH_CYCLES) begin
+      // A pulse that only one edge sampled leaves the handshakes free until edge 3 after the fall
+      if (cycle - reset_rise < RESET_SYNC_STAGES + RESET_STRETCH_CYCLES && cycle - reset_fall >= RESET_SYNC_STAGES) begin
         if (flip_ready !== 1'b0 || load_tready !== 1'b0 || field_valid !== 1'b0)
           report_error($sformatf("%0d cycles after core_rst_n rose: flip_ready %b, load_tready %b, field_valid %b",
                                  cycle - reset_rise, flip_ready, load_tready, field_valid));
-      end else if (cycle - reset_rise + 1 < RESET_FIRST_BEAT_EDGE && (flip_ready !== 1'b0 || load_tready !== 1'b0)) begin
+      end else if (cycle - reset_rise + 1 < RESET_FIRST_BEAT_EDGE && cycle - reset_fall >= RESET_SYNC_STAGES
+                   && (flip_ready !== 1'b0 || load_tready !== 1'b0)) begin
         report_error($sformatf("edge %0d after core_rst_n rose: flip_ready %b, load_tready %b", cycle - reset_rise + 1,
                                flip_ready, load_tready));
       end
@@ -528,7 +644,7 @@
                                flip_ready, load_tready, field_valid));
       if (load_tready === 1'b1 && first_tready_after_reset < 0)
         first_tready_after_reset = cycle - reset_rise;
-      if (cycle - reset_rise + 1 == RESET_READY_EDGE && first_tready_after_reset < 0)
+      if (cycle - reset_rise + 1 == RESET_READY_EDGE && first_tready_after_reset < 0 && !watch_on)
         report_error($sformatf("load_tready is still 0 at edge %0d after core_rst_n rose", RESET_READY_EDGE));
 
       // the two ports change over with an edge at which both readies are 0
@@ -2157,6 +2273,624 @@
     check_status("after the counter read sweeps", 0, 0, 1, 0);
   endtask
 
+  // Move a time later, in steps of the clearance, until it is clear of both clocks' edges
+  function automatic real clear_of_edges(real t, real fabric_known);
+    for (int i = 0; i < 10; i++)
+      if (edge_distance(core_rise_ns, core_period_ns, t) < EDGE_CLEARANCE_NS
+          || edge_distance(fabric_known, FABRIC_PERIOD_NS, t) < EDGE_CLEARANCE_NS)
+        t += EDGE_CLEARANCE_NS;
+    return t;
+  endfunction
+
+  // Report the first failing points as errors and list the rest, so that the sweep runs to its end
+  function automatic void short_fail(int kind, string text);
+    short_failures++;
+    short_failure_kinds[kind]++;
+    if (short_failures <= SHORT_REPORTED)
+      report_error(text);
+    else
+      $display("short_reset FAIL %0.3f ns: %s", $realtime, text);
+  endfunction
+
+  // Write CTRL and read STATUS in the next transfer, with no idle cycle between them. The read
+  // shows the registers as the write's edge left them.
+  task automatic write_ctrl_read_status(logic [31:0] data, output logic [31:0] status);
+    ahb_hsel = 1;
+    ahb_haddr = REG_CTRL;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1;
+    ahb_hsize = 3'b010;
+    @(posedge fabric_clk);
+    if (ahb_hreadyout !== 1'b1)
+      report_error("AHB: hreadyout low at the address phase of a CTRL write");
+    #(fabric_drive_ns);
+    ahb_hwdata = data;
+    ahb_haddr = REG_STATUS;
+    ahb_hwrite = 0;
+    @(posedge fabric_clk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      report_error($sformatf("AHB: CTRL write ends with hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
+    #(fabric_drive_ns);
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = 32'h0;
+    @(posedge fabric_clk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      report_error($sformatf("AHB: STATUS read ends with hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
+    status = ahb_hrdata;
+  endtask
+
+  task automatic wait_load_open();
+    for (int i = 0; i < SHORT_OPEN_LIMIT && load_tready !== 1'b1; i++)
+      @(posedge core_clk);
+    if (load_tready !== 1'b1)
+      report_error("bench sequence: the load port is not open before a short reset");
+  endtask
+
+  // Hold one request at the flip port
+  task automatic hold_flip_request();
+    int index;
+    bit dir;
+    index = rng.below(SHORT_ROWS);
+    dir = rng.chance(50);
+    if (flip_pending.size() == 0)
+      queue_flip(index, dir);
+  endtask
+
+  // Wait until the fabric has seen the reset and its end, then let a clear issued late leave
+  task automatic wait_reset_seen(string point, output logic [31:0] status);
+    bit done;
+    done = 0;
+    wait_core(RESET_READY_EDGE + 2);
+    for (int i = 0; i < SHORT_STATUS_POLLS && !done; i++) begin
+      ahb_read(REG_STATUS, status);
+      done = status[STATUS_CORE_WAS_RESET] === 1'b1 && status[STATUS_CORE_RESET] === 1'b0;
+    end
+    if (!done)
+      short_fail(SHORT_OTHER, $sformatf("%s: STATUS reads %h after the reset, CORE_WAS_RESET never reads 1 with CORE_RESET 0",
+                           point, status));
+    wait_core(SHORT_DRAIN_CYCLES);
+  endtask
+
+  // Write RUN = 1, which must open the flip port and take the held request, then stop again
+  task automatic reopen_after_reset(string point);
+    int flips;
+    hold_flip_request();
+    flips = accepted_flips;
+    write_ctrl(1, 0);
+    for (int i = 0; i < SHORT_OPEN_LIMIT && accepted_flips == flips; i++)
+      @(posedge core_clk);
+    if (accepted_flips == flips) begin
+      report_error($sformatf("%s: the flip port does not open on RUN = 1 written after the reset", point));
+      finish_bench();
+    end
+    wait_flips_done();
+    write_ctrl(0, 0);
+    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
+  endtask
+
+  // Judge the edge after the rise at which the stopped core opens its load port again
+  function automatic int load_ready_edge(string point);
+    if (watch_tready_rise == 0)
+      short_fail(SHORT_LOAD_LATE, $sformatf("%s: load_tready stays 0 after the reset", point));
+    else if (watch_tready_rise > RESET_READY_EDGE)
+      short_fail(SHORT_LOAD_LATE, $sformatf("%s: load_tready is 1 from edge %0d after core_rst_n rose, at edge %0d at the latest with RUN = 0",
+                           point, watch_tready_rise, RESET_READY_EDGE));
+    return watch_tready_rise;
+  endfunction
+
+  // One point: a RUN = 1 or a CLEAR written at an offset from the fall of a reset of a low time,
+  // judged against the fabric's view at the write (0 before the fabric saw the reset, 1 while
+  // CORE_RESET read 1, 2 after it fell again)
+  task automatic short_reset_point(bit clear, int halves, int quarters, int phase, output int view, output bit failed,
+                                   output int ready_edge);
+    real low;
+    real offset;
+    real start;
+    real write_edge;
+    real fall;
+    real rise;
+    real skew;
+    real slide;
+    int lead;
+    int errors_before;
+    logic [31:0] status;
+    logic [31:0] ctrl;
+    bit taken_late;
+    string point;
+    string written;
+
+    low = halves * core_period_ns / 2.0;
+    offset = quarters * core_period_ns / 4.0;
+    errors_before = short_failures;
+    wait_load_open();
+    hold_flip_request();
+    clears_required = 0;
+    clears_optional = clear;
+
+    // Place the write's last edge, slide the core clock to give it its phase, and place the reset
+    @(posedge fabric_clk);
+    start = $realtime + SHORT_SLIDE_EDGES * FABRIC_PERIOD_NS;
+    lead = 2;
+    while (lead * FABRIC_PERIOD_NS - offset < SHORT_LEAD_NS)
+      lead++;
+    write_edge = start + lead * FABRIC_PERIOD_NS;
+    skew = (phase + 0.5) * core_period_ns / SHORT_PHASES;
+    slide = write_edge - core_rise_ns - skew;
+    slide = slide - core_period_ns * $floor(slide / core_period_ns);
+    core_slide_ns = $rtoi(slide * 1000.0 + 0.5) / 1000.0;
+    repeat (SHORT_SLIDE_EDGES)
+      @(posedge fabric_clk);
+    if (edge_distance(core_rise_ns + skew, core_period_ns, write_edge) > TIME_MARGIN_NS + 0.001)
+      report_error($sformatf("bench sequence: the slide of the core clock misses the write's phase by %0.3f ns",
+                             edge_distance(core_rise_ns + skew, core_period_ns, write_edge)));
+    fall = clear_of_edges(write_edge - offset, write_edge);
+    rise = clear_of_edges(fall + low, write_edge);
+    watch_start();
+    fork
+      begin
+        repeat (lead - 2)
+          @(posedge fabric_clk);
+        #(fabric_drive_ns);
+        write_ctrl_read_status({29'b0, clear, 1'b0, !clear}, status);
+      end
+      begin
+        #(fall - $realtime);
+        core_rst_n = 0;
+        #(rise - $realtime);
+        core_rst_n = 1;
+      end
+      // Hold a request through the reset, and let the monitor take a clear after it
+      begin
+        #(fall - $realtime);
+        repeat (RESET_READY_LOW_EDGE - 1)
+          @(posedge core_clk);
+        #(core_drive_ns);
+        hold_flip_request();
+        clears_optional = clear;
+      end
+    join
+    view = status[STATUS_CORE_WAS_RESET] !== 1'b1 ? 0 : status[STATUS_CORE_RESET] === 1'b1 ? 1 : 2;
+    written = view == 0 ? "before the fabric saw the reset" : view == 1 ? "while CORE_RESET read 1" : "after CORE_RESET fell";
+    point = $sformatf("reset of %0.2f core cycles (%0.3f ns), %s written %s ns from the fall, %s",
+                      (rise - fall) / core_period_ns, rise - fall, clear ? "CLEAR" : "RUN = 1",
+                      signed_text(write_edge - fall, 3), written);
+
+    wait_reset_seen(point, status);
+    ahb_read(REG_CTRL, ctrl);
+    ahb_read(REG_STATUS, status);
+    watch_on = 0;
+
+    // A write that the fabric took after the end of the reset acts as usual
+    taken_late = view == 2 && ctrl[CTRL_RUN] === 1'b1;
+    if (!clear && ctrl[CTRL_RUN] !== 1'b0 && view != 2)
+      short_fail(SHORT_RUNNING, $sformatf("%s: CTRL.RUN reads %b once the fabric saw the reset", point, ctrl[CTRL_RUN]));
+    if (watch_ready_edges != 0 && !taken_late)
+      short_fail(SHORT_RUNNING, $sformatf("%s: the core does not come back stopped, flip_ready is 1 from edge %0d after core_rst_n rose for %0d cycles and takes %0d flips",
+                           point, watch_first_ready, watch_ready_edges, watch_accepts));
+    if (clear && watch_groups != 0 && view != 2)
+      short_fail(SHORT_CLEARED, $sformatf("%s: the clear runs after the reset, %0d groups (%0d zeroed) leave at edges %0d to %0d after core_rst_n rose",
+                           point, watch_groups, watch_zero_groups, watch_first_group, watch_last_group));
+    else if (clear && watch_groups != 0 && watch_zero_groups != GROUPS)
+      short_fail(SHORT_CLEARED, $sformatf("%s: %0d groups leave after the reset, %0d of them zeroed", point, watch_groups,
+                           watch_zero_groups));
+    else if (!clear && watch_groups != 0 && watch_accepts == 0)
+      short_fail(SHORT_OTHER, $sformatf("%s: %0d groups leave after the reset without an accepted flip", point, watch_groups));
+    if (ctrl[CTRL_CLEAR] !== 1'b0)
+      short_fail(SHORT_CLEARED, $sformatf("%s: CTRL.CLEAR reads 1 after the reset", point));
+    if (status[STATUS_RUNNING] !== taken_late)
+      short_fail(SHORT_RUNNING, $sformatf("%s: STATUS.RUNNING reads %b after the reset with CTRL.RUN %b", point,
+                           status[STATUS_RUNNING], ctrl[CTRL_RUN]));
+    ready_edge = taken_late || watch_groups != 0 ? 0 : load_ready_edge(point);
+    failed = short_failures != errors_before;
+    note($sformatf("short_reset %s: %s, load_tready 1 from edge %0d after the rise", failed ? "FAIL" : "pass", point,
+                   watch_tready_rise));
+    clears_optional = 0;
+    reopen_after_reset(point);
+  endtask
+
+  // A pulse below the minimum is a reset of both domains or of neither. The core shows that it took
+  // one by closing its idle load port, the fabric by CORE_WAS_RESET.
+  task automatic glitch_point(int quarters, int position, output bit core_saw);
+    real start;
+    real fall;
+    real rise;
+    logic [31:0] status;
+    bit fabric_saw;
+    bit done;
+    string point;
+
+    wait_load_open();
+    hold_flip_request();
+    @(posedge fabric_clk);
+    start = $realtime;
+    fall = clear_of_edges(start + FABRIC_PERIOD_NS - core_period_ns + position * core_period_ns / 4.0, start);
+    rise = clear_of_edges(fall + quarters * core_period_ns / 4.0, start);
+    watch_start();
+    #(fall - $realtime);
+    core_rst_n = 0;
+    #(rise - $realtime);
+    core_rst_n = 1;
+    wait_core(2 * RESET_READY_EDGE);
+    done = 0;
+    for (int i = 0; i < SHORT_STATUS_POLLS && !done; i++) begin
+      ahb_read(REG_STATUS, status);
+      done = status[STATUS_CORE_RESET] === 1'b0;
+    end
+    watch_on = 0;
+    core_saw = watch_tready_low != 0;
+    fabric_saw = status[STATUS_CORE_WAS_RESET] === 1'b1;
+    point = $sformatf("pulse of %0.2f core cycles (%0.3f ns) falling %0.3f ns after a fabric edge",
+                      (rise - fall) / core_period_ns, rise - fall, fall - start);
+    note($sformatf("glitch %s: %s, load_tready low at %0d edges, CORE_WAS_RESET %b", core_saw == fabric_saw ? "pass" : "FAIL",
+                   point, watch_tready_low, status[STATUS_CORE_WAS_RESET]));
+    if (!done)
+      short_fail(SHORT_OTHER, $sformatf("%s: STATUS.CORE_RESET never reads 0", point));
+    else if (core_saw && !fabric_saw)
+      short_fail(SHORT_ONE_DOMAIN, $sformatf("%s: the core takes it as a reset and the fabric does not (CORE_WAS_RESET 0)", point));
+    else if (!core_saw && fabric_saw)
+      short_fail(SHORT_ONE_DOMAIN, $sformatf("%s: the fabric takes it as a reset and the core does not (load_tready stays 1)", point));
+    if (core_saw && watch_rise >= 0)
+      void'(load_ready_edge(point));
+    reopen_after_reset(point);
+  endtask
+
+  task automatic run_short_reset();
+    int start[SLICES];
+    int finish[SLICES];
+    int lows[SHORT_LOW_COUNT];
+    int points[2][SHORT_LOW_COUNT];
+    int failed_points[2][SHORT_LOW_COUNT];
+    int views[2][SHORT_LOW_COUNT][3];
+    int latest_ready[2][SHORT_LOW_COUNT];
+    int before_after_rise[2];
+    int glitches;
+    int glitches_taken;
+    int total;
+    real sweep_start;
+
+    note("place 32 rows in every slice");
+    for (int k = 0; k < SLICES; k++) begin
+      start[k] = rng.below(SLICE_BYTES);
+      finish[k] = place_rows(k, 0, SHORT_ROWS, start[k], STYLE_MIXED, 2);
+    end
+    send_pointer_words(0, SHORT_ROWS / 2);
+    for (int k = 0; k < SLICES; k++)
+      send_slice_bytes(k, start[k], finish[k]);
+    wait_dma_done();
+    wait_core(SETTLE_CYCLES);
+
+    // Low times in half core cycles
+    lows = '{4, 5, 6, 7, 8, 10, 12, 14, 16};
+    sweep_start = $realtime;
+    total = 0;
+    foreach (before_after_rise[kind])
+      before_after_rise[kind] = 0;
+    for (int kind = 0; kind < 2; kind++)
+      for (int i = 0; i < SHORT_LOW_COUNT; i++) begin
+        int last;
+        points[kind][i] = 0;
+        failed_points[kind][i] = 0;
+        latest_ready[kind][i] = 0;
+        for (int v = 0; v < 3; v++)
+          views[kind][i][v] = 0;
+        last = 2 * lows[i] + SHORT_AFTER_RISE_QUARTERS;
+        if (last < SHORT_LATE_QUARTERS)
+          last = SHORT_LATE_QUARTERS;
+        note($sformatf("short_reset: %s, core_rst_n low for %0.1f core cycles (%0.3f ns), written from %0d to %0d quarter cycles after the fall, and from %0d to %0d in steps of %0d",
+                       kind ? "CLEAR" : "RUN = 1", lows[i] / 2.0, lows[i] * core_period_ns / 2.0,
+                       -SHORT_EARLY_QUARTERS, last, SHORT_TAIL_FROM_QUARTERS, SHORT_TAIL_QUARTERS,
+                       SHORT_TAIL_STEP_QUARTERS));
+        note($sformatf("short_reset: steps of %s core cycle, %0d phases of the write's edge against the core clock",
+                       lows[i] > SHORT_FINE_HALVES ? "half a" : "a quarter", lows[i] > SHORT_FINE_HALVES ? 1 : SHORT_PHASES));
+        // Every phase at the shortest lows, one phase in turn at the others
+        for (int quarters = -SHORT_EARLY_QUARTERS; quarters <= SHORT_TAIL_QUARTERS;
+             quarters += quarters >= last ? (quarters < SHORT_TAIL_FROM_QUARTERS ? SHORT_TAIL_FROM_QUARTERS - quarters
+                                                                           : SHORT_TAIL_STEP_QUARTERS)
+                                          : quarters < 0 || lows[i] > SHORT_FINE_HALVES ? 2 : 1) begin
+          int phases;
+          phases = quarters >= 0 && quarters <= last && lows[i] <= SHORT_FINE_HALVES ? SHORT_PHASES : 1;
+          for (int p = 0; p < phases; p++) begin
+            int view;
+            bit failed;
+            int ready_edge;
+            short_reset_point(kind, lows[i], quarters, phases == 1 ? total % SHORT_PHASES : p, view, failed,
+                              ready_edge);
+            if (ready_edge > latest_ready[kind][i])
+              latest_ready[kind][i] = ready_edge;
+            points[kind][i]++;
+            failed_points[kind][i] += failed;
+            views[kind][i][view]++;
+            if (view == 0 && quarters > 2 * lows[i])
+              before_after_rise[kind] += i == 0;
+            total++;
+          end
+        end
+      end
+
+    note($sformatf("glitches: pulses of 1 to %0d quarter core cycles at %0d positions", GLITCH_LONGEST_QUARTERS,
+                   GLITCH_POSITIONS));
+    glitches = 0;
+    glitches_taken = 0;
+    for (int quarters = 1; quarters <= GLITCH_LONGEST_QUARTERS; quarters++)
+      for (int position = 0; position < GLITCH_POSITIONS; position++) begin
+        bit taken;
+        glitch_point(quarters, position, taken);
+        glitches++;
+        glitches_taken += taken;
+      end
+
+    // Summary: one line for each write and low time
+    for (int kind = 0; kind < 2; kind++)
+      for (int i = 0; i < SHORT_LOW_COUNT; i++)
+        note($sformatf("short_reset summary: %s low %0.1f cycles (%0.3f ns): %0d points, %0d before the fabric saw the reset, %0d while CORE_RESET read 1, %0d after, load_tready by edge %0d, %0d failed",
+                       kind ? "CLEAR" : "RUN = 1", lows[i] / 2.0, lows[i] * core_period_ns / 2.0, points[kind][i],
+                       views[kind][i][0], views[kind][i][1], views[kind][i][2], latest_ready[kind][i],
+                       failed_points[kind][i]));
+    note($sformatf("short_reset summary: %0d points and %0d pulses below the minimum (%0d taken as resets) in %0.1f ns, %0d failed",
+                   total, glitches, glitches_taken, $realtime - sweep_start, short_failures));
+    note($sformatf("short_reset summary: failed points: %0d come back running, %0d run a clear after the reset, %0d open the load port late, %0d are taken by one domain alone, %0d other",
+                   short_failure_kinds[SHORT_RUNNING], short_failure_kinds[SHORT_CLEARED],
+                   short_failure_kinds[SHORT_LOAD_LATE], short_failure_kinds[SHORT_ONE_DOMAIN],
+                   short_failure_kinds[SHORT_OTHER]));
+    if (short_failures > SHORT_REPORTED)
+      report_error($sformatf("short_reset: %0d failing points in all, the first %0d reported above", short_failures,
+                             SHORT_REPORTED));
+
+    // The sweep must reach the window where the fabric has not yet seen a reset that has ended, and
+    // at every low time the writes taken after CORE_RESET has fallen again
+    for (int kind = 0; kind < 2; kind++)
+      for (int i = 0; i < SHORT_LOW_COUNT; i++)
+        if (views[kind][i][2] == 0)
+          report_error($sformatf("bench sequence: no %s written after CORE_RESET fell again at a low time of %0.1f core cycles",
+                                 kind ? "CLEAR" : "RUN = 1", lows[i] / 2.0));
+    for (int kind = 0; kind < 2; kind++)
+      if (before_after_rise[kind] == 0)
+        report_error($sformatf("bench sequence: no %s written after the rise of the shortest reset and before the fabric saw it",
+                               kind ? "CLEAR" : "RUN = 1"));
+    if (glitches_taken == 0 || glitches_taken == glitches)
+      report_error($sformatf("bench sequence: %0d of %0d pulses below the minimum are taken as resets", glitches_taken,
+                             glitches));
+
+    set_run(1);
+    queue_random_flips(6, 0, SHORT_ROWS - 1);
+    wait_quiet();
+    check_counters("after the short resets");
+    check_status("after the short resets", 0, 0, 1, 0);
+  endtask
+
+  // Overlapping resets (Control registers, Fabric reset, Core reset). A fabric reset leaves the
+  // fields and counters alone, so CORE_WAS_RESET is all that tells software of a core reset around
+  // it: once STATUS.CORE_RESET has been 1 at a fabric edge, inside the fabric reset or before it,
+  // CORE_WAS_RESET reads 1 after the fabric reset until a write of 1 clears it. A fabric reset that
+  // begins after CORE_RESET has fallen returns it to 0. Each case first lets 20 flips in, stops,
+  // clears CORE_WAS_RESET and holds a flip request, which a core that comes back running would take.
+  // The monitors take these cases as they are: the core side follows core_rst_n alone, whose pulses
+  // here keep to the minimum, and the AHB master and the fabric monitor skip the fabric reset, in
+  // which no transfer is started.
+  localparam int OVERLAP_ROWS = 16;
+  localparam int OVERLAP_FLIPS = 20;
+  localparam int OVERLAP_FABRIC_CYCLES = 40;
+  localparam int OVERLAP_CORE_DELAY_CYCLES = 3;
+  localparam real OVERLAP_EXTRA_NS = 0.040;
+  localparam int OVERLAP_READ_CYCLES = 6;
+  localparam int OVERLAP_HOLD_CYCLES = 2;
+  localparam int OVERLAP_TRIES = 8;
+
+  // Step 1: 20 flips accepted, RUN = 0, the fields not zero, CORE_WAS_RESET cleared, a request held
+  task automatic overlap_prepare(string label);
+    int flips;
+    bit fields_set;
+    logic [31:0] value;
+    note($sformatf("overlapping resets, %s", label));
+    flips = accepted_flips;
+    set_run(1);
+    queue_random_flips(OVERLAP_FLIPS, 0, OVERLAP_ROWS - 1);
+    wait_flips_done();
+    set_run(0);
+    wait_quiet();
+    if (accepted_flips - flips != OVERLAP_FLIPS)
+      report_error($sformatf("bench sequence: %s: %0d flips accepted before the resets, expected %0d", label,
+                             accepted_flips - flips, OVERLAP_FLIPS));
+    ahb_read(REG_FLIP_COUNT, value);
+    note($sformatf("%s: FLIP_COUNT reads %0d before the resets", label, value));
+    if (value !== model.flip_count || value < OVERLAP_FLIPS)
+      report_error($sformatf("%s: FLIP_COUNT reads %0d before the resets, expected %0d", label, value,
+                             model.flip_count));
+    fields_set = 0;
+    foreach (model.field[k, f])
+      if (model.field[k][f] != 0)
+        fields_set = 1;
+    if (!fields_set)
+      report_error($sformatf("bench sequence: %s: the fields are zero before the resets", label));
+    ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
+    check_status({label, ": before the resets"}, 0, 0, 0, 0);
+    queue_flip(rng.below(OVERLAP_ROWS), rng.chance(50));
+    expect_no_accept = 1;
+  endtask
+
+  // Place a core reset of a low time after a time, its fall a lead before a core edge, so that the
+  // number of edges that sample it low is known, with both changes clear of both clocks' edges
+  function automatic void overlap_place(real after, real low, real lead, real fabric_known, output real fall,
+                                        output real rise);
+    real first_edge;
+    first_edge = edge_from(core_rise_ns, core_period_ns, after + lead, 0);
+    for (int i = 0; i < OVERLAP_TRIES; i++) begin
+      fall = first_edge + i * core_period_ns - lead;
+      rise = fall + low;
+      if (edge_distance(fabric_known, FABRIC_PERIOD_NS, fall) >= EDGE_CLEARANCE_NS
+          && edge_distance(fabric_known, FABRIC_PERIOD_NS, rise) >= EDGE_CLEARANCE_NS
+          && edge_distance(core_rise_ns, core_period_ns, rise) >= EDGE_CLEARANCE_NS)
+        return;
+    end
+    report_error("bench sequence: no place for the core reset clear of the clock edges");
+  endfunction
+
+  // Step 5: STATUS and the counters six fabric cycles after the release, CORE_WAS_RESET kept until a
+  // write of 1, then RUN = 1, which must take the held request and flip from zeroed fields
+  task automatic overlap_judge(string label, bit was_reset);
+    logic [31:0] value;
+    int flips;
+    wait_fabric(OVERLAP_READ_CYCLES - 1);
+    ahb_read(REG_STATUS, value);
+    note($sformatf("%s: STATUS reads %h %0d fabric cycles after fabric_rst_n rose", label, value, OVERLAP_READ_CYCLES));
+    if (value[STATUS_CORE_WAS_RESET] !== was_reset)
+      report_error($sformatf("%s: STATUS reads %h after the fabric reset, CORE_WAS_RESET %b, expected %0d", label, value,
+                             value[STATUS_CORE_WAS_RESET], was_reset));
+    if (value[STATUS_CORE_RESET] !== 1'b0 || value[STATUS_RUNNING] !== 1'b0 || value[STATUS_BUSY] !== 1'b0)
+      report_error($sformatf("%s: STATUS reads %h after the fabric reset, CORE_RESET, RUNNING and BUSY must be 0", label,
+                             value));
+    check_counters({label, ": after the fabric reset"});
+    check_status({label, ": second read"}, 0, was_reset, 0, 0);
+    if (was_reset) begin
+      ahb_write(REG_STATUS, 32'h0);
+      check_status({label, ": after writing 0 to STATUS"}, 0, 1, 0, 0);
+      ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
+      check_status({label, ": after clearing CORE_WAS_RESET"}, 0, 0, 0, 0);
+    end
+    check_ctrl({label, ": after the resets"}, 0);
+    expect_no_accept = 0;
+    if (flip_pending.size() == 0)
+      report_error($sformatf("bench sequence: %s: no request held after the resets", label));
+    flips = accepted_flips;
+    write_ctrl(1, 0);
+    wait_accepted(flips + 1, 200);
+    queue_random_flips(3, 0, OVERLAP_ROWS - 1);
+    wait_flips_done();
+    set_run(0);
+    wait_quiet();
+    check_counters({label, ": after the flips behind the resets"});
+    check_status({label, ": after the flips behind the resets"}, 0, 0, 0, 0);
+  endtask
+
+  // The case: a core reset of two core cycles and 40 ps, three fabric cycles into a fabric reset of
+  // 40 cycles, sampled low at two or three core edges
+  task automatic overlap_inside(string label, int edges);
+    real fabric_known;
+    real fabric_fall;
+    real fall;
+    real rise;
+    @(posedge fabric_clk);
+    fabric_known = $realtime;
+    fabric_reset_assert();
+    fabric_fall = $realtime;
+    overlap_place(fabric_fall + OVERLAP_CORE_DELAY_CYCLES * FABRIC_PERIOD_NS, 2 * core_period_ns + OVERLAP_EXTRA_NS,
+                  edges == 3 ? 2 * EDGE_CLEARANCE_NS : 0.3 * core_period_ns, fabric_known, fall, rise);
+    fork
+      begin
+        #(fall - $realtime);
+        core_rst_n = 0;
+        #(rise - $realtime);
+        core_rst_n = 1;
+      end
+      begin
+        wait_fabric(OVERLAP_FABRIC_CYCLES - 1);
+        fabric_reset_release();
+      end
+    join
+    note($sformatf("%s: core_rst_n low for %0.3f ns from %0.3f ns after fabric_rst_n fell, sampled low at %0d core edges, fabric_rst_n released %0.3f ns after core_rst_n rose",
+                   label, rise - fall, fall - fabric_fall, reset_rise - reset_fall, $realtime - rise));
+    if (reset_rise - reset_fall != edges)
+      report_error($sformatf("bench sequence: %s: core_rst_n sampled low at %0d core edges", label,
+                             reset_rise - reset_fall));
+  endtask
+
+  // The core's request stands when the fabric reset begins and drops inside it: core_rst_n falls,
+  // fabric_rst_n falls once CORE_RESET has read 1, core_rst_n rises two fabric cycles later
+  task automatic overlap_across(string label);
+    real fabric_known;
+    real rise;
+    @(posedge core_clk);
+    #(core_period_ns * rng.range(5, 95) / 100.0);
+    core_rst_n = 0;
+    wait_core_reset_status(1);
+    fabric_reset_assert();
+    fork
+      begin
+        wait_fabric(OVERLAP_HOLD_CYCLES);
+        fabric_known = $realtime;
+        rise = clear_of_edges($realtime + core_period_ns * rng.range(5, 95) / 100.0, fabric_known);
+        #(rise - $realtime);
+        core_rst_n = 1;
+      end
+      begin
+        wait_fabric(OVERLAP_FABRIC_CYCLES - 1);
+        fabric_reset_release();
+      end
+    join
+    note($sformatf("%s: core_rst_n low for %0d core edges, fabric_rst_n released %0.3f ns after core_rst_n rose", label,
+                   reset_rise - reset_fall, $realtime - rise));
+  endtask
+
+  // The control: a fabric reset that begins once CORE_RESET has been seen to fall returns
+  // CORE_WAS_RESET to 0 (Fabric reset alone, STATUS)
+  task automatic overlap_after(string label);
+    real fabric_known;
+    real fall;
+    real rise;
+    @(posedge fabric_clk);
+    fabric_known = $realtime;
+    overlap_place($realtime + FABRIC_PERIOD_NS, 2 * core_period_ns + OVERLAP_EXTRA_NS, 2 * EDGE_CLEARANCE_NS, fabric_known,
+                  fall, rise);
+    #(fall - $realtime);
+    core_rst_n = 0;
+    #(rise - $realtime);
+    core_rst_n = 1;
+    wait_core(RESET_READY_EDGE);
+    wait_core_reset_status(0);
+    check_status({label, ": CORE_RESET seen to fall"}, 0, 1, 0, 0);
+    fabric_reset_assert();
+    wait_fabric(OVERLAP_FABRIC_CYCLES - 1);
+    fabric_reset_release();
+  endtask
+
+  // Run one case from its preparation to its judgement. Each task has one call site, because the
+  // sign-off simulator inlines a task at every call into the bench's initial process, whose
+  // compile in the coverage build otherwise ran out of time.
+  typedef enum {OVERLAP_INSIDE_3, OVERLAP_INSIDE_2, OVERLAP_ACROSS, OVERLAP_AFTER} overlap_case_t;
+
+  task automatic overlap_case(overlap_case_t kind);
+    string label;
+    case (kind)
+      OVERLAP_INSIDE_3: label = "core reset sampled at 3 core edges inside a fabric reset";
+      OVERLAP_INSIDE_2: label = "core reset sampled at 2 core edges inside a fabric reset";
+      OVERLAP_ACROSS:   label = "core reset request raised before a fabric reset and dropped inside it";
+      default:          label = "fabric reset after CORE_RESET fell";
+    endcase
+    overlap_prepare(label);
+    case (kind)
+      OVERLAP_INSIDE_3, OVERLAP_INSIDE_2: overlap_inside(label, kind == OVERLAP_INSIDE_3 ? 3 : 2);
+      OVERLAP_ACROSS:                     overlap_across(label);
+      default:                            overlap_after(label);
+    endcase
+    overlap_judge(label, kind != OVERLAP_AFTER);
+  endtask
+
+  task automatic run_overlapping_resets();
+    int start[SLICES];
+    int finish[SLICES];
+    if (ctrl_run)
+      set_run(0);
+    wait_quiet();
+    note("overlapping resets: place 16 rows in every slice");
+    for (int k = 0; k < SLICES; k++) begin
+      start[k] = rng.below(SLICE_BYTES);
+      finish[k] = place_rows(k, 0, OVERLAP_ROWS, start[k], STYLE_MIXED, 2);
+    end
+    send_pointer_words(0, OVERLAP_ROWS / 2);
+    for (int k = 0; k < SLICES; k++)
+      send_slice_bytes(k, start[k], finish[k]);
+    wait_dma_done();
+    wait_core(SETTLE_CYCLES);
+    for (int kind = OVERLAP_INSIDE_3; kind <= OVERLAP_AFTER; kind++)
+      overlap_case(overlap_case_t'(kind));
+    set_run(1);
+    queue_random_flips(6, 0, OVERLAP_ROWS - 1);
+    wait_quiet();
+    check_counters("after the overlapping resets");
+    check_status("after the overlapping resets", 0, 0, 1, 0);
+  endtask
+
   // Saturation, reserved codes, INIT mode, AHB errors, every load target and wrapping addresses
   task automatic run_limits();
     int start[SLICES];
@@ -2741,13 +3475,25 @@
       "clear": run_clear();
       "core_reset_load": run_core_reset_load();
       "fabric_reset": run_fabric_reset();
-      "core_reset_flip": run_core_reset_flip();
+      "core_reset_flip": begin
+        run_core_reset_flip();
+        set_run(0);
+        wait_quiet();
+      end
       "limits": run_limits();
       "random": run_random();
       "run_phase": run_run_phase();
       "power_up": run_power_up();
+      "short_reset": ;
+      "overlapping_resets": ;
       default: report_error($sformatf("unknown run %s", test_name));
     endcase
+    // The short-reset sweep and the overlapping resets run with the core reset runs, since sign-off
+    // takes twelve runs, and each has one call site for the reason given at overlap_case
+    if (test_name inside {"core_reset_flip", "short_reset"})
+      run_short_reset();
+    if (test_name inside {"core_reset_flip", "overlapping_resets"})
+      run_overlapping_resets();
     finish_bench();
   end
 
