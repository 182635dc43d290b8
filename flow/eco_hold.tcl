# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold endpoints of one mode on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set mode $::env(ECO_MODE)
set list $::env(ECO_LIST)

# Sign-off times one corner a session, and the port budgets count from the
# mean arrival of that corner. This session does the same at FF, with the
# wires extracted as sign-off extracts them (flow/extract.tcl) and the mode's
# own constraints, in which scan_en is held by case analysis and not left
# free as in the other stages.
load_corners {fast} $::env(PNR_RESULTS)/6_final.odb
set ::clock_tree_built 1

# The constraints pick the register nearest the mean clock arrival as the
# reference of every port budget, so the parasitics are read first. Without
# them another register is picked, and scan_in hold read 5.5 ps worse than
# in sign-off. The second read times the ports' set_load.
read_spef $::env(ECO_SPEF)
read_constraints $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

report_corner_timing "extracted, fast corner, mode $mode"

# ============================================================================
# Endpoints under the margin
# ============================================================================

# A port endpoint is an output budget, which a buffer inside the block
# cannot mend in the same way, so it is listed as a failure instead.
set endpoints {}
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $::env(ECO_HOLD_MARGIN)]
foreach path $paths {
  set pin   [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $pin is_port]} {
    fail_check [format "Hold at output %s is %.1f ps." [get_full_name $pin] $slack]
    continue
  }
  lappend endpoints [format "%s %.1f" [get_full_name $pin] $slack]
}

set file [open $list w]
puts $file "# Hold endpoints at FF in mode $mode with at most $::env(ECO_HOLD_MARGIN) ps, from flow/eco_hold.tcl"
foreach line $endpoints {
  puts $file $line
}
close $file
puts "ECO: [llength $endpoints] endpoints in mode $mode with at most $::env(ECO_HOLD_MARGIN) ps of hold slack at FF"

if {[llength $::stage_failures] > 0} {
  foreach failure $::stage_failures {
    puts "  $failure"
  }
  exit 1
}
