# ----------------------------------------------------------------------------
# stage_checks.tcl  Set-up, checks and reports shared by the stages
# ----------------------------------------------------------------------------

set ::stage_failures {}

proc fail_check {message} {
  utl::warn FLW 20 $message
  lappend ::stage_failures $message
}

# Database, libraries, constraints and wire model
proc load_stage {database} {
  set_thread_count $::env(PNR_THREADS)
  foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
  }
  read_db $database

  read_constraints $::env(PNR_SDC)
  source $::env(PNR_RC_TCL)
  set_dont_use $::env(PNR_DONT_USE)
}

# Constraints. A constraint that matches no object is only a warning in
# read_sdc, so any warning fails the stage.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} error]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    utl::error FLW 21 "read_sdc $sdc: $error"
  }
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA-\d+\]} $line]} {
      fail_check "Constraint: [string trim $line]"
    }
  }
}

# Output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Port that feeds a pin, traced back through buffers and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Macros: fixed, inside the core, on the grid, apart
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail_check "Macro $name is not fixed ([$macro getPlacementStatus])."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail_check "Macro $name lies outside the core."
    }
    lassign [$macro getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail_check "Macro $name is off the manufacturing grid."
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail_check "Macro $name overlaps [$other getName]."
      }
    }
  }
  puts "Macros: [llength $macros] checked"
}

# Supplies: the grid reaches its pins and every fixed instance, and every
# cell once placement is legal
proc check_supplies {{legal 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    fail_check "$open supply pins of instances are on no net."
  }
  set scope [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$scope} message]} {
      fail_check "Supply $net: $message"
    }
  }
}

# Constraints: no unconstrained endpoint, unclocked register, loop, output
# without a delay or generated clock without a source. Reset inputs carry a
# max delay in place of an input delay. Until the chains are stitched, open
# scan inputs and enables may stand.
proc check_constraints {{allow_open_scan_pins 0}} {
  set open_scan_pins [dict create]
  if {$allow_open_scan_pins} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/$pin" 1
        }
      }
    }
  }
  foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    set left [lmap object $objects {
      if {[dict exists $open_scan_pins $object]} continue
      set object
    }]
    if {[llength $objects] > 0 && [llength $left] == 0} continue
    fail_check "[lindex $error 0] [llength $left] left, first: [lrange $left 0 9]"
  }
}

# SLVT cells and all standard cells, taps left out
proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $cells
}

proc check_slvt_share {} {
  lassign [slvt_share] slvt cells
  if {$slvt > $::env(PNR_SLVT_MAX) * $cells} {
    fail_check [format "SLVT share %.1f%% is over the limit of %.0f%%." \
      [expr {100.0 * $slvt / $cells}] [expr {100.0 * $::env(PNR_SLVT_MAX)}]]
  }
}

# Router markers in the report of -output_drc, against the router's own
# record in the database. The router writes an empty report after a clean
# route, so only a missing file means that no report was written.
proc check_router_markers {report} {
  if {![file isfile $report]} {
    fail_check "Router report $report is missing."
    return
  }
  if {[catch {open $report} file]} {
    fail_check "Router report $report cannot be read: $file"
    return
  }
  set lines [split [read $file] \n]
  close $file

  # Each marker is a type line, its sources, an optional comment and a box
  set markers 0
  set boxes   0
  set number  0
  foreach line $lines {
    incr number
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\s*bbox = \(.*\) - \(.*\) on Layer \S+} $line]} {
      incr boxes
    } elseif {![regexp {^\s*(srcs|comment|congestion information):} $line]} {
      fail_check "Router report $report, line $number is not understood: [string trim $line]"
      return
    }
  }
  if {$boxes != $markers} {
    fail_check "Router report $report holds $markers markers and $boxes boxes."
    return
  }

  set record [[ord::get_db_block] findMarkerCategory DRC]
  if {$record eq "NULL"} {
    fail_check "The database holds no marker record (DRC) of the router."
    return
  }
  set recorded [$record getMarkerCount]
  puts "Router violations: $markers in $report, $recorded in the router's record"
  if {$recorded != $markers} {
    fail_check "Router report $report holds $markers markers and the router recorded $recorded."
  } elseif {$markers > 0} {
    fail_check "Detailed routing left $markers violations."
  }
}

# Timing, area and threshold mix
proc report_stage {stage} {
  set report [file join $::env(PNR_REPORTS) ${stage}.rpt]
  estimate_parasitics -placement

  utl::teeFileBegin $report
  puts "Stage $stage, slow corner, placement parasitics"
  foreach clock {clk_mod clk_fe} {
    foreach {check delay} {setup max hold min} {
      # A new search frees the paths of the last one, so read each at once
      set worst [find_timing_paths -path_group $clock -path_delay $delay]
      set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
      set failing [find_timing_paths -path_group $clock -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      puts [format "  %-8s %-5s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" \
        $clock $check $wns $tns [llength $failing]]
    }
  }
  report_design_area

  lassign [slvt_share] slvt cells
  puts [format "  SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  utl::teeFileEnd
}

# Database out, or the failures and a non-zero exit
proc finish_stage {database} {
  if {[llength $::stage_failures] == 0} {
    write_db $database
    puts "Stage passed: $database"
    return
  }
  write_db [file rootname $database].failed.odb
  puts "Stage failed with [llength $::stage_failures] findings:"
  foreach failure $::stage_failures {
    puts "  $failure"
  }
  exit 1
}
