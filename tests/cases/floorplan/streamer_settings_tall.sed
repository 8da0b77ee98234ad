# Die set 300 um tall, a 2:1 rectangle
# input: settings
# fails: settings outline, aspect ratio
s/^\(export \)\{0,1\}DIE_HEIGHT *=.*/export DIE_HEIGHT = 300.0/
