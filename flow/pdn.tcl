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
# The two banks of a column face each other 0.08 um apart. Where their grids' halos overlap, the grid
# builder draws no strap, and the facing M4 supply stripes of both banks were left without a via, so the
# halo on a facing edge is half the gap and the two grids meet there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}
}]]
foreach bank $banks {
  set box [[$block findInst $bank] getBBox]
  set halo_bottom 1.08
  set halo_top 1.08
  foreach other $banks {
    set other_box [[$block findInst $other] getBBox]
    if {$other eq $bank || [$other_box xMin] != [$box xMin]} continue
    set gap_above [expr {([$other_box yMin] - [$box yMax]) / double($dbu)}]
    set gap_below [expr {([$box yMin] - [$other_box yMax]) / double($dbu)}]
    if {$gap_above >= 0 && $gap_above < 2.16} { set halo_top [expr {$gap_above / 2.0}] }
    if {$gap_below >= 0 && $gap_below < 2.16} { set halo_bottom [expr {$gap_below / 2.0}] }
  }
  set grid "bank_[string map {. _} $bank]"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $bank \
    -halo [list 1.08 $halo_bottom 1.08 $halo_top]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078
}

# OTHER MEMORIES
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeram_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
