# One supply strap on M7
# input: def
# fails: supply layers
0,/ NEW M6 /s/ NEW M6 / NEW M7 /
