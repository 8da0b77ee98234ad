// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift mode clocks
  localparam real PERIOD_NS = 10.0;

`ifdef SCAN_LEVEL_SLICE
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 28;
`endif
  localparam int MAX_CYCLES = 8192;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs idle, resets released
`ifdef SCAN_LEVEL_SLICE
  slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .cmd_valid    (1'b0),
    .cmd_start    (15'd0),
    .cmd_dir      (1'b0),
    .cmd_init     (1'b0),
    .cmd_clear    (1'b0),
    .wr_valid     (1'b0),
    .wr_addr      (11'd0),
    .wr_data      (128'd0),
    .out_valid    (),
    .out_tag      (),
    .out_data     (),
    .busy         (),
    .format_error (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  streamer dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .flip_valid    (1'b0),
    .flip_ready    (),
    .flip_index    (9'd0),
    .flip_dir      (1'b0),
    .field_valid   (),
    .field_tag     (),
    .field_data    (),
    .load_tvalid   (1'b0),
    .load_tready   (),
    .load_tdata    (128'd0),
    .load_tlast    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Chain lengths and polarities from plusargs
  int length[CHAINS];
  bit invert[CHAINS];
  int pattern_length[CHAINS];
  bit pattern[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];
  int cycles;
  int extra;
  int seed;

  // Draw one pattern bit with a xorshift generator
  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  // Read the chain table
  initial begin : setup
    int unsigned state;
    if (!$value$plusargs("extra=%d", extra))
      extra = 64;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int flag;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) begin
        $display("scan: no length given for chain %0d", k);
        $fatal(1, "scan_shift_tb: chain table incomplete");
      end
      name = $sformatf("invert%0d=%%d", k);
      if (!$value$plusargs(name, flag))
        flag = length[k] % 2;
      invert[k] = flag[0];
      pattern_length[k] = length[k] + extra;
      if (length[k] + pattern_length[k] > cycles)
        cycles = length[k] + pattern_length[k];
    end
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: %0d shift cycles exceed %0d", cycles, MAX_CYCLES);

    // Patterns start with 0011 so that both transitions and both runs appear early
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (k * 32'h85ebca6b);
      for (int i = 0; i < MAX_CYCLES; i++)
        pattern[k][i] = (i < 4) ? (i >= 2) : next_bit(state);
    end
  end

  // Both clocks in phase, rising at 10c + 5 ns
  always #(PERIOD_NS / 2) core_clk = !core_clk;
  always #(PERIOD_NS / 2) fabric_clk = !fabric_clk;

  // Drive each bit after the falling edge and sample just before the rising edge
  initial begin : shift
    int failures;
    #(PERIOD_NS * 0.1);
    $display("scan: shifting %0d cycles through %0d chains at %0.1f ns", cycles, CHAINS, PERIOD_NS);
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = (c < pattern_length[k]) ? pattern[k][c] : 1'b0;
      #(PERIOD_NS * 0.3);
      for (int k = 0; k < CHAINS; k++)
        seen[k][c] = scan_out[k];
      #(PERIOD_NS * 0.7);
      if (c % 500 == 499)
        $display("scan: %0d of %0d cycles", c + 1, cycles);
    end

    // Compare each chain, and on a miss look for the length and polarity that the chain shows
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int i = 0; i < pattern_length[k]; i++)
        if (seen[k][length[k] + i] !== (pattern[k][i] ^ invert[k])) begin
          mismatches++;
          if (first < 0)
            first = i;
        end
      if (mismatches == 0) begin
        $display("scan: chain %0d passes, %0d flops, %0s, %0d bits compared", k, length[k],
                 invert[k] ? "inverting" : "not inverting", pattern_length[k]);
      end else begin
        failures++;
        $display("scan: chain %0d FAILS, %0d of %0d bits differ, first at bit %0d (scan_out %b, expected %b)",
                 k, mismatches, pattern_length[k], first, seen[k][length[k] + first],
                 pattern[k][first] ^ invert[k]);
        diagnose(k);
      end
    end
    $display("FIGURE scan_chains_failed %0d", failures);
    if (failures == 0)
      $display("scan: PASS, %0d chains", CHAINS);
    else
      $error("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // Report the delay and polarity at which the chain output matches its input, if any
  task automatic diagnose(int k);
    int span;
    span = length[k] + extra / 2;
    for (int delay = 1; delay + span <= cycles; delay++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1;
        for (int i = 0; i < span && match; i++)
          if (seen[k][delay + i] !== (pattern[k][i] ^ polarity[0]))
            match = 0;
        if (match) begin
          $display("scan: chain %0d shows %0d flops, %0s, where the chain table has %0d, %0s", k, delay,
                   polarity ? "inverting" : "not inverting", length[k], invert[k] ? "inverting" : "not inverting");
          return;
        end
      end
    $display("scan: chain %0d shows no consistent length or polarity (broken or stuck)", k);
  endtask

endmodule
