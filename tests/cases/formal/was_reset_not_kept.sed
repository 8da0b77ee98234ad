# Let a fabric reset clear CORE_WAS_RESET although the fabric saw the core's request during it
s/^    keep_was_reset <= !reset_n && (keep_was_reset || core_in_reset);$/    keep_was_reset <= 1'b0;/
