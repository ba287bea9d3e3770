lassign $argv out_dir inverted source sdc
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# As for the block, so that the new cells are of the kinds that the layout already uses
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty {*}$cell_libs
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_tie_cells -per_port
set_design_rules -same_polarity

# DESIGN
read_rtl -top vrf_pivot_min_eco -parameter REDUCED_INVERTED=[format "19'h%x" $inverted] $source
link_design
read_sdc $sdc

synthesize -effort max -goal speed -tries 8
write_netlist -flat $out_dir/pivot_min_eco.v
report_cell_usage -flat > $out_dir/cells.rpt
