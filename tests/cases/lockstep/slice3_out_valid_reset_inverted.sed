# Mutant of sign-off's draw: the reset of out_valid inverted in one slice's output stage
/^  always_ff @(posedge clk)$/{
n
s/^    if (reset) begin$/    if (!reset) begin/
}
