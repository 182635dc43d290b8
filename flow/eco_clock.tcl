# ----------------------------------------------------------------------------
# eco_clock.tcl  Register clock pins over the slew margin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

# Sign-off holds the slew at the registers' clock pins at the typical
# corner, with the wires extracted as flow/extract.tcl extracts them
load_corners {typical} $::env(PNR_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_spef $::env(ECO_SPEF)
read_constraints $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

# ============================================================================
# Clock pins
# ============================================================================

# Flip-flops only: the SRAM clocks stay on their gates
set pins {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || $cell eq $::env(PNR_SRAM_MASTER)} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
  lappend pins [format "%s %.1f %s" [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
}

set file [open $::env(ECO_CLOCK_LIST) w]
puts $file "# Register clock pins over $::env(ECO_CLOCK_SLEW) ps of slew at TT, with their nets, from flow/eco_clock.tcl"
foreach line $pins {
  puts $file $line
}
close $file
puts "ECO: [llength $pins] register clock pins over $::env(ECO_CLOCK_SLEW) ps of slew at TT"
foreach line $pins {
  puts "ECO:   $line"
}
