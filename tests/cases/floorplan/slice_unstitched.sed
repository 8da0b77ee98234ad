# Scan flops that no chain reaches, and no chain file, at the placement stage
# input: def
# chains: none
# fails: scan chain file, scan chain length, scan chain clocks, scan chain ends, scan coverage
s/ ( [^ ]* SI )//g
