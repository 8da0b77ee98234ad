  // Own check pointer_idle, inserted into a copy of the bench: the pointer memories are enabled
  // only for a write of the table or for the read of a flip's row, so that they draw no read
  // power while the core is idle. The access is taken from the top's command and write signals,
  // ahead of the pointer table's ports.
  int pointer_idle_enables = 0;
  always @(posedge dut.u_pointer.clk)
    if (dut.u_pointer.reset_n && (dut.u_pointer.even_enable || dut.u_pointer.odd_enable)
        && !dut.pointer_write && !(dut.command_valid && !dut.command_clear)) begin
      pointer_idle_enables++;
      if (pointer_idle_enables <= 3)
        $error("pointer_idle: pointer memory enabled at %0t (simulation time) with no table write and no row read", $time);
    end
  final
    $display("pointer_idle: %0d enables with no access", pointer_idle_enables);
