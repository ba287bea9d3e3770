set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
set case [file dirname [info script]]
read_verilog $case/netlist.v
link_design vrf

# FLOORPLAN AND PLACEMENT
initialize_floorplan -die_area {0 0 24 24} -core_area {2.16 2.16 21.6 21.6} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.4
detailed_placement

# ROUTING
set_thread_count 4
set_routing_layers -signal M2-M7
global_route
detailed_route
write_def $::env(CASE_LAYOUT)
