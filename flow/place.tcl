# ----------------------------------------------------------------------------
# place.tcl  Timing-driven global placement of ncf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_checks.tcl]
load_stage $::env(PNR_RESULTS)/2_spares.odb

# Global placement
global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PNR_PLACE_DENSITY)

# Checks run in CI
check_macros
check_supplies 0
check_constraints 1
report_stage 3_place

finish_stage $::env(PNR_RESULTS)/3_place.odb
