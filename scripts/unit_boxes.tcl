# ----------------------------------------------------------------------------
# unit_boxes.tcl  Cells of each unit against the floorplan regions
# ----------------------------------------------------------------------------

set database $::env(UNIT_DB)
set boxes    $::env(UNIT_BOXES)

if {![file exists $database]} {
  utl::error FLW 40 "$database not built yet."
}
read_db $database
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]

proc um {value} {
  expr {$value / $::dbu}
}

# ============================================================================
# Regions
# ============================================================================

# The regions of the specification, found from the placed SRAMs: a buffer
# spans its four SRAMs up to the die edges, the south band lies below the
# SRAMs, and the centre between the buffers. Lane columns are eighths of the
# die width.
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
if {[llength $srams] != 8} {
  utl::error FLW 41 "Expected 8 SRAMs, found [llength $srams]."
}
set band_top   $die_y
set buffer0_ux 0.0
set buffer1_lx $die_x
foreach sram $srams {
  set box [$sram getBBox]
  set band_top [expr {min($band_top, [um [$box yMin]])}]
  if {[um [$box xMin]] < $die_x / 2} {
    set buffer0_ux [expr {max($buffer0_ux, [um [$box xMax]])}]
  } else {
    set buffer1_lx [expr {min($buffer1_lx, [um [$box xMin]])}]
  }
}
set column [expr {$die_x / 8.0}]

set regions [dict create \
  south   [list 0 0 $die_x $band_top] \
  buffer0 [list 0 $band_top $buffer0_ux $die_y] \
  buffer1 [list $buffer1_lx $band_top $die_x $die_y] \
  centre  [list $buffer0_ux $band_top $buffer1_lx $die_y]]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set regions column$lane [list [expr {$lane * $column}] 0 [expr {($lane + 1) * $column}] $band_top]
}

# Channel between each pair of facing SRAMs, by SRAM name
set channels [dict create]
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
foreach {west east} $sorted {
  set channel [list [um [[$west getBBox] xMax]] [um [[$west getBBox] yMin]] \
                    [um [[$east getBBox] xMin]] [um [[$east getBBox] yMax]]]
  dict set channels [$west getName] $channel
  dict set channels [$east getName] $channel
}

# ============================================================================
# Units
# ============================================================================

# Unit of a cell from its hierarchical name. Cells at the top (port and
# repair buffers, scan enable buffers, taps) belong to no unit.
set unit_patterns {
  aligner     {u_aligner/*}
  stage1      {u_stage1/*}
  cancel      {u_cancel/*}
  decimator   {u_decimator/*}
  correlator  {u_correlator/*}
  config      {u_config/* u_config_crossing/* u_response_crossing/* u_output_crossing/*
               u_fe_link_control/* u_mod_reset_control/*}
}
set home_regions {
  aligner     south
  stage1      south
  cancel      south
  decimator   centre
  correlator  {centre buffer0 buffer1}
  config      centre
}

proc unit_of {name} {
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return other
}

# ============================================================================
# Channel logic
# ============================================================================

# The SRAM clock gates, and every cell from an SRAM input pin back through
# buffers to the register that drives it
set channel_logic [dict create]
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      dict set channel_logic [$inst getName] [$sram getName]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
}

# ============================================================================
# Measures
# ============================================================================

proc overlap {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region r0 s0 r1 s1
  set dx [expr {min($x1, $r1) - max($x0, $r0)}]
  set dy [expr {min($y1, $s1) - max($y0, $s0)}]
  expr {($dx > 0 && $dy > 0) ? $dx * $dy : 0.0}
}

# Per group: cells, area, area inside its home boxes, area-weighted x and y,
# and the cell centres
proc add_cell {group box homes} {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set inside 0.0
  foreach home $homes {
    set inside [expr {$inside + [overlap $box $home]}]
  }
  if {![dict exists $::groups $group]} {
    dict set ::groups $group [list 0 0.0 0.0 0.0 0.0]
  }
  lassign [dict get $::groups $group] count total in sum_x sum_y
  dict set ::groups $group [list [incr count] [expr {$total + $area}] [expr {$in + $inside}] \
    [expr {$sum_x + $area * ($x0 + $x1) / 2}] [expr {$sum_y + $area * ($y0 + $y1) / 2}]]
  dict lappend ::centres_x $group [expr {($x0 + $x1) / 2}]
  dict lappend ::centres_y $group [expr {($y0 + $y1) / 2}]
}

# Span of the middle 90% of the cell centres, so that a few cells far out
# do not hide where the group lies
proc span {values} {
  set sorted [lsort -real $values]
  set last   [expr {[llength $sorted] - 1}]
  list [lindex $sorted [expr {round(0.05 * $last)}]] [lindex $sorted [expr {round(0.95 * $last)}]]
}

set groups    [dict create]
set centres_x [dict create]
set centres_y [dict create]
set out [open $boxes w]
puts $out "# Generated by scripts/unit_boxes.tcl from $database"
puts $out "die 0 0 $die_x $die_y"
foreach {name region} $regions {
  puts $out "region $name [join $region]"
}
foreach channel [lsort -unique [dict values $channels]] {
  puts $out "channel [join $channel]"
}
foreach sram $srams {
  set box [$sram getBBox]
  puts $out "sram [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set spare_cells [dict create]
set unit_cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set name [$inst getName]
  set bbox [$inst getBBox]
  set box  [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  if {[regexp {^spare_(\d+)_} $name -> group]} {
    puts $out "spare_cell [join $box]"
    dict lappend spare_cells $group [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    continue
  }
  set unit [unit_of $name]
  lappend unit_cells [list $unit [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}] \
    [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]]
  set label $unit
  if {[regexp {^u_cancel/u_slice_(\d)/} $name -> lane]} {
    set label cancel$lane
  }
  puts $out "cell $label [join $box]"

  if {$unit ne "other"} {
    add_cell $unit $box [lmap region [dict get $home_regions $unit] {dict get $regions $region}]
  }
  if {$label ne $unit} {
    add_cell slice$lane $box [list [dict get $regions column$lane]]
  }
  if {[dict exists $channel_logic $name]} {
    add_cell channel $box [list [dict get $channels [dict get $channel_logic $name]]]
    puts $out "channel_cell [join $box]"
  }
}
close $out

# ============================================================================
# Report
# ============================================================================

puts "Database $database, die [format {%.2f x %.2f} $die_x $die_y] um"
foreach {name region} $regions {
  puts [format "REGION %-8s x %7.2f to %7.2f  y %6.2f to %6.2f" $name {*}[lindex $region 0] \
    [lindex $region 2] [lindex $region 1] [lindex $region 3]]
}
puts [format "%-15s %6s %8s %7s  %-28s %-13s %s" \
  Group Cells "Area" "Inside" "Middle 90% x, y (um)" "Centroid" "Home"]
set homes [dict merge $home_regions {channel "own channel"}]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set homes slice$lane column$lane
}
foreach group [concat [dict keys $home_regions] channel slice0 slice1 slice2 slice3 slice4 slice5 slice6 slice7] {
  if {![dict exists $groups $group]} {
    utl::error FLW 42 "No cells found for $group."
  }
  lassign [dict get $groups $group] count total in sum_x sum_y
  lassign [span [dict get $centres_x $group]] lx ux
  lassign [span [dict get $centres_y $group]] ly uy
  puts [format "UNIT %-10s %6d %8.1f %6.1f%%  %5.1f-%5.1f, %4.1f-%4.1f  %5.1f, %4.1f  %s" \
    $group $count $total [expr {100.0 * $in / $total}] $lx $ux $ly $uy \
    [expr {$sum_x / $total}] [expr {$sum_y / $total}] [dict get $homes $group]]
}
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [dict get $groups slice$lane] count total in sum_x
  puts [format "SLICE %d centroid x %6.1f um, column centre %6.1f um, offset %+6.1f um" \
    $lane [expr {$sum_x / $total}] [expr {($lane + 0.5) * $column}] \
    [expr {$sum_x / $total - ($lane + 0.5) * $column}]]
}

# Units around each spare group: cell area within 15 um, in x plus y
set radius 15.0
foreach group [lsort [dict keys $spare_cells]] {
  set cells [dict get $spare_cells $group]
  set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / [llength $cells]}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
  set near [dict create]
  set total 0.0
  foreach cell $unit_cells {
    lassign $cell unit cx cy area
    if {abs($cx - $x) + abs($cy - $y) > $radius} continue
    dict set near $unit [expr {([dict exists $near $unit] ? [dict get $near $unit] : 0.0) + $area}]
    set total [expr {$total + $area}]
  }
  set shares [lmap {unit area} [lsort -stride 2 -index 1 -real -decreasing $near] {
    if {$area < 0.1 * $total} continue
    format "%s %.0f%%" $unit [expr {100.0 * $area / $total}]
  }]
  puts [format "SPARE spare_%s  %6.1f, %5.1f um  %2d cells  %s" $group $x $y [llength $cells] [join $shares ", "]]
}
