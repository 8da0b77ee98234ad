# Repairs of nets into and over hardened blocks
#
# Besides the slew, capacitance and fanout limits, the router's repairs put repeaters on nets into
# or over hardened blocks and on other nets that it takes switching neighbours to throw (its
# "noise cures"). No limit of the specification asks for them and sign-off's timer does not read
# crosstalk. A level that sets BLOCK_NOISE_REPAIR = 0 leaves them off; the limits are still
# repaired. The setting is kept in the database.
if {[info exists ::env(BLOCK_NOISE_REPAIR)] && $::env(BLOCK_NOISE_REPAIR) == 0} {
  set_signoff_parts -noise_cures 0
  puts "flow: the router's noise cures are off"
}
