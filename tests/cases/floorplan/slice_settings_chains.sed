# Four chains for the slice's flops, about 1,280 each
# input: settings
# fails: settings scan chains
s/^\(export \)\{0,1\}SCAN_CHAINS *=.*/export SCAN_CHAINS = core_clk {0 1 2 3}/
