# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_corners {slow fast} $::env(PNR_RESULTS)/3_dpl.odb
read_constraints $::env(PNR_SDC)

# ============================================================================
# Trees
# ============================================================================

# LVT buffers only, so that every sink sees the same threshold
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

set_routing_layers -signal $::env(BACKEND_SIGNAL_LAYERS) \
                   -clock  $::env(BACKEND_CLOCK_LAYERS)
estimate_parasitics -placement

# ============================================================================
# SRAM clock gates
# ============================================================================

# An SRAM clock pin loads 25 fF. The wrapper's ICGx1 reached 337 ps of slew
# into it at SS (run release-3), so each SRAM's gate becomes an ICGx4, about
# 85 ps into that load, and stands in the channel one micron from the clock
# pin, so that its output is a stub. The clock reaches the gate on the tree.
set sram_gate [[ord::get_db] findMaster $::env(BACKEND_SRAM_GATE)]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set srams     [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PNR_SRAM_MASTER)} continue
  set inst
}]
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  set driver    [net_driver [$clock_pin getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 22 "SRAM [$sram getName]: the clock pin is not driven by a clock gate."
  }
  set gate [$driver getInst]
  $gate swapMaster $sram_gate

  # MY turns the SRAM's pins to the east
  set box [$clock_pin getBBox]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $dbu}]
  } else {
    set x [expr {[$box xMin] - $dbu - [$sram_gate getWidth]}]
  }
  $gate setLocation $x [$box yMin]
}
if {[llength $srams] != 8} {
  utl::error FLW 23 "Expected 8 SRAM clock gates, found [llength $srams]."
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# Later legalizations pack hold buffers into the channels, and must not push
# the gates away from their pins
foreach sram $srams {
  [[net_driver [[$sram findITerm clk] getNet]] getInst] setPlacementStatus FIRM
}

# Each SRAM clock pin stays on its clock gate, and the builder balances the
# gates' branches against the register tree with delay buffers. With the
# SRAM pins taken off, their gates counted as empty sinks and the SRAMs were
# clocked about 350 ps after the registers.
clock_tree_synthesis \
  -buf_list              $clock_buffers \
  -root_buf              BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# Repair with the built tree
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================

# Sign-off holds each port register within 30 ps of the mean register
# arrival. The builder clocked eight 31 to 33 ps early at SS (run
# release-4), so an early port register gets delay buffers on its own clock
# pin until it is within BACKEND_PORT_EARLY of the mean. A late one is only
# reported.
set port_delays 0
foreach clock {clk_mod clk_fe} {
  set mean [mean_arrival [register_clock_pins $clock] arrival_max_rise]
  foreach pin [port_registers $clock] {
    set start [get_property $pin arrival_max_rise]
    set count 0
    while {[get_property $pin arrival_max_rise] < $mean - $::env(BACKEND_PORT_EARLY) && $count < 3} {
      incr count
      incr port_delays
      insert_buffer -load_pins $pin \
        -buffer_cell $::env(BACKEND_PORT_DELAY) \
        -buffer_name port_delay_$port_delays \
        -net_name    port_delay_net_$port_delays
      estimate_parasitics -placement
    }
    if {$count > 0} {
      puts [format "Port register %s: %d delay buffers, %.1f ps to %.1f ps against the mean %.1f ps at SS" \
        [get_full_name $pin] $count [expr {$start - $mean}] \
        [expr {[get_property $pin arrival_max_rise] - $mean}] $mean]
    }
  }
}
puts "Port register delay buffers: $port_delays"
detailed_placement
estimate_parasitics -placement
report_backend_stage 4_cts_unrepaired "after the tree, before repair"

# Setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $::env(PNR_SETUP_MARGIN) -verbose
repair_timing -hold  -hold_margin  $::env(BACKEND_HOLD_MARGIN) -verbose

detailed_placement
report_cts -out_file $::env(PNR_REPORTS)/4_cts_tree.rpt

# Mirroring and the stage's checks run in a session of their own
# (mirror.tcl). In this one, the cells and nets that the tree and the
# repairs created lie at addresses that change from run to run, and
# optimize_mirroring takes nets of equal wire length in address order, so
# the same placement came out with 23,265 to 23,267 cells mirrored.
finish_stage $::env(PNR_RESULTS)/4_cts_placed.odb
