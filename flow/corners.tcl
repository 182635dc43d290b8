# ----------------------------------------------------------------------------
# corners.tcl  Corners and timing summaries of the back-end stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_checks.tcl]

set ::stage_start [clock seconds]

# Libraries of each named corner, then the database and wire model
proc load_corners {corners database} {
  set_thread_count $::env(BACKEND_THREADS)
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(BACKEND_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database

  # The platform estimates clock wires at 51 ohm/um, while M5, where the
  # trees run, has 19. Clock wires are therefore estimated on M5.
  source $::env(PNR_RC_TCL)
  set_wire_rc -clock -layer M5
  set_dont_use $::env(PNR_DONT_USE)
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Register clock pins of a clock, SRAMs left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Registers that capture from an input port or launch to an output port.
# Scan enable, test mode and resets reach every register and are no
# port paths.
proc port_registers {clock} {
  set controls {scan_en test_mode rst_mod_n rst_fe_n}
  set inputs  [lmap port [get_ports -quiet [all_inputs -no_clocks]] {
    if {[get_name $port] in $controls} continue
    set port
  }]
  set names [dict create]

  # A new search frees the paths of the last one, so read each at once
  foreach side {from to} ports [list $inputs [all_outputs]] {
    foreach path [find_timing_paths -$side $ports -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $pin is_port]} continue
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean arrival of a set of clock pins, late (arrival_max_rise) or early
# (arrival_min_rise)
proc mean_arrival {pins property} {
  set times [lmap pin $pins {get_property $pin $property}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Late arrival (slow corner) and early arrival (fast corner) of each clock.
# With both corners loaded, the late arrival is the slow corner's and the
# early one the fast corner's.
proc report_clock_arrivals {} {
  report_worst_slack -max
  foreach clock {clk_mod clk_fe} {
    set all  [register_clock_pins $clock]
    set port [port_registers $clock]
    foreach {side property} {late arrival_max_rise early arrival_min_rise} {
      set times [lmap pin $all {get_property $pin $property}]
      set mean  [mean_arrival $all $property]
      set low   [tcl::mathfunc::min {*}$times]
      set high  [tcl::mathfunc::max {*}$times]
      set worst 0.0
      set worst_pin ""
      foreach pin $port {
        set offset [expr {[get_property $pin $property] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin [get_full_name $pin]
        }
      }
      puts [format "  %-8s %-5s registers %5d  arrival mean %6.1f  min %6.1f  max %6.1f ps" \
        $clock $side [llength $all] $mean $low $high]
      puts [format "  %-8s %-5s port registers %4d  worst offset from mean %6.1f ps at %s" \
        $clock $side [llength $port] $worst $worst_pin]
    }
  }
  report_sram_clocks
}

# Length of a routed wire, the sum of its segments in database units
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) \
                                  + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

# Each SRAM clock: its gate, the gate's distance to the clock pin, the routed
# length where routing exists, the slew at the pin and the arrival against
# the mean arrival at the clk_mod registers. Then the slowest clock pin of
# each clock. With both corners loaded, max is the slow corner and min the
# fast one.
proc report_sram_clocks {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers [register_clock_pins clk_mod]

  # In shift mode the hand-off constraints leave some registers behind a
  # clock gate without an arrival, which the mean leaves out
  foreach side {late early} property {arrival_max_rise arrival_min_rise} {
    set times [lmap pin $registers {
      set time [get_property $pin $property]
      if {abs($time) > 1e20} continue
      set time
    }]
    set mean($side) [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  }
  puts "SRAM clocks (arrival against the mean at the clk_mod registers)"
  puts [format "  %-24s %-18s %15s %8s %8s %8s %8s %8s" SRAM gate "gate at (um)" \
    "to pin" routed "slew" late early]
  foreach sram [get_cells -quiet -hier -filter "ref_name == $::env(PNR_SRAM_MASTER)"] {
    set pin   [get_pins [get_full_name $sram]/clk]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set gate  [[net_driver $net] getInst]
    set pin_box  [$iterm getBBox]
    set gate_box [[net_driver $net] getBBox]
    set distance [expr {(abs([$pin_box xCenter] - [$gate_box xCenter]) + \
                         abs([$pin_box yCenter] - [$gate_box yCenter])) / double($dbu)}]
    set routed "-"
    if {[$net getWire] ne "NULL"} {
      set routed [format %.2f [expr {[wire_length [$net getWire]] / double($dbu)}]]
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts [format "  %-24s %-18s %7.2f %7.2f %8.2f %8s %8.1f %8.1f %8.1f" \
      [string map {u_correlator/ "" /u_macro ""} [get_full_name $sram]] [[$gate getMaster] getName] \
      [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}] $distance $routed \
      $slew [expr {[get_property $pin arrival_max_rise] - $mean(late)}] \
      [expr {[get_property $pin arrival_min_rise] - $mean(early)}]]
  }
  foreach clock {clk_mod clk_fe} {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "  slowest %-8s clock pin %6.1f ps at %s" $clock $worst $worst_pin]
  }
}

# ============================================================================
# Timing summary
# ============================================================================

# Setup and hold of each clock at each corner
proc report_corner_timing {title} {
  puts "Timing: $title"
  foreach corner [sta::scenes] {
    foreach clock {clk_mod clk_fe} {
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                       -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        puts [format "  %-5s %-8s %-5s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" \
          $corner $clock $check $wns $tns [llength $failing]]
      }
    }
  }
}

# Timing, clock tree, area and threshold mix of a stage
proc report_backend_stage {stage title} {
  utl::teeFileBegin [file join $::env(PNR_REPORTS) ${stage}.rpt]
  puts "Stage $stage"
  report_corner_timing $title
  puts "Clock arrivals"
  report_clock_arrivals
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
  report_design_area
  lassign [slvt_share] slvt cells
  puts [format "  SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  puts [format "Run time %.1f min" [expr {([clock seconds] - $::stage_start) / 60.0}]]
  utl::teeFileEnd
}
