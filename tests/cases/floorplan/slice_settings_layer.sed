# Slice signals allowed onto M7
# input: settings
# fails: settings routing layer
s/^\(export \)\{0,1\}MAX_ROUTING_LAYER *=.*/export MAX_ROUTING_LAYER = M7/
