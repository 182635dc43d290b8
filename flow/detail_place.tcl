# ----------------------------------------------------------------------------
# detail_place.tcl  Repair at the slow corner and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_checks.tcl]
load_stage $::env(PNR_RESULTS)/3_scan.odb

estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own beside its pin, so that
# the SDC's driver and load see one known cell. It also adds a gate delay to
# the input hold paths, whose port registers may sit 30 ps off the mean clock
# arrival. test_mode is under case analysis and is left out by the command.
buffer_ports -inputs -outputs -buffer_cell $::env(PNR_PORT_BUFFER)

# Slew, capacitance and fanout
# The margins split long nets here, where they are made, because the routed
# wire of a net that only just meets the limit on its placement estimate can
# exceed it after the detailed route.
set_max_fanout $::env(PNR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(PNR_SLEW_MARGIN) -cap_margin $::env(PNR_CAP_MARGIN)

# Setup at the slow corner, ahead of the clock tree
repair_timing -setup -setup_margin $::env(PNR_SETUP_MARGIN)

# Legal placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail_check "Placement: $message"
}

# Checks
check_macros
check_supplies
check_constraints
check_slvt_share
report_stage 3_dpl

finish_stage $::env(PNR_RESULTS)/3_dpl.odb

# ============================================================================
# Congestion estimate
# ============================================================================

# Global routing here only measures congestion. Its routes are not kept, and
# the overflow markers go to their own file only when there are some.
set_global_routing_layer_adjustment $::env(PNR_MIN_ROUTING_LAYER)-$::env(PNR_MAX_ROUTING_LAYER) 0.25
utl::teeFileBegin $::env(PNR_REPORTS)/3_dpl_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(PNR_REPORTS)/3_dpl_overflow.rpt
utl::teeFileEnd

# Picture without the grid
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 2000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_REPORTS)/placed.png
