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

# With nothing to mend, or when the make recipe falls back after a failed
# route (ECO_APPLY = 0), the routed database passes through unchanged
if {[dict size $endpoints] == 0 || $::env(ECO_APPLY) == 0} {
  if {[dict size $endpoints] > 0} {
    puts "ECO: not applied, the routed database passes through with [dict size $endpoints] endpoints under the margin"
  }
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
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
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
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "ECO: $name moved in the legalization"
  }
}
puts "ECO: $moved cells of the routed database moved in the legalization"
if {[catch {check_placement -verbose} message]} {
  fail_check "Placement: $message"
}

# The cut nets lose their wires and are routed again. Every other net keeps
# its wires, which the router then takes as its starting point. Routing every
# wire again avoids the stop described in the make recipe, but moved hold by
# up to 12.8 ps in run cts-3, more than the margin.
proc route_cell_again {inst rerouted} {
  upvar $rerouted nets
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set nets [$net getName] 1
  }
}

set rerouted [dict create]
set buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  route_cell_again $inst rerouted
  lappend buffers $inst
}

# A pin that the router found without an access point in an earlier try
# (DRT-1231) loses the wires of its cell's nets too, so that the router
# reaches it afresh. The log gives what the cell's neighbourhood saw.
if {[file exists $::env(ECO_ACCESS_PINS)]} {
  set file [open $::env(ECO_ACCESS_PINS)]
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst [string range $name 0 [string last / $name]-1]]
    if {$inst eq "NULL"} {
      utl::error FLW 60 "ECO: no cell for the pin $name."
    }
    route_cell_again $inst rerouted
    lassign [$inst getLocation] x y
    if {![dict exists $before [$inst getName]]} {
      set moved new
    } elseif {[dict get $before [$inst getName]] ne [list $x $y [$inst getOrient]]} {
      set moved yes
    } else {
      set moved no
    }
    set nearest inf
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set nearest [expr {min($nearest, (abs($bx - $x) + abs($by - $y)) / double([$block getDbUnitsPerMicron]))}]
    }
    puts [format "ECO: wires of %s routed again, for %s (%s %s at %.3f %.3f, %s, moved %s, nearest new buffer %.2f um)" \
      [$inst getName] $name [[$inst getMaster] getName] [$inst getOrient] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
      [$inst getPlacementStatus] $moved $nearest]
  }
  close $file
}
puts "ECO: [dict size $rerouted] nets to route again"

global_route -end_incremental
detailed_route \
  -output_drc           $reports/7_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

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
