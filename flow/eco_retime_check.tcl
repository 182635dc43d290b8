# ----------------------------------------------------------------------------
# eco_retime_check.tcl  Hold ECO slacks after its route against before
# ----------------------------------------------------------------------------

# tclsh eco_retime_check.tcl FOLDER HOLD_MARGIN SETUP_MARGIN REPORT LIST...
lassign $argv folder margin setup_margin report
set lists [lrange $argv 4 end]
set corners {slow typical fast}
set modes   {func shift}

proc read_slacks {path} {
  set slacks [dict create]
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 3} {
      error "$path:$number: cannot parse '$line'"
    }
    dict set slacks {*}$line
  }
  close $file
  if {[dict size $slacks] == 0} {
    error "$path holds no endpoint"
  }
  return $slacks
}

# ============================================================================
# Buffered endpoints
# ============================================================================

set buffered [dict create]
foreach list $lists {
  set file [open $list]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    dict set buffered [lindex $line 0] 1
  }
  close $file
}

# ============================================================================
# Comparison
# ============================================================================

# An endpoint counts as touched at a corner and mode when either of its
# slacks moved. Every touched endpoint must keep non-negative slacks, a
# buffered endpoint must not lose hold slack, and no touched endpoint may
# lose slack below the ECO's hold margin or the route stage's setup margin.
# A buffer's own delay comes off its endpoint's setup, and the nets that the
# ECO routes again move thousands of slacks by a few picoseconds either way,
# so a loss above the margins is reported and allowed.
set failures {}
set lines {}
lappend lines [format "%-8s %-6s %8s %8s %8s %8s %8s %8s %9s %9s" \
  corner mode touched setup_wns setup_wns hold_wns hold_wns worst_setup worst_hold buffered]
lappend lines [format "%-8s %-6s %8s %8s %8s %8s %8s %8s %9s %9s" \
  "" "" "" before after before after loss_ps loss_ps hold_gain]
foreach corner $corners {
  foreach mode $modes {
    set before [read_slacks [file join $folder ${corner}_${mode}_before.txt]]
    set after  [read_slacks [file join $folder ${corner}_${mode}_after.txt]]
    if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
      lappend failures "$corner $mode: the databases give different endpoints"
      continue
    }
    set touched 0
    set wns [dict create setup_before 1e9 setup_after 1e9 hold_before 1e9 hold_after 1e9]
    set setup_loss 0.0
    set hold_loss 0.0
    set hold_gain 1e9
    dict for {pin figures} $after {
      lassign [dict get $before $pin] setup0 hold0
      lassign $figures setup1 hold1
      foreach {kind value} [list setup_before $setup0 setup_after $setup1 hold_before $hold0 hold_after $hold1] {
        if {$value ne "none" && $value < [dict get $wns $kind]} {
          dict set wns $kind $value
        }
      }
      if {$setup0 eq $setup1 && $hold0 eq $hold1} continue
      incr touched
      if {$setup1 ne "none" && $setup1 < 0} {
        lappend failures "$corner $mode: setup at $pin is $setup1 ps, $setup0 ps before"
      }
      if {$hold1 ne "none" && $hold1 < 0} {
        lappend failures "$corner $mode: hold at $pin is $hold1 ps, $hold0 ps before"
      }
      if {$setup0 ne "none" && $setup1 ne "none"} {
        set setup_loss [expr {max($setup_loss, $setup0 - $setup1)}]
        if {$setup1 < $setup0 && $setup1 < $setup_margin && $setup1 >= 0} {
          lappend failures "$corner $mode: setup at $pin fell from $setup0 to $setup1 ps, under the $setup_margin ps margin"
        }
      }
      if {$hold0 eq "none" || $hold1 eq "none"} continue
      set hold_loss [expr {max($hold_loss, $hold0 - $hold1)}]
      if {[dict exists $buffered $pin]} {
        set hold_gain [expr {min($hold_gain, $hold1 - $hold0)}]
        if {$hold1 < $hold0} {
          lappend failures "$corner $mode: hold at the buffered $pin fell from $hold0 to $hold1 ps"
        }
      } elseif {$hold1 < $hold0 && $hold1 < $margin} {
        lappend failures "$corner $mode: hold at $pin fell from $hold0 to $hold1 ps, under the $margin ps margin"
      }
    }
    lappend lines [format "%-8s %-6s %8d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %9s" \
      $corner $mode $touched [dict get $wns setup_before] [dict get $wns setup_after] \
      [dict get $wns hold_before] [dict get $wns hold_after] $setup_loss $hold_loss \
      [expr {$hold_gain == 1e9 ? "none" : [format %.2f $hold_gain]}]]
  }
}

# ============================================================================
# Report
# ============================================================================

set file [open $report w]
puts $file "# Hold ECO re-timed at every corner in both modes, from flow/eco_retime_check.tcl"
puts $file "# [dict size $buffered] buffered endpoints, hold margin $margin ps, setup margin $setup_margin ps"
foreach line $lines {
  puts $file $line
}
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

foreach line $lines {
  puts $line
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "ECO RETIME FAIL: [llength $failures] failures, see $report"
  exit 1
}
puts "ECO RETIME PASS: [dict size $buffered] buffered endpoints, every touched endpoint at every corner in both modes"
