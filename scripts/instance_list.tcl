# ----------------------------------------------------------------------------
# instance_list.tcl  Instance names, masters and areas of a database
# ----------------------------------------------------------------------------

set database $::env(LIST_DB)
set output   $::env(LIST_OUT)

if {![file exists $database]} {
  puts "instance list: $database not built yet"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $output w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $handle "[$inst getName] [$master getName] [format %.5f $area]"
}
close $handle
puts "instance list: [llength [$block getInsts]] instances in $output"
