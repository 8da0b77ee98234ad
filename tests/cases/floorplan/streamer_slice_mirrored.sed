# Slice 3 mirrored, so that its lanes run east to west
# input: def
# fails: slice row
/^    - u_slice3 slice /s/) N ;$/) FN ;/
