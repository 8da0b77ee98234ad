# Tie the enables of the slice's root clock gate and the top's datapath gate high, so that neither branch stops when idle
/\\root_gate\.gate_cell \|\\u_datapath_gate\.gate_cell /,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
