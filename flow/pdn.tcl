# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 that also cross the memories' M4 supply pins, and a mesh on M8 and M9
# that carries the supply across the block and forms its supply pins. Vias from M6 up are spread to the
# cut pitch that the deck's spacing rules need (V6 and V7 at 0.078 um, V8 at 0.114 um). The via stacks
# from M5 to M8 leave M6 pads as tall as the M8 strap is wide, and M6 shapes may be at most 0.64 um tall,
# so M8 takes narrow straps at a short pitch, with the same share of the area as wide ones.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.544 -pitch 3.6 -offset 0.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SUM BANKS
# The four banks and their loop draw about 21.5 mW in 17 x 56 um, so their M5 straps are twice as dense.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078

# OTHER MEMORIES
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeram_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
