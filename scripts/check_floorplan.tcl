# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed ncf held to its floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow stage_checks.tcl]

# ============================================================================
# Targets
# ============================================================================

set target_utilization   0.50
set utilization_band     0.05
set keepout_max          1.0
set channel_width        8.0
set buffer_width         52.0
set top_routing_level    7
set edge_layers          {south M5 north M5 west M4}
set spare_groups         37
set spare_distance_max   33.0
set chain_clocks         {clk_mod clk_mod clk_mod clk_mod clk_mod clk_mod clk_mod clk_mod
                          clk_mod clk_mod clk_mod clk_mod clk_mod clk_mod clk_mod clk_fe}

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tolerance [expr {round(0.001 * $dbu)}]

proc um {value} {
  expr {$value / double($::dbu)}
}

# ============================================================================
# Settings
# ============================================================================

foreach name {PNR_MIN_ROUTING_LAYER PNR_MIN_CLOCK_LAYER PNR_MAX_ROUTING_LAYER PNR_PIN_LAYER_NS PNR_PIN_LAYER_WEST} {
  set layer [$tech findLayer $::env($name)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_routing_level} {
    fail_check "Setting $name = $::env($name) is not a routing layer up to M7."
  }
}
if {$::env(PNR_SRAM_HALO) > $keepout_max} {
  fail_check "Setting PNR_SRAM_HALO = $::env(PNR_SRAM_HALO) um is over $keepout_max um."
}
if {$::env(PNR_UTILIZATION) != $target_utilization} {
  fail_check "Setting PNR_UTILIZATION = $::env(PNR_UTILIZATION) is not the target $target_utilization."
}
if {$::env(PNR_SRAM_CHANNEL) != $channel_width} {
  fail_check "Setting PNR_SRAM_CHANNEL = $::env(PNR_SRAM_CHANNEL) um is not $channel_width um."
}

# ============================================================================
# Routing layers
# ============================================================================

# A metal layer above M7 fails, and so does a shape on any other layer there
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_routing_level} continue
  if {[regexp {^M[0-9]+$} [$layer getName]]} {
    fail_check "Technology has metal layer [$layer getName] above M7."
  }
  lappend high_layers $layer
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] in $high_layers} {
        fail_check "Net [$net getName] has a wire on [[$box getTechLayer] getName]."
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] in $high_layers} {
        fail_check "Pin [$bterm getName] has a shape on [[$box getTechLayer] getName]."
      }
    }
  }
}
foreach {what level} [list "signal routing" [$block getMaxRoutingLayer] \
                           "clock routing"  [$block getMaxLayerForClock]] {
  if {$level > $top_routing_level || $level <= 0} {
    fail_check "Database $what layer limit is level $level, not M7 or below."
  }
}

# ============================================================================
# Utilization
# ============================================================================

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set starting [odb::dbDoubleProperty_find $block starting_utilization]
if {$starting eq "NULL"} {
  fail_check "Database holds no starting utilization from its floorplan."
} else {
  set starting [$starting getValue]
  if {abs($starting - $target_utilization) > $utilization_band} {
    fail_check [format "Starting utilization %.1f%% is outside %.0f%% +- %.0f points." \
      [expr {100 * $starting}] [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]
  }
  puts [format "Utilization: starting %.1f%%, placed %.1f%%" [expr {100 * $starting}] \
    [expr {100 * $placed / $core_area}]]
}

# ============================================================================
# SRAM buffers
# ============================================================================

set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PNR_SRAM_MASTER)} continue
  set inst
}]
if {[llength $srams] != 8} {
  fail_check "Found [llength $srams] SRAMs, not 8."
}

# Side of the SRAM that carries its pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set clock [[$inst findITerm clk] getBBox]
  expr {[$clock xMin] - [$box xMin] < [$box xMax] - [$clock xMax] ? "west" : "east"}
}

foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![regexp {u_sram_b([01])_[0-3]} $name -> buffer]} {
    fail_check "SRAM $name belongs to no buffer."
    continue
  }

  if {[$inst getOrient] ni {R0 MY}} {
    fail_check "SRAM $name is not upright ([$inst getOrient])."
  }
  if {$buffer == 0} {
    set low  [$core xMin]
    set high [expr {[$die xMin] + round($buffer_width * $dbu)}]
  } else {
    set low  [expr {[$die xMax] - round($buffer_width * $dbu)}]
    set high [$core xMax]
  }
  if {[$box xMin] < $low || [$box xMax] > $high || abs([$box yMax] - [$core yMax]) > $tolerance} {
    fail_check [format "SRAM %s at %.3f %.3f is outside buffer %d against the north core edge." \
      $name [um [$box xMin]] [um [$box yMin]] $buffer]
  }

  # The pins face an SRAM across a channel, whose pins face back
  set side   [pin_side $inst]
  set facing 0
  foreach other $srams {
    set other_box [$other getBBox]
    set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {abs($gap - round($channel_width * $dbu)) <= $tolerance && [pin_side $other] ne $side} {
      set facing 1
    }
  }
  if {!$facing} {
    fail_check "SRAM $name ([$inst getOrient]) has its pins on the $side side, facing no channel."
  }
}

# Outermost SRAMs flush with the west and east core edges
set west_edge [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
if {abs($west_edge - [$core xMin]) > $tolerance || abs($east_edge - [$core xMax]) > $tolerance} {
  fail_check "The buffers do not meet the west and east core edges."
}

# ============================================================================
# Keep-outs
# ============================================================================

foreach inst $srams {
  if {[$inst getHalo] ne "NULL"} {
    set halo [$inst getHalo]
    if {[um [$halo xMin]] > $keepout_max || [um [$halo xMax]] > $keepout_max ||
        [um [$halo yMin]] > $keepout_max || [um [$halo yMax]] > $keepout_max} {
      fail_check "SRAM [$inst getName] has a halo over $keepout_max um."
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {min([um [$box dx]], [um [$box dy]]) > $keepout_max} {
    fail_check [format "Placement blockage of %.2f x %.2f um is wider than %.1f um." \
      [um [$box dx]] [um [$box dy]] $keepout_max]
  }
}

# Gap from each SRAM side that faces rows to the nearest row
set rows [$block getRows]
foreach inst $srams {
  set box [$inst getBBox]
  set gaps  [dict create west {} east {} south {}]
  set walls [dict create]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      if {[$row_box xMax] <= [$box xMin]} {
        dict lappend gaps west [expr {[$box xMin] - [$row_box xMax]}]
      }
      if {[$row_box xMin] >= [$box xMax]} {
        dict lappend gaps east [expr {[$row_box xMin] - [$box xMax]}]
      }
    }
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMax] <= [$box yMin]} {
      dict lappend gaps south [expr {[$box yMin] - [$row_box yMax]}]
    }
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMax] <= [$box xMin]} {
      dict lappend walls west [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {[$other_box xMin] >= [$box xMax]} {
      dict lappend walls east [expr {[$other_box xMin] - [$box xMax]}]
    }
  }
  dict for {side values} $gaps {
    if {[llength $values] == 0} continue
    set gap [tcl::mathfunc::min {*}$values]
    if {[dict exists $walls $side] && [tcl::mathfunc::min {*}[dict get $walls $side]] < $gap} continue
    set gap [um $gap]
    if {$gap > $keepout_max + 0.001} {
      fail_check [format "Rows stand %.3f um from the %s side of SRAM %s." $gap $side [$inst getName]]
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

set die_width  [um [$die dx]]
set column     [expr {$die_width / 8}]
set sram_floor [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail_check "Pin $name has [llength $bpins] shapes."
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge east
  }

  switch -regexp -matchvar match -- $name {
    {^clk_mod$}                        { set want south; set span [list [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]] }
    {^clk_fe$}                         { set want north; set span [list [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]] }
    {^mod_s[12]_data\[([0-9]+)\]$}     { set want south; set lane [expr {[lindex $match 1] / 4}]
                                         set span [list [expr {$lane * $column}] [expr {($lane + 1) * $column}]] }
    {^mod_dither\[([0-9]+)\]$}         { set want south; set lane [lindex $match 1]
                                         set span [list [expr {$lane * $column}] [expr {($lane + 1) * $column}]] }
    {^fe_}                             { set want north; set span [list $buffer_width [expr {$die_width - $buffer_width}]] }
    {^(rst_|test_mode|scan_)}          { set want west;  set span [list 0 [um $sram_floor]] }
    default                            { set want none;  set span {0 0} }
  }
  set along [expr {$edge eq "west" ? $y : $x}]
  if {$edge ne $want || [dict get $edge_layers $want] ne $layer} {
    fail_check "Pin $name is on the $edge edge on $layer, not the $want edge on [dict get $edge_layers $want]."
  } elseif {$along < [lindex $span 0] || $along > [lindex $span 1]} {
    fail_check [format "Pin %s at %.3f um lies outside %.3f to %.3f um of the %s edge." \
      $name $along {*}$span $edge]
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr count
        if {[[$box getTechLayer] getName] ne "M7" ||
            ([$box yMin] != [$die yMin] && [$box yMax] != [$die yMax])} {
          fail_check "Supply pin of $net_name is not an M7 strap end on the north or south edge."
        }
      }
    }
  }
  if {$count == 0} {
    fail_check "Supply $net_name has no pin."
  }
}

# ============================================================================
# Scan chains
# ============================================================================

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Scan flops and ports fed by a net, through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[lindex [lmap pin [$inst getITerms] {
          if {![$pin isOutputSignal]} continue
          set pin
        }] 0] getNet]
      }
    }
  }
  list $flops $ports
}

set stitched 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    fail_check "Chain $chain has no scan_in or scan_out port."
    continue
  }
  set net    [$scan_in getNet]
  set length 0
  set clocks {}
  while {1} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] == 0 && $scan_out in $ports} break
    if {[llength $flops] != 1 || [llength $ports] > 0} {
      fail_check "Chain $chain breaks after $length flops ([llength $flops] scan inputs, ports {$ports})."
      break
    }
    set flop [lindex $flops 0]
    dict set clocks [source_port [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
    incr length
    if {$net eq "NULL" || $length > $scan_flops} {
      fail_check "Chain $chain ends open or loops after $length flops."
      break
    }
  }
  incr stitched $length
  set want [lindex $chain_clocks $chain]
  if {[dict keys $clocks] ne [list $want]} {
    fail_check "Chain $chain runs on [dict keys $clocks], not $want alone."
  }
  puts "Chain $chain: $length flops on [dict keys $clocks]"
}
if {$stitched != $scan_flops} {
  fail_check "Chains hold $stitched of $scan_flops scan flops."
}

# ============================================================================
# Spare cells
# ============================================================================

# Groups of spare_ cells: fixed, clear of the SRAM buffers and their
# channels, inputs on tie cells, outputs unloaded, and no register more than
# the target distance from a group
set sram_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set band_top [um [$core yMax]]
set buffer0_ux 0.0
set buffer1_lx [um [$die xMax]]
foreach box $sram_boxes {
  set band_top [expr {min($band_top, [um [$box yMin]])}]
  if {[um [$box xMin]] < [um [$die xMax]] / 2} {
    set buffer0_ux [expr {max($buffer0_ux, [um [$box xMax]])}]
  } else {
    set buffer1_lx [expr {min($buffer1_lx, [um [$box xMin]])}]
  }
}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(\d+)_} $name -> group]} {
    fail_check "Spare $name has no group number."
    continue
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail_check "Spare $name is [$inst getPlacementStatus], not fixed."
  }
  if {![string match DFF* $master] && ![$inst isDoNotTouch]} {
    fail_check "Spare $name is not don't-touch."
  }
  if {[um [$box yMin]] >= $band_top - 0.001 && ([um [$box xMax]] <= $buffer0_ux + 0.001 || [um [$box xMin]] >= $buffer1_lx - 0.001)} {
    fail_check "Spare $name lies in an SRAM buffer at [um [$box xMin]], [um [$box yMin]] um."
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* $master]} continue
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail_check "Spare output $name/[[$iterm getMTerm] getName] is loaded."
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      if {$net eq "NULL" || [source_port $iterm] ni {clk_mod clk_fe}} {
        fail_check "Spare flop $name is not clocked from a clock port."
      }
    } else {
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL" || ![string match spare_*_tie_* [[$driver getInst] getName]]} {
        fail_check "Spare input $name/[[$iterm getMTerm] getName] is not on a spare tie cell."
      }
    }
  }
}
if {[dict size $groups] != $spare_groups} {
  fail_check "[dict size $groups] spare groups, not $spare_groups."
}

# Group centres, and each register's distance to the nearest one, in the
# metal's x plus y
set centres [dict values [dict map {group cells} $groups {
  set x [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]]
  set y [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]]
  list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}]]
# Registers that the placement put in the SRAM channels are only counted,
# because no group may stand there.
set farthest 0.0
set farthest_name ""
set channel_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  if {$y >= $band_top && ($x < $buffer0_ux || $x >= $buffer1_lx)} {
    incr channel_registers
    continue
  }
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "Spares: %d groups, farthest register %.1f um from a group (%s), %d registers in the SRAM channels" \
  [dict size $groups] $farthest $farthest_name $channel_registers]
if {$farthest > $spare_distance_max} {
  fail_check [format "Register %s lies %.1f um from the nearest spare group, over %.1f um." $farthest_name $farthest $spare_distance_max]
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $::stage_failures] > 0} {
  puts "Floorplan check FAILED with [llength $::stage_failures] findings:"
  foreach failure $::stage_failures {
    puts "  $failure"
  }
  exit 1
}
puts "Floorplan check passed"
