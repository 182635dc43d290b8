# ----------------------------------------------------------------------------
# reroute.tcl  Nets that an incremental route takes again
# ----------------------------------------------------------------------------

# Signal nets of a cell lose their wires and join the nets to route again
proc unroute_cell {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted [$net getName] 1
  }
}

# The router writes its wires back split at the edges of its work boxes,
# which lie on the gcell lines. Where such a split falls on a pin's M2 shape,
# a later detailed_route whose box ends on that line can find the pin through
# the split but none of its access points inside the box, and stop
# (DRT-1231). Each net with such a split loses its wires and joins the nets
# to route again. Returns their count.
proc unroute_split_nets {} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set grid    [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set splits  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $::rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Path points on a gcell line
    set points {}
    $decoder begin $wire
    set layer ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                           $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend points $layer $x $y
        }
      }
    }
    if {[llength $points] == 0} continue

    set pin ""
    foreach term [$net getITerms] {
      foreach shape [$term getGeometries] {
        lassign $shape shape_layer box
        set shape_layer [$shape_layer getName]
        foreach {layer x y} $points {
          if {$layer eq $shape_layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            set pin [format "%s/%s at %.3f, %.3f um on %s" [[$term getInst] getName] [[$term getMTerm] getName] \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $layer]
            break
          }
        }
        if {$pin ne ""} break
      }
      if {$pin ne ""} break
    }
    if {$pin eq ""} continue
    odb::dbWire_destroy $wire
    dict set ::rerouted [$net getName] 1
    incr splits
    puts "ECO: net [$net getName] split on the pin $pin, routed again"
  }
  return $splits
}
