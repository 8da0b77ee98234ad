# Hold bit 26 of the flip counter's increment at 0, so that the count falls back at the carry into bit 26
s/^\( *flip_count <= \)flip_count + 32'd1;$/\1(flip_count + 32'd1) \& ~32'h0400_0000;/
