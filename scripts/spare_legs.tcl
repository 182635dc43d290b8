# ----------------------------------------------------------------------------
# spare_legs.tcl  Place, legs and wire of each used spare cell
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] rewire_spares.tcl]
read_db $::env(REWIRE_OUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pin position in micrometres, at its cell's origin when it has no shape
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# Spare cells that the list names
set spares [rewire_spares $::env(REWIRE_LIST)]
if {![llength $spares]} {
  utl::error FLW 96 "Spare legs: the list names no spare cell."
}

# One line per pin of each spare, with the other pins of its net
foreach name $spares {
  set inst [$block findInst $name]
  regexp {^spare_(\d+)_} $name - group
  set box [$inst getBBox]
  puts [format "SPARE %s group %s %s at (%.2f, %.2f)" $name $group [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [pin_xy $iterm] x y
    set wire [expr {[$net getWire] eq "NULL" ? 0 : [wire_length [$net getWire]] / double($dbu)}]
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [pin_xy $other] ox oy
      puts [format "LEG   %s/%s to %s/%s  %.1f um apart (x plus y)  net %s routed %.1f um" \
        $name [[$iterm getMTerm] getName] [[$other getInst] getName] [[$other getMTerm] getName] \
        [expr {abs($x - $ox) + abs($y - $oy)}] [$net getName] $wire]
    }
  }
}
