--- a/tb/streamer_tb.sv
+++ b/tb/streamer_tb.sv
@@ -1784,6 +1784,259 @@
     check_status("at the end", 0, 0, 1, 0);
   endtask
 
+  // Counter reads against a core reset (Core reset alone, during a counter read). One read for each
+  // offset of the fall of core_rst_n from the read's address phase, in half core cycles, from before
+  // the request can reach the core to after the read has ended.
+  localparam int SWEEP_STEPS_PER_CYCLE = 2;
+  localparam int SWEEP_FIRST_STEP = -8;
+  localparam int SWEEP_LAST_STEP = 28;
+  localparam int SWEEP_RESET_CYCLES = 16;
+
+  // Core reset at the pins: a handshake can still complete at edge 2 (3) after the fall, so the reset
+  // changes the core from edge 2 at the earliest and has stopped every handshake by edge 4
+  localparam int RESET_CHANGE_EDGE_FIRST = 2;
+  localparam int RESET_STOP_EDGE_LAST = 4;
+
+  // CORE_RESET reaches STATUS two or three fabric edges after it changes in the core
+  localparam int STATUS_SYNC_EDGES_FIRST = 2;
+
+  // Times are whole picoseconds, so half a picosecond decides whether two times are equal
+  localparam real TIME_MARGIN_NS = 0.0005;
+
+  // Keep core_rst_n this far from every clock edge, where the order of events in a time step decides
+  localparam real EDGE_CLEARANCE_NS = 0.01;
+
+  int sweep_reads = 0;
+
+  function automatic real abs_real(real value);
+    return value < 0.0 ? -value : value;
+  endfunction
+
+  // Texts for the log, chosen with if and not ?:, which would pad the shorter literal
+  function automatic string response_text(bit aborted, bit error, logic [31:0] data);
+    if (aborted)
+      return "no response";
+    if (error)
+      return "ERROR";
+    return $sformatf("OKAY data %0d", data);
+  endfunction
+
+  function automatic string signed_text(real value, int digits);
+    string text;
+    text = digits == 2 ? $sformatf("%0.2f", value) : $sformatf("%0.3f", value);
+    if (value >= 0.0)
+      text = {"+", text};
+    return text;
+  endfunction
+
+  // An edge of a clock, from one known edge and its period: the first at or after a time, or the first after it
+  function automatic real edge_from(real known, real period, real t, bit after);
+    real n;
+    if (after)
+      n = $floor((t - known + TIME_MARGIN_NS) / period) + 1.0;
+    else
+      n = $ceil((t - known - TIME_MARGIN_NS) / period);
+    return known + n * period;
+  endfunction
+
+  // Distance from a time to the nearest edge of a clock
+  function automatic real edge_distance(real known, real period, real t);
+    real phase;
+    phase = (t - known) - period * $floor((t - known) / period);
+    return phase < period - phase ? phase : period - phase;
+  endfunction
+
+  // How far a span moves the edges of a clock, between -period/2 and period/2
+  function automatic real phase_shift(real period, real span);
+    return span - period * $floor(span / period + 0.5);
+  endfunction
+
+  // Give both counters new non-zero values: load beats with RUN = 0, then flips with RUN = 1
+  task automatic sweep_fill_counters(int rows);
+    int slice;
+    slice = sweep_reads % SLICES;
+    if (ctrl_run)
+      set_run(0);
+    send_slice_words(slice, first_word_of(row_start[slice][sweep_reads % rows]), 1 + sweep_reads % 3, 0, 1);
+    wait_dma_done();
+    set_run(1);
+    queue_random_flips(1 + sweep_reads % 2, 0, rows - 1);
+    wait_flips_done();
+  endtask
+
+  // Sweep the fall of core_rst_n across the acknowledge window of one counter's read. Before each
+  // read an undisturbed read of the same counter measures how long the read takes at that phase of
+  // the two clocks. The read is then ERROR or OKAY as the interface allows:
+  //   ERROR is required when the core has stopped every handshake (edge 4 after the fall at the
+  //   latest) before the request can reach it (the first core edge at or after the address phase);
+  //   ERROR is allowed when CORE_RESET can reach STATUS (two fabric edges after edge 2 at the
+  //   earliest) by the last wait state of the undisturbed read, and OKAY is required otherwise;
+  //   an OKAY carries the snapshot, the count before the reset.
+  task automatic count_read_sweep(logic [11:0] address, int rows);
+    string name;
+    real core_period;
+    real fabric_period;
+    int reads;
+    int errors_seen;
+    int wrong_seen;
+    int required_seen;
+    int after_end_seen;
+    if (address == REG_LOAD_COUNT)
+      name = "LOAD_COUNT";
+    else
+      name = "FLIP_COUNT";
+    fabric_period = FABRIC_PERIOD_NS;
+    @(posedge core_clk);
+    core_period = $realtime;
+    @(posedge core_clk);
+    core_period = $realtime - core_period;
+    note($sformatf("sweep %s: core_rst_n falls from %0d to %0d half core cycles after the address phase of a read",
+                   name, SWEEP_FIRST_STEP, SWEEP_LAST_STEP));
+    reads = 0;
+    errors_seen = 0;
+    wrong_seen = 0;
+    required_seen = 0;
+    after_end_seen = 0;
+    for (int step = SWEEP_FIRST_STEP; step <= SWEEP_LAST_STEP; step++) begin
+      int unsigned expected;
+      logic [31:0] value;
+      bit error;
+      bit aborted;
+      bit ambiguous;
+      bit required;
+      bit allowed;
+      real start;
+      real address_first;
+      real end_first;
+      real address_swept;
+      real decision;
+      real fall;
+      real read_end;
+      real core_known;
+      real shift;
+      real stop_edge;
+      real request_edge;
+      real status_edge;
+      int length;
+      int spacing;
+      string outcome;
+      string rule;
+
+      sweep_fill_counters(rows);
+      sweep_reads++;
+      expected = address == REG_LOAD_COUNT ? model.load_count : model.flip_count;
+
+      // undisturbed read, address phase at address_first, last edge at end_first
+      @(posedge fabric_clk);
+      start = $realtime;
+      #(fabric_drive_ns);
+      address_first = start + fabric_period;
+      ahb_transfer(address, 0, 3'b010, 32'h0, value, error, aborted, 1);
+      end_first = $realtime;
+      if (error || aborted || value !== expected)
+        report_error($sformatf("sweep %s: the read before the reset gives %s, expected OKAY data %0d", name,
+                               response_text(aborted, error, value), expected));
+      length = $rtoi((end_first - address_first) / fabric_period + 0.5);
+
+      // the swept read: past the first offset, at the fabric cycle that moves the core edges least
+      spacing = length + 1;
+      while (spacing * fabric_period + SWEEP_FIRST_STEP * core_period / SWEEP_STEPS_PER_CYCLE
+             < length * fabric_period + 0.1)
+        spacing++;
+      for (int n = spacing + 1; n <= spacing + 8; n++)
+        if (abs_real(phase_shift(core_period, n * fabric_period))
+            < abs_real(phase_shift(core_period, spacing * fabric_period)))
+          spacing = n;
+      address_swept = address_first + spacing * fabric_period;
+      decision = address_swept + (length - 1) * fabric_period;
+      shift = phase_shift(core_period, spacing * fabric_period);
+      core_known = core_rise_ns;
+
+      // a fabric edge of the read that lies within the shift of a core edge may change the read's length
+      ambiguous = 0;
+      for (int i = 0; i <= length; i++)
+        if (edge_distance(core_known, core_period, address_swept + i * fabric_period) < abs_real(shift) + TIME_MARGIN_NS)
+          ambiguous = 1;
+
+      fall = address_swept + step * core_period / SWEEP_STEPS_PER_CYCLE;
+      for (int i = 0; i < 10; i++)
+        if (edge_distance(core_known, core_period, fall) < EDGE_CLEARANCE_NS
+            || edge_distance(address_swept, fabric_period, fall) < EDGE_CLEARANCE_NS)
+          fall += EDGE_CLEARANCE_NS;
+
+      fork
+        begin
+          repeat (spacing - length - 1)
+            @(posedge fabric_clk);
+          #(fabric_drive_ns);
+          ahb_transfer(address, 0, 3'b010, 32'h0, value, error, aborted, 1);
+          read_end = $realtime;
+        end
+        begin
+          #(fall - $realtime);
+          fall = $realtime;
+          core_rst_n = 0;
+          repeat (SWEEP_RESET_CYCLES)
+            @(posedge core_clk);
+          #(core_period * 0.4);
+          core_rst_n = 1;
+        end
+      join
+
+      stop_edge = edge_from(core_known, core_period, fall, 1) + (RESET_STOP_EDGE_LAST - 1) * core_period;
+      request_edge = edge_from(core_known, core_period, address_swept, 0);
+      required = stop_edge <= request_edge + TIME_MARGIN_NS;
+      status_edge = edge_from(core_known, core_period, fall, 0) + (RESET_CHANGE_EDGE_FIRST - 1) * core_period;
+      status_edge = edge_from(address_swept, fabric_period, status_edge, 0) + (STATUS_SYNC_EDGES_FIRST - 1) * fabric_period;
+      allowed = status_edge <= decision + (ambiguous ? fabric_period : 0.0) + TIME_MARGIN_NS;
+      if (required)
+        rule = "ERROR required";
+      else if (allowed)
+        rule = "ERROR or OKAY";
+      else
+        rule = "OKAY required";
+      if (fall > read_end)
+        rule = {rule, ", reset after the read"};
+      if (ambiguous)
+        rule = {rule, ", length uncertain"};
+      outcome = response_text(aborted, error, value);
+      reads++;
+      if (error)
+        errors_seen++;
+      if (required)
+        required_seen++;
+      if (fall > read_end)
+        after_end_seen++;
+      note($sformatf("sweep %s offset %s cycles (%s ns): %s, snapshot %0d, %s", name,
+                     signed_text((fall - address_swept) / core_period, 2), signed_text(fall - address_swept, 3),
+                     outcome, expected, rule));
+      if (aborted)
+        report_error($sformatf("sweep %s: the read has no response", name));
+      else if (error && !allowed)
+        report_error($sformatf("sweep %s: ERROR with core_rst_n falling %0.3f ns after the address phase, where CORE_RESET cannot read 1 before the acknowledge",
+                               name, fall - address_swept));
+      else if (!error && required)
+        report_error($sformatf("sweep %s: OKAY with core_rst_n falling %0.3f ns after the address phase, where the core is in reset before the request",
+                               name, fall - address_swept));
+      else if (!error && value !== expected) begin
+        wrong_seen++;
+        report_error($sformatf("sweep %s: OKAY with %0d, core_rst_n falling %0.3f ns after the address phase; the snapshot holds %0d",
+                               name, value, fall - address_swept, expected));
+      end
+
+      // bring the core back as after any core reset
+      ctrl_run = 0;
+      wait_core(SETTLE_CYCLES);
+      ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
+    end
+    note($sformatf("sweep %s: %0d reads, %0d ERROR, %0d OKAY with data other than the snapshot", name, reads,
+                   errors_seen, wrong_seen));
+    if (required_seen == 0)
+      report_error($sformatf("bench sequence: sweep %s has no read with the core in reset before the request", name));
+    if (after_end_seen == 0)
+      report_error($sformatf("bench sequence: sweep %s has no read that ends before core_rst_n falls", name));
+  endtask
+
   // Core reset while flips run with RUN = 1
   task automatic run_core_reset_flip();
     int start[SLICES];
@@ -1876,12 +2129,14 @@
           core_reset_pulse(16);
         end
       join
-      if (!error && count !== count_before && count !== model.flip_count)
-        report_error($sformatf("FLIP_COUNT read across a core reset gives %0d", count));
+      // An OKAY carries the snapshot, which has no reset (Core reset alone, during a counter read)
+      if (!error && count !== count_before)
+        report_error($sformatf("FLIP_COUNT read across a core reset ends with OKAY and %0d, the snapshot holds %0d",
+                               count, count_before));
       if (error)
         note("counter read across a core reset ends with ERROR");
       else
-        note("counter read across a core reset ends with OKAY");
+        note($sformatf("counter read across a core reset ends with OKAY and %0d", count));
       ctrl_run = 0;
       wait_core(SETTLE_CYCLES);
       ahb_write(REG_STATUS, 32'h1 << STATUS_CORE_WAS_RESET);
@@ -1892,6 +2147,14 @@
     wait_quiet();
     check_counters("after the idle reset");
     check_status("at the end", 0, 0, 1, 0);
+
+    count_read_sweep(REG_FLIP_COUNT, 96);
+    count_read_sweep(REG_LOAD_COUNT, 96);
+    set_run(1);
+    queue_random_flips(6, 0, 95);
+    wait_quiet();
+    check_counters("after the counter read sweeps");
+    check_status("after the counter read sweeps", 0, 0, 1, 0);
   endtask
 
   // Saturation, reserved codes, INIT mode, AHB errors, every load target and wrapping addresses
