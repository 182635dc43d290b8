# ----------------------------------------------------------------------------
# eco.tcl  Hold buffers on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_corners {fast} $::env(PNR_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)

set block [ord::get_db_block]
set reports $::env(PNR_REPORTS)

# ============================================================================
# Endpoints
# ============================================================================

# The union of the modes' lists from flow/eco_hold.tcl, each pin once
set endpoints [dict create]
foreach list $::env(ECO_LISTS) {
  set file [open $list]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line pin slack
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
  close $file
}
puts "ECO: [dict size $endpoints] hold endpoints"

# With nothing to mend, the routed database passes through unchanged
if {[dict size $endpoints] == 0} {
  write_def $::env(PNR_RESULTS)/7_final.def
  finish_stage $::env(PNR_RESULTS)/7_final.odb
  exit
}

# ============================================================================
# Delay buffers
# ============================================================================

remove_fillers
global_route -start_incremental

set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# One buffer adds at least ECO_HOLD_DELAY at FF, so an endpoint gets as many
# as bring it to the margin. Each new one goes between the last and the pin.
set count 0
dict for {pin slack} $endpoints {
  set needed [expr {max(1, int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $::env(ECO_HOLD_DELAY))))}]
  for {set buffer 0} {$buffer < $needed} {incr buffer} {
    incr count
    insert_buffer -load_pins [get_pins $pin] \
      -buffer_cell $::env(ECO_HOLD_CELL) \
      -buffer_name eco_hold_$count \
      -net_name    eco_hold_net_$count
    puts [format "ECO: %s eco_hold_%d before %s (%.1f ps)" $::env(ECO_HOLD_CELL) $count $pin $slack]
  }
}

# Only the new buffers move
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  fail_check "Placement: $message"
}

# The cut nets lose their wires and are routed again. Every other net keeps
# its wires, which the router then takes as its starting point.
proc route_again {inst} {
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set rerouted 0
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr rerouted [route_again $inst]
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cell beside a new buffer can lose the pin access that its wires use, and
# the router then stops (DRT-1231 on a scan enable pin next to a buffer, run
# cts-3). The nets of every cell within 0.5 um of a new buffer in x, and in
# the rows just above and below, are routed again too.
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_x [expr {round(0.5 * $dbu)}]
set reach_y [expr {round(0.3 * $dbu)}]
set neighbours 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach new $new_boxes {
    lassign $new x0 y0 x1 y1
    if {[$box xMax] >= $x0 - $reach_x && [$box xMin] <= $x1 + $reach_x &&
        [$box yMax] >= $y0 - $reach_y && [$box yMin] <= $y1 + $reach_y} {
      incr rerouted [route_again $inst]
      incr neighbours
      break
    }
  }
}
puts "ECO: $rerouted nets to route again, $neighbours cells beside the new buffers"

global_route -end_incremental

# A pin that still has no access point stops the router. Its cell's nets are
# then routed again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $reports/7_eco_drc.rpt \
      -drc_report_iter_step 5 \
      -verbose              1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "Detailed route of the ECO: $message"
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
  }
  if {$inst eq "NULL"} {
    error "Detailed route of the ECO: $message, and no cell for $pin"
  }
  puts "ECO: no access point at $pin, nets of [$inst getName] routed again ([route_again $inst])"
}

check_router_markers $reports/7_eco_drc.rpt

# ============================================================================
# Fill and database
# ============================================================================

filler_placement $::env(BACKEND_FILL_CELLS)
global_connect
check_supplies
if {[llength $::stage_failures] == 0} {
  write_def $::env(PNR_RESULTS)/7_final.def
}
puts [format "Run time %.1f min" [expr {([clock seconds] - $::stage_start) / 60.0}]]
finish_stage $::env(PNR_RESULTS)/7_final.odb
