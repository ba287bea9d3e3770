source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set ::clock_tree_built 1

switch $::env(VIEW_PART) {
  layout {
    # ABSTRACT, NETLIST AND CONSTRAINTS
    # The constraints are those of the function mode, with the port budgets referred to the finished
    # tree. The timing models read them without set_driving_cell, which would put the chip's port
    # buffer into every arc of the model.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
    source $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_func.sdc
    set source [open $views/${design}_func.sdc]
    set model [open $::env(RESULTS_DIR)/6_final_model.sdc w]
    while {[gets $source line] >= 0} {
      if {![string match set_driving_cell* $line]} {
        puts $model $line
      }
    }
    close $source
    close $model
  }
  shift {
    # CONSTRAINTS OF THE SHIFT MODE
    # A session of its own, since the two modes' constraints can't be loaded together
    source $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_shift.sdc
  }
  slow - fast {
    # PARASITICS AND TIMING MODEL OF ONE CORNER
    # Only this corner's libraries are loaded, since with both the fast model takes the slow
    # clock-to-output times.
    set corner $::env(VIEW_PART)
    read_sdc $::env(RESULTS_DIR)/6_final_model.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
    write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
  }
  default {
    error "Views: unknown part $::env(VIEW_PART)"
  }
}
