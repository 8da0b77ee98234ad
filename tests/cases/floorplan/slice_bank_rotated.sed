# Bank 2 turned half a turn instead of mirrored
# input: def
# fails: bank orientation
/^    - reader\.banks\\\[2\\\]\.memory\.ram /s/) FN ;$/) S ;/
