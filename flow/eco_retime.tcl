# ----------------------------------------------------------------------------
# eco_retime.tcl  Slack of every endpoint at one corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(RETIME_CORNER)
set mode   $::env(RETIME_MODE)

# One corner a session, read as eco_hold.tcl reads it: parasitics before
# the constraints, so that the port budgets take the same reference
# register, and again after them for the ports' set_load
load_corners [list $corner] $::env(RETIME_DB)
set ::clock_tree_built 1
read_spef $::env(RETIME_SPEF)
read_constraints $::env(RETIME_SDC)
read_spef $::env(RETIME_SPEF)

# ============================================================================
# Endpoints
# ============================================================================

# Every timing check of the block: register and SRAM data pins, clock-gate
# enables and outputs. The ECO adds buffers only, so both databases give the
# same list.
set endpoints [get_pins [all_registers -data_pins]]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend endpoints $pin
    }
  }
}
set endpoints [concat $endpoints [all_outputs]]

# An endpoint with no path of a kind reads as none
proc retime_figure {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  format %.2f $slack
}

set out [open $::env(RETIME_OUT) w]
puts $out "# Setup and hold slack in ps, corner $corner, mode $mode, [file tail $::env(RETIME_DB)], from flow/eco_retime.tcl"
foreach object $endpoints {
  set setup [get_property $object slack_max]
  set hold  [get_property $object slack_min]
  puts $out [format "%s %s %s" [get_full_name $object] [retime_figure $setup] [retime_figure $hold]]
}
close $out
puts "RETIME: [llength $endpoints] endpoints, corner $corner, mode $mode, [file tail $::env(RETIME_DB)]"
