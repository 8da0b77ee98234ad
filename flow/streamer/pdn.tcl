# Streamer power grid

# Core grid
# Rails on M1 and M2 and M5/M6 straps feed the top's own cells in the strips, channels and
# centre column; vertical M7, horizontal M8 and vertical M9 cover the die. The M9 straps are
# the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 to M7: pdngen's via arrays put V6 cuts 34 nm apart, under the 45 nm of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# M8 to M9: the default arrays break the deck's V8 spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice grid
# Vertical M7 straps over each slice cross its horizontal M6 supply pins.
define_pdn_grid -name slices -macro -cells slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M6 to M7: same V6 spacing as in the core grid
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Pointer SRAM grid
define_pdn_grid -name pointers -macro -cells fakeram_256x64 -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid pointers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid pointers -layers {M4 M5}
add_pdn_connect -grid pointers -layers {M5 M6}
