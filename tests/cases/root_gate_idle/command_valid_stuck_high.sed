# Mutant of sign-off's draw: command_valid stuck at 1 in the root gate enable
s/^    \.enable      (reset | command_valid | write_valid | busy),$/    .enable      (reset | 1'b1 | write_valid | busy),/
