# Rows cut only 0.54 um from the banks
# input: settings
# fails: settings halos
s/^\(export \)\{0,1\}MACRO_ROWS_HALO_X *=.*/export MACRO_ROWS_HALO_X = 0.54/
