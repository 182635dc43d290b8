# ----------------------------------------------------------------------------
# rewire_spares.tcl  Spare cells that a rewire list uses
# ----------------------------------------------------------------------------

# Cells named spare_* on either side of the list's connect lines, in order
proc rewire_spares {path} {
  set file [open $path]
  set spares {}
  foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "connect"} continue
    foreach name [lrange $fields 1 2] {
      set cell [string range $name 0 [string last / $name]-1]
      if {[string match spare_* $cell] && $cell ni $spares} {
        lappend spares $cell
      }
    }
  }
  close $file
  return $spares
}
