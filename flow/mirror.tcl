# ----------------------------------------------------------------------------
# mirror.tcl  Cell mirroring and checks of the clock-tree stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_corners {slow fast} $::env(PNR_RESULTS)/4_cts_placed.odb
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
set_routing_layers -signal $::env(BACKEND_SIGNAL_LAYERS) \
                   -clock  $::env(BACKEND_CLOCK_LAYERS)

# Mirroring
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail_check "Placement: $message"
}

# ============================================================================
# Checks
# ============================================================================

estimate_parasitics -placement
check_macros
check_supplies
check_constraints
check_slvt_share
report_backend_stage 4_cts "clock tree built, repaired"

finish_stage $::env(PNR_RESULTS)/4_cts.odb
