# out_valid on the south edge
# input: def
# fails: pins north
/^    - out_valid + NET /,/;$/s/+ FIXED ( \([0-9]*\) [0-9]* ) N ;/+ FIXED ( \1 42 ) N ;/
