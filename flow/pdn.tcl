# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays between M6 and M7 stand 34 nm apart, under the 45 nm that V6 spacing needs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# The same holds for V8 between the M8 and M9 straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM GRID
# M5 straps cross the M4 supply pins of every RAM and join the core's M6 straps above it. The descriptor RAM
# is 6 um high, so only one pair of M6 straps crosses it, and its current reaches M7 along them. Dense M5
# over the RAMs and M7 at the M6 pitch hold its drop to a third of what sparser straps gave.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x28} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
