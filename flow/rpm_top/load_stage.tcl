# LOADING A STAGE OF THE TOP
# The stage REPORT_STAGE of the top's results with the libraries of each corner, its wires estimated
# (placement, global route) or extracted (final), and the functional constraints read as sign-off reads
# them. Sourced by the stage report and the clock and path reports.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set corners $::env(CORNERS)

proc annotate { stage corners } {
  switch -glob $stage {
    4_* {
      estimate_parasitics -placement
    }
    5_1_* {
      estimate_parasitics -global_routing
    }
    default {
      foreach corner $corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
      }
    }
  }
}

# CONSTRAINTS
# Read twice, as sign-off reads them: the first reading names the clocks, the second takes the port
# budgets from the tree's mean arrival.
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
annotate $stage $corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
annotate $stage $corners
