# Hold bit 26 of the load counter's increment at 0, so that the count falls back at the carry into bit 26
s/^\( *word_count <= \)word_count + 32'd1;$/\1(word_count + 32'd1) \& ~32'h0400_0000;/
