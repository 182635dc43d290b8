# ----------------------------------------------------------------------------
# eco_picture.tcl  Routed picture and boxes of a spare rewire
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rewire_spares.tcl]
read_db $::env(REWIRE_OUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_line {kind box} {
  return "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Used spares, from the list
set used [rewire_spares $::env(REWIRE_LIST)]

# Die, SRAMs, cells, spares, and the legs from each used spare's pins to
# the other pins of their nets
set out [open $::env(ECO_BOXES) w]
puts $out [box_line die $die]
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line sram [$inst getBBox]]
  } elseif {$name in $used} {
    puts $out [box_line used [$inst getBBox]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  } elseif {[string match spare_* $name]} {
    puts $out [box_line spare [$inst getBBox]]
  } elseif {[$master getType] eq "CORE"} {
    puts $out [box_line cell [$inst getBBox]]
  }
}
foreach name [dict keys $nets] {
  set pins {}
  foreach iterm [[dict get $nets $name] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list [um $x] [um $y] [expr {[[$iterm getInst] getName] in $used}]]
    }
  }
  foreach a $pins {
    if {![lindex $a 2]} continue
    foreach b $pins {
      if {$a ne $b} {
        puts $out "leg [lrange $a 0 1] [lrange $b 0 1]"
      }
    }
  }
}
close $out

save_image \
  -area  [list 0 0 [um [$die xMax]] [um [$die yMax]]] \
  -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(ECO_ROUTED)
