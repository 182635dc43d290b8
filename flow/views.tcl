# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed ncf, one corner a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set view    $::env(BACKEND_VIEW)
set views   $::env(BACKEND_VIEWS)
set design  ncf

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

# ============================================================================
# Abstract and netlists
# ============================================================================

if {$view eq "abstract"} {
  set_thread_count $::env(BACKEND_THREADS)
  read_db $::env(PNR_RESULTS)/7_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [physical_only_masters] $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells [physical_only_masters] $views/${design}_pg.v
  exit
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================

# With several corners loaded, a timing model takes the slow corner's
# clock-to-output for every corner, so each session holds one corner.
load_corners [list $view] $::env(PNR_RESULTS)/7_final.odb
set ::clock_tree_built 1
read_constraints $::env(BACKEND_VIEW_SDC)

# One extraction serves every corner, since the rules hold one corner
read_spef $::env(BACKEND_VIEW_SPEF)

report_corner_timing "extracted, $view corner, constraints without port drivers"
report_clock_skew -setup
report_clock_skew -hold

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

if {[llength $::stage_failures] > 0} {
  foreach failure $::stage_failures {
    puts "  $failure"
  }
  exit 1
}
