# ----------------------------------------------------------------------------
# window_paths.tcl  Slack of the update skip paths at one corner
# ----------------------------------------------------------------------------

source [file join $::env(PNR_FLOW) corners.tcl]

set corner $::env(WINDOW_CORNER)
set mode   $::env(WINDOW_MODE)

load_corners [list $corner] $::env(WINDOW_DB)
set ::clock_tree_built 1
read_spef $::env(WINDOW_SPEF)
read_constraints $::env(WINDOW_SDC)
read_spef $::env(WINDOW_SPEF)

proc must_find {kind pattern} {
  set objects [get_$kind -quiet $pattern]
  if {$objects eq ""} {
    puts "WINDOW FAIL: no $kind $pattern"
    exit 1
  }
  return $objects
}

# ============================================================================
# Objects
# ============================================================================

# The window registers, the packet-error flag register and the disturb net
# between the configuration unit and the correlator
set window0 [must_find pins u_correlator/buffer0_disturbed*/D]
set window1 [must_find pins u_correlator/buffer1_disturbed*/D]
set flag    [must_find cells {u_config/status[3]*}]
set disturb [must_find nets disturb]

# ============================================================================
# Paths
# ============================================================================

proc worst {kind arguments} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set rows [list \
  "address decode to buffer0_disturbed/D" [list -through $disturb -to $window0] \
  "address decode to buffer1_disturbed/D" [list -through $disturb -to $window1] \
  "flag register to the window registers" [list -from $flag -to [concat $window0 $window1]] \
  "worst path through disturb" [list -through $disturb] \
]
set report [open $::env(WINDOW_OUT) w]
puts $report "# Slack in ps, corner $corner, mode $mode, [file tail $::env(WINDOW_DB)], from scripts/window_paths.tcl"
foreach {label arguments} $rows {
  set line [format "%-40s %8s %8s" $label [worst max $arguments] [worst min $arguments]]
  puts $report $line
  puts "WINDOW $corner $mode $line"
}
close $report

# The worst setup path through disturb, for the record
report_checks -path_delay max -through $disturb -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > [file rootname $::env(WINDOW_OUT)]_disturb.rpt
report_checks -path_delay max -from $flag -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > [file rootname $::env(WINDOW_OUT)]_flag.rpt
