# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing of ncf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_corners {slow fast} $::env(PNR_RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)

set reports $::env(PNR_REPORTS)

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $::env(BACKEND_SIGNAL_LAYERS) \
                   -clock  $::env(BACKEND_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(BACKEND_SIGNAL_LAYERS) $::env(BACKEND_LAYER_ADJUSTMENT)

# Without -allow_congestion, overflow left after the extra iterations stops
# the stage here, ahead of detailed routing.
utl::teeFileBegin $reports/5_grt_congestion.rpt
global_route -verbose -congestion_report_file $reports/5_grt_overflow.rpt
utl::teeFileEnd

estimate_parasitics -global_routing
report_backend_stage 5_grt_initial "global route, before repair"

# ============================================================================
# Repair with global-route parasitics
# ============================================================================

global_route -start_incremental
set_max_fanout $::env(PNR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(BACKEND_ROUTE_SETUP_MARGIN) -verbose
repair_timing -hold  -hold_margin  $::env(BACKEND_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_repair_overflow.rpt

# The legalization and the incremental route after the repair move wires. In
# run cts-3 they took three SRAM inputs of buffer 0 from +15 ps to -9.2 ps of
# hold at FF, so hold is repaired once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_hold_overflow.rpt

# Setup once more. A hold buffer on an endpoint that also ends a long path
# delays both: in run release-7 the hold passes took the correlator's
# product registers from +10.1 to -91.1 ps of setup at SS. The last repair
# resizes and buffers the long paths and leaves the hold buffers in place.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(BACKEND_ROUTE_SETUP_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_setup_overflow.rpt
if {[catch {check_placement -verbose} message]} {
  fail_check "Placement: $message"
}

estimate_parasitics -global_routing
report_backend_stage 5_grt "global route, repaired"
write_db $::env(PNR_RESULTS)/5_grt.odb

# Detailed routing starts only with setup nearly met at the slow corner. The
# timer returns seconds, so the slack is converted to the ps of the limit;
# compared unconverted, -91.1 ps passed the -50 ps limit in run release-7.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$::env(BACKEND_ROUTE_SETUP_LIMIT)} {
  fail_check [format "Setup slack %.1f ps at global route is below -%s ps." \
    $setup_slack $::env(BACKEND_ROUTE_SETUP_LIMIT)]
}
if {[llength $::stage_failures] > 0} {
  finish_stage $::env(PNR_RESULTS)/5_route.odb
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc           $reports/5_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1

check_router_markers $reports/5_route_drc.rpt

# ASAP7 has no antenna rules, so this finds nothing by construction
check_antennas -report_file $reports/5_route_antennas.rpt

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_supplies
report_design_area
puts [format "Run time %.1f min" [expr {([clock seconds] - $::stage_start) / 60.0}]]

finish_stage $::env(PNR_RESULTS)/5_route.odb
