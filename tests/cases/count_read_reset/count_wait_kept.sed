# Keep count_wait at 1 when CORE_RESET ends a counter read with ERROR, on the line after
# "if (core_in_reset) begin"
/^ *if (core_in_reset) begin$/{
n
s/^\( *count_wait     <= \)1'b0;$/\11'b1;/
}
