# Tie the enable of the slice's root clock gate high, as slice mutant 94 does, so that the slice's clock never stops
/\\root_gate\.gate_cell /,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
