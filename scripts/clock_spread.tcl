# ----------------------------------------------------------------------------
# clock_spread.tcl  Earliest and latest clock pins and their paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

set database $::env(SPREAD_DB)
if {![file exists $database] || ![file exists $::env(SPREAD_SPEF)]} {
  utl::error FLW 80 "$database or its parasitics not built yet."
}
load_corners {slow} $database
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
read_spef $::env(SPREAD_SPEF)

set count $::env(SPREAD_COUNT)

# Worst setup (max) or hold (min) slack of the paths that a register
# launches or captures, in ps, from its data and output pins
proc register_slack {inst delay} {
  set worst ""
  foreach pin [get_pins -quiet [list $inst/D $inst/QN $inst/Q]] {
    set slack [get_property $pin slack_$delay]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [format %.1f $worst]}
}

# ============================================================================
# Arrivals at SS
# ============================================================================

foreach clock {clk_mod clk_fe} {
  set pins  [register_clock_pins $clock]
  set mean  [mean_arrival $pins arrival_max_rise]
  set order [lsort -real -index 1 [lmap pin $pins {list $pin [get_property $pin arrival_max_rise]}]]
  set low   [lindex $order 0 1]
  set high  [lindex $order end 1]
  puts [format "SPREAD %s, %d registers, late arrival at SS mean %.1f, earliest %.1f, latest %.1f, spread %.1f ps" \
    $clock [llength $pins] $mean $low $high [expr {$high - $low}]]

  # Arrivals in 10 ps bins against the mean
  set bins [dict create]
  foreach item $order {
    dict incr bins [expr {int(floor(([lindex $item 1] - $mean) / 10.0)) * 10}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "SPREAD %s  %4d to %4d ps  %5d registers" $clock $bin [expr {$bin + 10}] [dict get $bins $bin]]
  }

  foreach {side items} [list early [lrange $order 0 [expr {$count - 1}]] late [lreverse [lrange $order end-[expr {$count - 1}] end]]] {
    foreach item $items {
      lassign $item pin arrival
      set inst [get_full_name [$pin instance]]
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      puts [format "SPREAD %s %-5s %6.1f ps (%+6.1f)  at %6.1f, %5.1f um  setup %7s  hold %6s ps  %s" \
        $clock $side $arrival [expr {$arrival - $mean}] \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] \
        [register_slack $inst max] [register_slack $inst min] $inst]
    }
  }
}

# ============================================================================
# Skew on the worst paths
# ============================================================================

# Capture less launch arrival, both late: a negative figure costs the path
# setup slack.
# The paths are read first, since a pin's arrival starts a new search, which
# frees them.
foreach clock {clk_mod clk_fe} {
  set ends {}
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} continue
    lappend ends [list [get_full_name [$start instance]] [get_full_name [$end instance]] [get_property $path slack] \
      [get_full_name $end]]
  }
  foreach item $ends {
    lassign $item launch capture slack end
    set launch_at  [get_property [get_pins $launch/CLK] arrival_max_rise]
    set capture_at [get_property [get_pins $capture/CLK] arrival_max_rise]
    puts [format "SPREAD %s path  setup %6.1f ps  launch %6.1f  capture %6.1f  skew %+6.1f ps  %s" \
      $clock $slack $launch_at $capture_at [expr {$capture_at - $launch_at}] $end]
  }
}
