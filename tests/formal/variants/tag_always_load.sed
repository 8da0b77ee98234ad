# Load the tag on every edge, not only with term_valid
s/^    else if (term_valid)$/    else/
