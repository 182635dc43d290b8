# ----------------------------------------------------------------------------
# cr2_faults_netlist.tcl  Connectivity of a database for fault analysis
# ----------------------------------------------------------------------------

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set out   [open $::env(FAULT_NETLIST) w]

proc net_name {net} {
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

# Ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out "port [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]]"
}

# Instances and their signal pins
set count 0
foreach inst [$block getInsts] {
  puts $out "inst [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out "pin [$mterm getName] [$mterm getIoType] [net_name [$iterm getNet]]"
  }
  incr count
}
close $out

# Verilog for the gate-level confirmation
write_verilog $::env(FAULT_VERILOG)
puts "FAULT NETLIST: $count instances"
