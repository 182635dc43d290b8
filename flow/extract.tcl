# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database
# ----------------------------------------------------------------------------

# The database is read alone. The platform's wire figures for placement
# would otherwise replace the technology's layer resistances in the
# extraction, which then reads hold about 4 ps worse than sign-off. Only its
# cut resistances (in kohm) are taken over, since the technology LEF has none.
read_db $::env(EXTRACT_DB)

set file [open $::env(PNR_RC_TCL)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(BACKEND_RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
