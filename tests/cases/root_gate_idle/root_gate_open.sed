# Mutant of sign-off's draw: the slice's root gate enable stuck at 1
s/^    \.enable      (reset | command_valid | write_valid | busy),$/    .enable      (1'b1),/
