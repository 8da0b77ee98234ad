# Die 29 um wider than the outline
# input: def
# fails: outline
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 160000 \1 ) ;/
