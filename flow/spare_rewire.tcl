# ----------------------------------------------------------------------------
# spare_rewire.tcl  Metal-only rewire of spare cells on a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]
set_thread_count $::env(BACKEND_THREADS)
read_db $::env(REWIRE_DB)

set block   [ord::get_db_block]
set reports $::env(PNR_REPORTS)
set stage   [file rootname [file tail $::env(REWIRE_OUT)]]

# Routed length of a net in database units
proc net_wire {net} {
  expr {[$net getWire] eq "NULL" ? 0 : [wire_length [$net getWire]]}
}

# Cells, places and orientations before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
set wire_before [dict create]
foreach net [$block getNets] {
  dict set wire_before [$net getName] [net_wire $net]
}

# Pin named INSTANCE/PIN. The database keeps a bus bit's brackets escaped,
# and the list may give them plain.
proc find_pin {name} {
  set slash [string last / $name]
  set cell  [string range $name 0 $slash-1]
  set inst  [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $cell]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 90 "Rewire: no cell for $name."
  }
  set iterm [$inst findITerm [string range $name $slash+1 end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 91 "Rewire: no pin $name."
  }
  return $iterm
}

# Net of a pin, or a new net on an output pin that has none
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [string map {/ _ \\ {}} "eco_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Changes
# ============================================================================

# Each line 'connect LOAD NET' moves the input pin LOAD onto the net that the
# pin NET is on at that point, in the order given. Every change has a spare
# cell at one end. Lines 'time PIN' name further pins for the timing report
# alone.
global_route -start_incremental

set rerouted [dict create]
set changed  {}
set file [open $::env(REWIRE_LIST)]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match "#*" [lindex $fields 0]]} continue
  if {[llength $fields] == 2 && [lindex $fields 0] eq "time"} continue
  if {[llength $fields] != 3 || [lindex $fields 0] ne "connect"} {
    utl::error FLW 92 "Rewire: unparsed line '$line'."
  }
  lassign $fields - load_name net_name
  set load [find_pin $load_name]
  set ref  [find_pin $net_name]

  # A spare that is used stops being don't-touch, and so do its tie nets
  foreach iterm [list $load $ref] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      [$iterm getInst] setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set net [net_of $ref]
  if {![string match spare_* [[$load getInst] getName]] && ![string match spare_* [[[net_driver $net] getInst] getName]]} {
    utl::error FLW 93 "Rewire: $load_name and the driver of [$net getName] are both base cells."
  }
  if {[$load getIoType] ne "INPUT"} {
    utl::error FLW 94 "Rewire: $load_name is not an input."
  }

  set old [$load getNet]
  foreach touched [list $old $net] {
    if {$touched eq "NULL"} continue
    if {[$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
    dict set rerouted [$touched getName] 1
  }
  if {$old ne "NULL"} {
    $load disconnect
  }
  $load connect $net
  lappend changed $load_name
  puts [format "Rewire: %s from %s to %s" $load_name [expr {$old eq "NULL" ? "no net" : [$old getName]}] [$net getName]]
}
close $file
puts "Rewire: [llength $changed] pins moved, [dict size $rerouted] nets changed"

# Nets split on a pin's shape at a gcell line (DRT-1231)
set splits [unroute_split_nets]
puts "Rewire: $splits nets split on a pin's shape at a gcell line"
puts "Rewire: [dict size $rerouted] nets to route again"

global_route -end_incremental
detailed_route \
  -output_drc           $reports/${stage}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
check_router_markers $reports/${stage}_drc.rpt

# ============================================================================
# Base layers and wire
# ============================================================================

# Every cell keeps its master, place and orientation, and none is added or
# removed: the change lies in the metal layers alone.
set base_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    fail_check "Rewire: cell $name added."
    incr base_changes
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
    fail_check "Rewire: cell $name changed."
    incr base_changes
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  fail_check "Rewire: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed."
  incr base_changes
}

utl::teeFileBegin $reports/${stage}.rpt
set dbu [$block getDbUnitsPerMicron]
set changed_wire 0
puts [format "%-72s %10s %10s" net "before um" "after um"]
foreach name [lsort [dict keys $rerouted]] {
  set net   [$block findNet $name]
  set after [net_wire $net]
  set was   [expr {[dict exists $wire_before $name] ? [dict get $wire_before $name] : 0}]
  puts [format "%-72s %10.2f %10.2f" $name [expr {$was / double($dbu)}] [expr {$after / double($dbu)}]]
  set changed_wire [expr {$changed_wire + $after - $was}]
}
set total_before [tcl::mathop::+ {*}[dict values $wire_before]]
set total_after 0
foreach net [$block getNets] {
  incr total_after [net_wire $net]
}
puts [format "Rewire: %d pins moved, %d nets routed again, wire %+.2f um on them, %+.2f um in all (%.1f um)" \
  [llength $changed] [dict size $rerouted] [expr {$changed_wire / double($dbu)}] \
  [expr {($total_after - $total_before) / double($dbu)}] [expr {$total_after / double($dbu)}]]
puts "Rewire: $base_changes cells added, removed or changed"
utl::teeFileEnd

write_def [file rootname $::env(REWIRE_OUT)].def
finish_stage $::env(REWIRE_OUT)
