# Clock enables in place of the derived clocks

# The harness derives core_clk and fabric_clk from the global clock, and a flop on a derived clock
# changes only at the step after its enable. Clocking every such flop from gclk with that enable
# gives the same behaviour as the multiclock flow at half the steps and half the state.
yosys -import

# Split every flop into a plain one with its logic in front
flatten
dffunmap
opt_clean

# Move the flops of each domain to gclk
foreach {clock enable} {clocks.core_phase core_edge clocks.fabric_clk fabric_edge} {
  set flops [tee -q -s result.string select -list "w:$clock" %x:+\[CLK\] t:\$dff %i]
  if {[llength $flops] == 0} {
    error "no flop is clocked from $clock"
  }
  puts "clock enables: [llength $flops] flops on $clock take $enable"
  foreach flop $flops {
    set name [lindex [split $flop /] end]
    chtype -set \$dffe $flop
    setparam -set EN_POLARITY 1 $flop
    connect -port $name EN $enable
    connect -port $name CLK gclk
  }
}

# Check that no flop is left on another clock
set others [tee -q -s result.string select -list t:\$dff t:\$dffe %u w:gclk %x:+\[CLK\] t:\$dff t:\$dffe %u %i %d]
if {[llength $others] != 0} {
  error "flops on other clocks: $others"
}
