# First chain listed under the fabric clock
# input: chains
# fails: scan chain clocks
0,/^chain \([0-9]*\) core_clk /s//chain \1 fabric_clk /
