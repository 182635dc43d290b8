# ----------------------------------------------------------------------------
# rewire_timing.tcl  Slack of the rewired paths at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(REWIRE_CORNER)
set mode   $::env(REWIRE_MODE)
set base   [expr {[info exists ::env(REWIRE_BASE)] && $::env(REWIRE_BASE)}]
set tag    [expr {$base ? "BASE" : "REWIRE"}]

# The mode's own constraints read as sign-off reads them, the parasitics
# first, so that the port budgets find sign-off's reference register. With
# REWIRE_BASE set, the database is the one before the change, and only the
# pins of base cells are timed.
load_corners [list $corner] $::env(REWIRE_OUT)
set ::clock_tree_built 1
read_spef $::env(REWIRE_SPEF)
read_constraints [file join [file dirname [info script]] .. constraints ncf_$mode.sdc]
read_spef $::env(REWIRE_SPEF)

# Pins that the rewire moved, and the spare flip-flops that it used
set pins {}
set file [open $::env(REWIRE_LIST)]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match "#*" [lindex $fields 0]]} continue
  if {[lindex $fields 0] eq "time"} {
    lappend pins [lindex $fields 1]
    continue
  }
  lassign $fields - load_name net_name
  foreach name [list $load_name $net_name] {
    set inst [string range $name 0 [string last / $name]-1]
    if {$base} {
      if {![string match spare_* $inst]} {
        lappend pins $name
      }
    } elseif {[string match spare_*_dff_* $inst]} {
      lappend pins $inst/CLK
    }
  }
  if {!$base} {
    lappend pins $load_name
  }
}
close $file

utl::teeFileBegin [file join $::env(PNR_REPORTS) [file rootname [file tail $::env(REWIRE_OUT)]]_timing_${corner}_$mode.rpt]
foreach pin [lsort -unique $pins] {
  set sta_pin [get_pins $pin]
  foreach {check delay} {setup max hold min} {
    set side  [expr {[string match */CLK $pin] ? "-from" : "-through"}]
    set paths [find_timing_paths $side $sta_pin -path_delay $delay]
    if {[llength $paths] == 0} {
      fail_check "Rewire: no $check path through $pin."
      continue
    }
    set path [lindex $paths 0]
    puts [format "%s %-4s %-5s %-5s %8.1f ps  %s  from %s to %s" $tag $corner $mode $check [get_property $path slack] $pin \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach pin [lsort -unique $pins] {
  set sta_pin [get_pins $pin]
  set side [expr {[string match */CLK $pin] ? "-from" : "-through"}]
  report_checks $side $sta_pin -path_delay max -fields {slew cap fanout} -digits 1
}
utl::teeFileEnd

if {[llength $::stage_failures] > 0} {
  utl::error FLW 95 "Rewire timing: [join $::stage_failures {; }]"
}
