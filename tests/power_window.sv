// Activity dump of one time window

`timescale 1ns/1ps

module power_window;

  real from_ns;
  real to_ns;
  string file_name;

  // Dump the bench's design from the window's start, and end the run at its end
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("window_file=%s", file_name))
      $fatal(1, "power_window: give +window_from_ns, +window_to_ns and +window_file");
    if (to_ns <= from_ns)
      $fatal(1, "power_window: the window ends at %0.3f ns, before its start at %0.3f ns", to_ns, from_ns);
    #(from_ns);
    $display("power_window: %0.3f ns: dump to %s", $realtime, file_name);
    $dumpfile(file_name);
    $dumpvars(0, streamer_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power_window: %0.3f ns: window ends", $realtime);
    $finish;
  end

endmodule
