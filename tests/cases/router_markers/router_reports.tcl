# ----------------------------------------------------------------------------
# router_reports.tcl  Router reports for the stages' marker check
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow stage_checks.tcl]
read_db $::env(ROUTE_DB)

set report $::env(ROUTER_REPORT)
set case   [expr {[info exists ::env(ROUTER_CASE)] ? $::env(ROUTER_CASE) : "written"}]

# Bad reports
switch $case {
  written {}
  missing {
    file delete $report
  }
  truncated {
    # The writer stopped inside the box of the second marker
    set file [open $report w]
    puts $file "violation type: Short"
    puts $file "\tsrcs: net:clknet_0_clk_mod net:scan_en"
    puts $file "\tbbox = ( 41.256, 12.42 ) - ( 41.328, 12.438 ) on Layer M3"
    puts $file "violation type: Metal Spacing"
    puts $file "\tsrcs: net:rst_mod_n obs:M2"
    puts $file "\tbbox = ( 58.1"
    close $file
  }
  unrecorded {
    # Clean report, but the router recorded one short
    close [open $report w]
    set record [[ord::get_db_block] findMarkerCategory DRC]
    odb::dbMarker_create [odb::dbMarkerCategory_create $record Short]
  }
  default {
    utl::error FLW 40 "Unknown router report case $case."
  }
}

check_router_markers $report

if {[llength $::stage_failures] > 0} {
  puts "Router report check failed on case $case:"
  foreach failure $::stage_failures {
    puts "  $failure"
  }
  exit 1
}
puts "Router report check passed on case $case: $report"
