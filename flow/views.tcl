# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed ncf, one session each
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set view    $::env(BACKEND_VIEW)
set views   $::env(BACKEND_VIEWS)
set design  ncf
set root    [file normalize [file join [file dirname [info script]] ..]]

# Cells with no function: taps, fill and decaps
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Worst setup and hold slack of each port group, with the number of paths
# found. A group with no path is unconstrained and fails the view.
proc report_port_timing {title groups} {
  puts "Port timing: $title"
  foreach {name side ports} $groups {
    set ports [get_ports -quiet $ports]
    foreach delay {max min} {
      set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1]
      if {![llength $paths]} {
        fail_check "Port group $name has no [expr {$delay eq "max" ? "setup" : "hold"}] path."
        continue
      }
      set worst [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
      set pin [expr {$side eq "from" ? [get_property $worst startpoint] : [get_property $worst endpoint]}]
      puts [format "  %-12s %-5s worst %8.1f ps  paths %5d  at %s" $name \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $worst slack] [llength $paths] \
        [get_full_name $pin]]
    }
  }
}

set port_groups {
  mod_inputs   from {mod_s1_data[*] mod_s2_data[*]}
  mod_outputs  to   {mod_dither[*]}
  fe_inputs    from {fe_cfg_data[*] fe_cfg_valid fe_rsp_ready}
  fe_outputs   to   {fe_out_data[*] fe_out_valid fe_cfg_ready fe_rsp_data[*] fe_rsp_valid}
  scan_in      from {scan_in[*]}
  scan_out     to   {scan_out[*]}
}

# ============================================================================
# Abstract and netlists
# ============================================================================

# Edge and layer of every port, as the specification places them
set pin_rules {
  {clk_mod mod_*}                        south M5
  {clk_fe fe_*}                          north M5
  {rst_* test_mode scan_en scan_in* scan_out*} west M4
}

# Edge of a pin shape on the die outline
proc pin_edge {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

if {$view eq "abstract"} {
  set_thread_count $::env(BACKEND_THREADS)
  read_db $::env(PNR_RESULTS)/7_final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  # Pins against the specification's edges and layers
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply} {
      set expected {{north south} M7}
    } else {
      set expected {}
      foreach {patterns edge layer} $pin_rules {
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set expected [list $edge $layer] }
        }
      }
    }
    if {![llength $expected]} {
      fail_check "Port $name has no edge in the specification."
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge  [pin_edge $box $die]
        set layer [[$box getTechLayer] getName]
        if {$edge ni [lindex $expected 0] || $layer ne [lindex $expected 1]} {
          fail_check "Port $name has a pin on $layer at the $edge edge, not on [lindex $expected 1] at [lindex $expected 0]."
        }
        dict incr counts [list $edge $layer [expr {$supply ? "supply" : "signal"}]]
      }
    }
  }
  puts "Pin shapes by edge and layer"
  foreach key [lsort [dict keys $counts]] {
    puts [format "  %-6s %-3s %-7s %4d" {*}$key [dict get $counts $key]]
  }

  # Supply strap ends: count, width and pitch on the north edge
  foreach net_name {VDD VSS} {
    set xs {}
    set widths {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[pin_edge $box $die] ne "north"} continue
        lappend xs [expr {[$box xMin] / double($dbu)}]
        lappend widths [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      }
    }
    set xs [lsort -real $xs]
    set pitches {}
    foreach low [lrange $xs 0 end-1] high [lrange $xs 1 end] {
      lappend pitches [format %.3f [expr {$high - $low}]]
    }
    puts [format "  %s strap ends on each of the north and south edges %d, width %s um, pitch %s um, first x %.3f, last x %.3f um" \
      $net_name [llength $xs] [lsort -unique $widths] [lsort -unique -real $pitches] [lindex $xs 0] [lindex $xs end]]
  }

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The abstract's obstructions stop where the layout's shapes stop, 0.59 um
  # short of the east edge. Every layer is blocked over the whole outline,
  # so the chip routes nothing over the block or inside its edge.
  set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" \
    {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
  }
  set file [open $views/$design.lef]
  set text [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    utl::error FLW 40 "The abstract has no obstruction section."
  }
  foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
    if {$layer ni $layers} { lappend layers $layer }
  }
  set cover [join [lmap layer $layers {format "    LAYER %s ;\n     %s" $layer $die_rect}] \n]
  set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n$cover\n  END\n"] $text]
  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file
  puts "Obstructions over the whole outline on [llength $layers] layers: $layers"

  write_verilog -remove_cells [physical_only_masters] $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells [physical_only_masters] $views/${design}_pg.v

  if {[llength $::stage_failures] > 0} {
    foreach failure $::stage_failures {
      puts "  $failure"
    }
    exit 1
  }
  exit
}

# ============================================================================
# Hand-off constraints of one mode
# ============================================================================

# The block's own constraints count the port budgets from the mean clock
# arrival at its registers, through a reference pin inside the block and a
# procedure of the sign-off tool. The hand-off copy times the budgets from
# the clocks at the pins instead, and holds no flow switch.
if {[string match sdc_* $view]} {
  set mode   [string range $view 4 end]
  set source constraints/ncf_$mode.sdc
  set file   [open $root/$source]
  set text   [read $file]
  close $file

  # substitute PATTERN REPLACEMENT: each rule must match, or the
  # constraints have changed and the conversion must be revised
  proc substitute {pattern replacement} {
    upvar text text
    if {![regsub -all -line -- $pattern $text $replacement text]} {
      utl::error FLW 41 "Hand-off constraints: no match for '$pattern'."
    }
  }

  substitute {\A# -+\n# \S+\s+.*\n# -+\n} \
    "# [string repeat - 76]\n# ncf_$mode.sdc  Hand-off constraints of ncf, $mode mode\n# [string repeat - 76]\n# Generated by flow/views.tcl from $source.\n"

  substitute {^# Built tree\nif \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}$} \
    "# Built trees\n\\1"

  substitute {^source /opt/signoff/sdc\.tcl\n\n} ""

  foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]\n} $text] {
    set text [string map [list $line "" "{*}\$$variable" "-clock $clock"] $text]
  }

  substitute {^(# =+\n# Port budgets\n# =+\n)} \
    "\\1\n# Budgets count from the clock edge at the clock pin. They equal the\n# block's own, which count from the mean arrival at its registers, when the\n# clock reaches the pin earlier by the block's insertion delay.\n"

  if {$mode eq "func"} {
    substitute {^# The implementation flow sets NCF_SCAN_EN_FREE.*\n(# .*\n)*set scan_en_free .*\nif \{!\$scan_en_free\} \{\n\s*(# .*)\n\s*(set_case_analysis 0 \[get_ports scan_en\])\n\}$} \
      "\\2\n\\3"
    substitute {^# A free scan_en .*\nif \{\$scan_en_free\} \{\n(\s+set_input_delay .*\n)+\}\n\n} ""
  }

  # Nothing of a tool's installation or of the block's inside may remain
  set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}]
  foreach word {source at_mean_arrival mean_clock_arrival reference_pin ::env clock_tree_built \
                info get_pins get_cells get_nets /opt/} {
    set found [lsearch -all -inline -regexp $lines "(^|\[^\\w\])[string map {/ \\/} $word]"]
    if {[llength $found]} {
      utl::error FLW 42 "Hand-off constraints still hold '$word': [lindex $found 0]"
    }
  }
  set output $views/${design}_$mode.sdc
  set file [open $output w]
  puts -nonewline $file $text
  close $file

  # Read back on the routed block with its parasitics, slow and fast corners
  load_corners {slow fast} $::env(PNR_RESULTS)/7_final.odb
  read_constraints $output
  read_spef $::env(BACKEND_VIEW_SPEF)
  utl::teeFileBegin [file join $::env(PNR_REPORTS) 7_views_sdc_$mode.rpt]
  puts "Hand-off constraints $output, mode $mode"
  report_corner_timing "extracted, hand-off constraints, budgets against the clock pins"
  report_port_timing "hand-off constraints, budgets against the clock pins" $port_groups
  report_clock_arrivals
  utl::teeFileEnd

  if {[llength $::stage_failures] > 0} {
    foreach failure $::stage_failures {
      puts "  $failure"
    }
    exit 1
  }
  exit
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================

# With several corners loaded, a timing model takes the slow corner's
# clock-to-output for every corner, so each session holds one corner.
load_corners [list $view] $::env(PNR_RESULTS)/7_final.odb
set ::clock_tree_built 1

# One extraction serves every corner, since the rules hold one corner. It is
# read before the constraints, whose port budgets count from the register
# nearest the mean clock arrival, so that the register is chosen on the
# extracted clock tree as in sign-off (run eco-4), and again after them, so
# that the ports' loads from the constraints are timed with it.
read_spef $::env(BACKEND_VIEW_SPEF)
read_constraints $::env(BACKEND_VIEW_SDC)
read_spef $::env(BACKEND_VIEW_SPEF)

utl::teeFileBegin [file join $::env(PNR_REPORTS) 7_views_$view.rpt]
puts "Corner $view"
report_corner_timing "extracted, $view corner, constraints without port drivers"
report_port_timing "$view corner, budgets against the mean clock arrival, no port drivers" $port_groups
puts "Clock arrivals"
report_clock_arrivals
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
utl::teeFileEnd

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

if {[llength $::stage_failures] > 0} {
  foreach failure $::stage_failures {
    puts "  $failure"
  }
  exit 1
}
