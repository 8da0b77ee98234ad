# Mutant of sign-off's draw: the pointer table's read_valid stuck at 1
s/^    \.read_valid    (command_valid \&\& !command_clear),$/    .read_valid    (1'b1),/
