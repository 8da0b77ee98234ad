# Outline set 29 um wider, for about 44% utilization
# input: settings
# fails: settings outline, settings utilization
s/^\(export \)\{0,1\}DIE_WIDTH *=.*/export DIE_WIDTH = 160.0/
