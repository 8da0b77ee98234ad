# Swap the functional and scan inputs of every scan flop of the slice netlist, so that each
# scan_in bit reaches a D pin
s/\.D(/.SWAPPED_D(/
s/\.SI(/.D(/
s/\.SWAPPED_D(/.SI(/
