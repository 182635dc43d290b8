# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_checks.tcl]
load_stage $::env(PNR_RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]

# ============================================================================
# Regions
# ============================================================================

# South band under the SRAMs, centre between the two buffers, as in
# scripts/unit_boxes.tcl
set core_ly    [expr {[$core yMin] / $dbu}]
set core_uy    [expr {[$core yMax] / $dbu}]
set band_top   $core_uy
set buffer0_ux 0.0
set buffer1_lx $die_x
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [$box yMin] / $dbu)}]
  if {[$box xMin] / $dbu < $die_x / 2} {
    set buffer0_ux [expr {max($buffer0_ux, [$box xMax] / $dbu)}]
  } else {
    set buffer1_lx [expr {min($buffer1_lx, [$box xMin] / $dbu)}]
  }
}
set column [expr {$die_x / 8.0}]

# ============================================================================
# Group sites
# ============================================================================

# Base grid: one group at the middle of each lane column in two rows of the
# south band and, between the buffers, in two rows of the centre. The lower
# south row stands 12 um above the core edge, clear of the port registers
# behind the mod_ pins. No group goes over the SRAMs, whose channels hold the
# hold buffers and SRAM clock gates.
set south_rows  [list [expr {$core_ly + 12.0}] [expr {$band_top - 8.0}]]
set centre_rows [list [expr {$band_top + 10.5}] [expr {$core_uy - 10.5}]]
set sites {}
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {($lane + 0.5) * $column}]
  foreach y $south_rows {
    lappend sites [list $x $y]
  }
  if {$x > $buffer0_ux && $x < $buffer1_lx} {
    foreach y $centre_rows {
      lappend sites [list $x $y]
    }
  }
}

# Control grid: extra groups on the lane boundaries where the control logic
# lies. The upper centre row holds the SRAM access control, the configuration
# registers and both link crossings; the lower south row the aligner, dither
# and stage-1 controls.
foreach lane {2 3 4 5 6} {
  lappend sites [list [expr {$lane * $column}] [lindex $centre_rows 1]]
}
foreach lane {3 4 5 6} {
  lappend sites [list [expr {$lane * $column}] [lindex $south_rows 0]]
}

# clk_fe registers lie under the fe_ pins, so groups in the upper centre row
# within that span also get a clk_fe flip-flop.
set fe_low  [expr {($die_x - $::env(PNR_NORTH_PIN_SPAN)) / 2}]
set fe_high [expr {($die_x + $::env(PNR_NORTH_PIN_SPAN)) / 2}]

# ============================================================================
# Group contents
# ============================================================================

# Kind, count and input pins of each spare cell. Every input of a group is
# tied low, by one tie cell for each 12 inputs.
set contents {
  DFFHQNx1_ASAP7_75t_L dff_mod 2 {D}
  NAND2x1_ASAP7_75t_L  nand2   3 {A B}
  NOR2x1_ASAP7_75t_L   nor2    3 {A B}
  INVx2_ASAP7_75t_L    inv     3 {A}
  AOI22x1_ASAP7_75t_L  aoi22   2 {A1 A2 B1 B2}
  OAI22x1_ASAP7_75t_L  oai22   2 {A1 A2 B1 B2}
  XOR2x1_ASAP7_75t_L   xor2    1 {A B}
  BUFx4_ASAP7_75t_L    buf     2 {A}
}
set fe_flop  {DFFHQNx1_ASAP7_75t_L dff_fe 1 {D}}
set tie_cell TIELOx1_ASAP7_75t_L
set tie_load 12

set clock_nets [dict create \
  dff_mod [[$block findBTerm clk_mod] getNet] \
  dff_fe  [[$block findBTerm clk_fe] getNet]]

# ============================================================================
# Rows and occupied sites
# ============================================================================

set rows [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      dict lappend row_cells [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# Row whose span holds y and x, or NULL
proc find_row {x y} {
  foreach row $::rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Free position in a row at or after x for a cell of the given width, on the
# row's sites
proc free_x {row x width} {
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set x     [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($site))) * $site}]
  set taken [expr {[dict exists $::row_cells [$row getName]] ? [dict get $::row_cells [$row getName]] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span low high
      if {$x < $high && $low < $x + $width} {
        set x [expr {[$box xMin] + int(ceil(($high - [$box xMin]) / double($site))) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    utl::error FLW 60 "No room for a spare cell in row [$row getName]."
  }
  return $x
}

# ============================================================================
# Placement
# ============================================================================

# Each group fills two abutting rows from the west end of its site, the
# flip-flops first.
proc place_cell {inst row x} {
  set width [[$inst getMaster] getWidth]
  set x [free_x $row $x $width]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::row_cells [$row getName] [list $x [expr {$x + $width}]]
  return [expr {$x + $width}]
}

set spares {}
set group 0
set spare_cells 0
set spare_area 0.0
utl::teeFileBegin $::env(PNR_REPORTS)/2_spares.rpt
puts [format "%-10s %8s %8s  %s" group x y cells]
foreach site [lsort -real -index 0 $sites] {
  lassign $site site_x site_y
  set name [format "spare_%02d" $group]
  set items $contents
  if {$site_y == [lindex $centre_rows 1] && $site_x >= $fe_low && $site_x <= $fe_high} {
    set items [concat [lrange $contents 0 3] $fe_flop [lrange $contents 4 end]]
  }

  # Instances and their input pins
  set insts {}
  set inputs {}
  foreach {master_name kind count pins} $items {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 61 "No master $master_name."
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "${name}_${kind}_$i"]
      lappend insts $inst
      foreach pin $pins {
        lappend inputs [$inst findITerm $pin]
      }
      if {[dict exists $clock_nets $kind]} {
        [$inst findITerm CLK] connect [dict get $clock_nets $kind]
      }
    }
  }
  set ties [expr {int(ceil([llength $inputs] / double($tie_load)))}]
  for {set i 0} {$i < $ties} {incr i} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "${name}_tie_$i"]
    set net [odb::dbNet_create $block "${name}_tie_net_$i"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$i * $tie_load}] [expr {($i + 1) * $tie_load - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie
  }

  # Two rows, split by width
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set x0    [expr {round(($site_x * $dbu) - $total / 4.0)}]
  set lower [find_row $x0 [expr {round($site_y * $dbu)}]]
  if {$lower eq "NULL"} {
    utl::error FLW 62 "No row under spare group $name at $site_x $site_y."
  }
  set upper [find_row $x0 [expr {[[$lower getBBox] yMax] + 1}]]
  set x     $x0
  set row   $lower
  set used  0
  foreach inst $insts {
    if {$row eq $lower && $used >= $total / 2} {
      set row $upper
      set x   $x0
    }
    set width [[$inst getMaster] getWidth]
    set x [place_cell $inst $row $x]
    incr used $width
  }

  foreach inst $insts {
    lappend spares $inst
    incr spare_cells
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }
  puts [format "%-10s %8.2f %8.2f  %d" $name $site_x $site_y [llength $insts]]
  incr group
}
puts [format "Spares: %d groups, %d cells, %.1f um2" $group $spare_cells $spare_area]
utl::teeFileEnd

# Supplies first, since global_connect skips don't-touch cells. They are then
# kept by every repair, buffer removal and the tree. The tree builder stops
# on a flip-flop that is don't-touch, so the flip-flops are only fixed.
global_connect
foreach inst $spares {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Checks
check_supplies 0

finish_stage $::env(PNR_RESULTS)/2_spares.odb
