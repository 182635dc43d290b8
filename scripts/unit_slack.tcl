# ----------------------------------------------------------------------------
# unit_slack.tcl  Worst setup slack at SS of each unit
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

set database $::env(UNIT_SLACK_DB)
if {![file exists $database]} {
  utl::error FLW 70 "$database not built yet."
}
load_corners {slow} $database
set block [ord::get_db_block]

# Propagated clocks once the tree stands
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_constraints $::env(PNR_SDC)
estimate_parasitics -placement

# ============================================================================
# Endpoints by unit
# ============================================================================

# Units and their instance prefixes, as scripts/unit_area.py groups them
set units {}
set unit_of [dict create]
foreach line [split [string trim [exec $::env(PYTHON) [file join [file dirname [info script]] unit_area.py] --units]] \n] {
  lassign [split $line \t] label prefixes
  lappend units $label
  foreach prefix $prefixes {
    dict set unit_of $prefix $label
  }
}

set worst [dict create]
set near  [dict create]
set paths [find_timing_paths -path_group clk_mod -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set name   [get_full_name [get_property $path endpoint]]
  set prefix [lindex [split $name /] 0]
  set unit   [expr {[dict exists $unit_of $prefix] ? [dict get $unit_of $prefix] : "Top level and wrappers"}]
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 50.0} {
    dict incr near $unit
  }
}
puts [format "UNIT SLACK %s, clk_mod setup at SS, %s clocks, %d endpoints" [file tail $database] \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] [llength $paths]]
foreach unit [concat $units {{Top level and wrappers}}] {
  if {![dict exists $worst $unit]} continue
  puts [format "UNIT SLACK %-28s worst %7.1f ps  endpoints under 50 ps %5d" $unit [dict get $worst $unit] \
    [expr {[dict exists $near $unit] ? [dict get $near $unit] : 0}]]
}
