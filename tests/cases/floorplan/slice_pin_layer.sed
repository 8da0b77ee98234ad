# out_valid's pin on M7
# input: def
# fails: signal layers
/^    - out_valid + NET /,/;$/s/+ LAYER M5 /+ LAYER M7 /
