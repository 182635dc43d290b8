# ----------------------------------------------------------------------------
# power_breakdown.tcl  Workload power of the sign-off run, by cell
# ----------------------------------------------------------------------------

set signoff [file normalize $::env(POWER_SIGNOFF)]
set out     [file normalize $::env(POWER_OUT)]

proc fail {message} {
  puts "POWER BREAKDOWN FAIL: $message"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Key of a pin in the sign-off activity file
proc activity_key {pin} {
  string map {\\ {} / .} [get_full_name $pin]
}

proc tsv {handle args} {
  puts $handle [join $args \t]
}

# ============================================================================
# The sign-off power check's own inputs
# ============================================================================

# The libraries, database, parasitics and activity are read from the check's
# own script, so that this session loads exactly what the check loaded. Paths
# under the folder that the check ran in are moved to the folder given here.
set check_script [file join $signoff power power.tcl]
if {![file exists $check_script]} {
  fail "$check_script is missing"
}
set handle [open $check_script]
set text [read $handle]
close $handle
namespace eval ::so {}
foreach name {here libs odb spef annotate} {
  if {![regexp -line "^set ::so::$name \[^\n\]*\$" $text line]} {
    fail "$check_script sets no ::so::$name"
  }
  eval $line
}
set origin [file dirname $::so::here]
proc local {path} {
  string map [list $::origin/ $::signoff/] $path
}

set libs      [lmap lib $::so::libs {local $lib}]
set database  [local $::so::odb]
set spef      [local $::so::spef]
set annotate  [local $::so::annotate]
set ports_sdc [file join $signoff power ports.sdc]
set mode_sdc  [file join $signoff power mode.sdc]
set groups    [file join $signoff power clocks.log]
foreach file [list {*}$libs $database $spef $annotate $ports_sdc $mode_sdc $groups] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $out

# ============================================================================
# Load as the check does
# ============================================================================

# No clock is defined while the power is computed, as in the check, because
# its activity is in transitions per second and a clock would rescale the
# activity of every pin that it reaches.
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
if {[catch {source $annotate} message]} {
  fail "$annotate: $message"
}
if {![array exists ::so::activity]} {
  fail "$annotate sets no activity"
}

# Groups of the check's clock session: registers, SRAMs and clock network.
# Macros go in a group of their own, as in the check's figures.
set group_of [dict create]
set handle [open $groups]
while {[gets $handle line] >= 0} {
  if {[regexp {^GROUP (sequential|clock) (\S+)$} $line -> group name]} {
    if {$group eq "clock" || ![dict exists $group_of $name]} {
      dict set group_of $name $group
    }
  }
}
close $handle
if {[dict size $group_of] == 0} {
  fail "$groups holds no GROUP line"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set group_of [string map {\\ {}} [$inst getName]] macro
  }
}

# ============================================================================
# Power of each cell
# ============================================================================

set scene [sta::cmd_scene]
set instances [open $out/instances.tsv w]
set pin_table [open $out/pins.tsv w]
set net_table [open $out/nets.tsv w]
tsv $instances instance cell group internal_w switching_w leakage_w
tsv $pin_table instance pin toggle_per_s duty
tsv $net_table net driver toggle_per_s duty capacitance_f loads

set count 0
set pins 0
set annotated 0
set measured {}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  set group combinational
  if {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  tsv $instances $name $cell $group $internal $switching $leakage
  incr count

  # Registers, SRAMs and clock gates keep their pins' activity for later
  set keep [expr {$group eq "sequential" || $group eq "macro" || [string match ICG* $cell]}]
  if {$keep} {
    lappend measured $inst
  }

  # Pin share as the check counts it
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[$inst liberty_cell] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
    if {$keep} {
      set key [activity_key $pin]
      if {[info exists ::so::activity($key)]} {
        tsv $pin_table $name [$pin port_name] {*}$::so::activity($key)
      } else {
        tsv $pin_table $name [$pin port_name] - -
      }
    }
  }
}
close $instances
close $pin_table

# ============================================================================
# Capacitance and toggle rate of each net
# ============================================================================

foreach net [get_nets *] {
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  set key [activity_key $driver]
  if {[info exists ::so::activity($key)]} {
    lassign $::so::activity($key) toggle duty
  } else {
    lassign {0 0} toggle duty
  }
  set loads [llength [sta::net_load_pins $net]]
  tsv $net_table [plain $net] [plain $driver] $toggle $duty [$net capacitance $scene max] $loads
}
close $net_table

# ============================================================================
# Clock-pin part of registers, SRAMs and clock gates
# ============================================================================

# The other pins of these cells get a toggle rate of zero in two steps,
# first the inputs and then the outputs, and keep their duty, so that each
# internal power table and its condition stay as they were. What is left at
# the end is the internal power that the clock pin's own edges draw.
proc zero_pins {cells direction} {
  foreach inst $cells {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == $direction"] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[$pin port_name] in {CLK clk}} continue
      set key [activity_key $pin]
      if {[info exists ::so::activity($key)]} {
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
      }
    }
  }
}

zero_pins $measured input
foreach inst $measured {
  set without_inputs($inst) [lindex [sta::instance_power $inst $scene] 0]
}
zero_pins $measured output
set clock_table [open $out/clock_pins.tsv w]
tsv $clock_table instance inputs_zeroed_w clock_only_w
foreach inst $measured {
  tsv $clock_table [plain $inst] $without_inputs($inst) [lindex [sta::instance_power $inst $scene] 0]
}
close $clock_table

# ============================================================================
# Clock path of each register, SRAM and clock gate
# ============================================================================

# From a clock pin up through buffers and inverters to the first clock gate
# or to the clock port
proc clock_source {pin} {
  set buffers {}
  while {1} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return [list none - $buffers]
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return [list none - $buffers]
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      return [list port [plain $driver] $buffers]
    }
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    if {[string match ICG* [$cell name]]} {
      return [list gate [plain $inst] $buffers]
    }
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      return [list other [plain $inst] $buffers]
    }
    lappend buffers [plain $inst]
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
}

set tree_table [open $out/clock_tree.tsv w]
tsv $tree_table sink clock_pin source_kind source buffers
foreach inst $measured {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin port_name] ni {CLK clk}} continue
    lassign [clock_source $pin] kind source buffers
    tsv $tree_table [plain $inst] [$pin port_name] $kind $source [expr {[llength $buffers] ? [join $buffers ,] : "-"}]
  }
}
close $tree_table

# ============================================================================
# Clock domain of each cell
# ============================================================================

# The domain of a cell is the set of clocks that launch the paths through its
# outputs in func mode, as the timer finds them with the check's mode
# constraints. The power above was computed before this.
read_sdc $mode_sdc
set domain_table [open $out/domains.tsv w]
tsv $domain_table instance clocks
foreach inst [sta::network_leaf_instances] {
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[$pin net] eq "NULL"} continue
    foreach clock [get_property $pin clock_domains] {
      lappend clocks [get_name $clock]
    }
  }

  # A cell that drives nothing, such as a dummy load of the clock tree,
  # takes the clocks that reach its inputs
  if {[llength $clocks] == 0} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  tsv $domain_table [plain $inst] [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
}
close $domain_table

set summary [open $out/session.txt w]
tsv $summary instances $count
tsv $summary pins $pins
tsv $summary annotated $annotated
tsv $summary measured [llength $measured]
tsv $summary signoff $signoff
tsv $summary database $database
tsv $summary parasitics $spef
tsv $summary activity $annotate
close $summary
puts [format "POWER BREAKDOWN session: %d cells, %d of %d pins annotated, %d clock-pin cells" \
  $count $annotated $pins [llength $measured]]
