# Mutant of sign-off's draw: one slice's out_valid stuck at 0
s/^      out_valid <= term_valid;$/      out_valid <= 1'b0;/
