# ----------------------------------------------------------------------------
# eco.tcl  Hold buffers on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]
load_corners {fast} $::env(PNR_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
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

# Register clock pins over the slew margin from flow/eco_clock.tcl, by net
set clock_loads [dict create]
set file [open $::env(ECO_CLOCK_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line pin slew net
  dict lappend clock_loads $net $pin
}
close $file
puts "ECO: [dict size $clock_loads] clock nets with pins over the slew margin"

# With nothing to mend, or when the make recipe falls back after a failed
# route (ECO_APPLY = 0), the routed database passes through unchanged
set mends [expr {[dict size $endpoints] + [dict size $clock_loads]}]
if {$mends == 0 || $::env(ECO_APPLY) == 0} {
  if {$mends > 0} {
    puts "ECO: not applied, the routed database passes through with [dict size $endpoints] endpoints under the margin and [dict size $clock_loads] clock nets over it"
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
  dict set before [$inst getName] [$inst getOrigin]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A clock net's far pins get a buffer of their own at their centre. The
# tree builder joined four spare flip-flops 60 to 130 um east of a crossing
# FIFO's registers to one leaf of clk_fe, and they saw 81.5 ps of slew at TT
# (run release-12, sign-off).
set clock_count 0
set clock_nets {}
dict for {net pins} $clock_loads {
  incr clock_count
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
  }
  insert_buffer -load_pins [get_pins $pins] \
    -buffer_cell $::env(ECO_CLOCK_CELL) \
    -location    [list $x $y] \
    -buffer_name eco_clock_$clock_count \
    -net_name    eco_clock_net_$clock_count

  # The tool appends a number to the buffer's name, so the buffer is found
  # from its loads
  set clock_buffer [[net_driver [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]] getInst]
  foreach term [$clock_buffer getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ne "POWER" && [$term getSigType] ne "GROUND"} {
      lappend clock_nets [$term getNet]
    }
  }
  puts [format "ECO: %s %s at %.1f, %.1f um on %s before %d pins" \
    $::env(ECO_CLOCK_CELL) [$clock_buffer getName] $x $y $net [llength $pins]]
}

# One buffer adds at least ECO_HOLD_DELAY at FF, so an endpoint gets as many
# as bring it to the margin. Each new one goes between the last and the pin,
# beside the net's driver. A buffer beside the pin cuts the wire from the
# driver: in run release-7 one beside an SRAM address pin took away 32.5 ps
# of wire delay for its own 27.7 ps, and the path became faster.
set count 0
dict for {pin slack} $endpoints {
  set needed [expr {max(1, int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $::env(ECO_HOLD_DELAY))))}]
  for {set buffer 0} {$buffer < $needed} {incr buffer} {
    incr count
    set driver [net_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
    set place  {}
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      set place [list -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    }
    insert_buffer -load_pins [get_pins $pin] \
      -buffer_cell $::env(ECO_HOLD_CELL) \
      {*}$place \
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

# Cells that the legalization placed or moved
set moved [dict create]
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend buffers $inst
  } elseif {[$inst getOrigin] ne [dict get $before $name]} {
    dict set moved $name [dict get $before $name]
  }
}
puts "ECO: legalization moved [dict size $moved] cells besides the [llength $buffers] new buffers"

# ============================================================================
# Incremental route
# ============================================================================

# The cut nets lose their wires and are routed again. Every other net keeps
# its wires, which the router then takes as its starting point. Routing every
# wire again avoids the stop described in the make recipe, but moved hold by
# up to 12.8 ps in run cts-3, more than the margin.
set rerouted [dict create]
foreach inst $buffers {
  unroute_cell $inst
}

# A clock net keeps its wires through unroute_cell, which takes signal nets
# only, so the split clock nets lose theirs here
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted [$net getName] 1
}

# A pin that the router found without an access point in an earlier try
# (DRT-1231) loses the wires of its cell's nets too, so that the router
# reaches it afresh
if {[file exists $::env(ECO_ACCESS_PINS)]} {
  set file [open $::env(ECO_ACCESS_PINS)]
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst [string range $name 0 [string last / $name]-1]]
    if {$inst eq "NULL"} {
      utl::error FLW 60 "ECO: no cell for the pin $name."
    }
    unroute_cell $inst
    puts "ECO: wires of [$inst getName] routed again, for $name"
  }
  close $file
}

# Nets split on a pin's shape at a gcell line (DRT-1231)
set splits [unroute_split_nets]
puts "ECO: $splits nets split on a pin's shape at a gcell line"
puts "ECO: [dict size $rerouted] nets to route again"

global_route -end_incremental

# The router's log is kept, so that a stop on a pin without an access point
# can be traced to the pin's cell and its neighbours
utl::teeStringBegin
set stopped [catch {
  detailed_route \
    -output_drc           $reports/7_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1
} message]
set route_log [utl::teeStringEnd]

# Shift of a cell in the legalization, or the given text for a cell that it
# did not move
proc shift_text {inst unmoved} {
  set name [$inst getName]
  if {![dict exists $::moved $name]} {
    return $unmoved
  }
  lassign [dict get $::moved $name] x0 y0
  lassign [$inst getOrigin] x y
  format "moved by %.3f, %.3f um" [expr {($x - $x0) / double($::dbu)}] [expr {($y - $y0) / double($::dbu)}]
}

if {$stopped} {
  set radius [expr {5 * $dbu}]
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
    if {$inst eq "NULL"} {
      puts "ECO stop: no cell for the pin $pin"
      continue
    }
    set name [$inst getName]
    lassign [$inst getOrigin] x y
    set net  [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
    puts [format "ECO stop: pin %s, cell %s (%s) at %.3f, %.3f um, %s, %s in the legalization, net %s %s" \
      $pin $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [$inst getOrient] [shift_text $inst "not moved"] [$net getName] \
      [expr {[dict exists $rerouted [$net getName]] ? "routed again" : "keeping its wires"}]]

    # Cells within the radius that the legalization placed or moved
    set box   [$inst getBBox]
    set count 0
    foreach other [concat $buffers [lmap other_name [dict keys $moved] {$block findInst $other_name}]] {
      set other_name [$other getName]
      if {$other_name eq $name} continue
      set other_box [$other getBBox]
      set dx [expr {max(0, max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]))}]
      set dy [expr {max(0, max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]))}]
      if {$dx > $radius || $dy > $radius} continue
      puts [format "ECO stop:   neighbour %s (%s), %s, %.3f um apart in x and %.3f um in y" \
        $other_name [[$other getMaster] getName] [shift_text $other "new"] \
        [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
      incr count
    }
    puts "ECO stop:   $count cells within 5 um placed or moved by the legalization"
  }
  utl::error FLW 61 "ECO: detailed route stopped ($message)."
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
