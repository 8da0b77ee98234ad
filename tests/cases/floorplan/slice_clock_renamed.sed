# Clock port under a name that has no chains
# input: def
# fails: scan clocks, settings scan chains, scan chain clocks
s/\<core_clk\>/core_clock/g
