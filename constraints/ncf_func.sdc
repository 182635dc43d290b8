# ----------------------------------------------------------------------------
# ncf_func.sdc  Functional mode constraints of the ncf block
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_mod -period 1000 [get_ports clk_mod]
create_clock -name clk_fe  -period 2000 [get_ports clk_fe]

set_clock_uncertainty -setup 30 [get_clocks clk_mod]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -hold  8  [get_clocks {clk_mod clk_fe}]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ============================================================================
# Test controls
# ============================================================================

# test_mode is tied low in functional operation, which selects the reset
# synchronizers over the direct reset pins.
set_case_analysis 0 [get_ports test_mode]

# The implementation flow sets NCF_SCAN_EN_FREE and leaves scan_en free, so
# that hold repair also covers the shift paths. No flow stage reads the shift
# constraints.
set scan_en_free [expr {[info exists ::env(NCF_SCAN_EN_FREE)] && $::env(NCF_SCAN_EN_FREE)}]
if {!$scan_en_free} {
    # scan_en is tied low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port drivers and loads
# ============================================================================

# 10 fF is the receiving cell's input (about 1 fF) and 50 um of top-level wire
# at 0.17 fF/um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Modulator interface, clk_mod
set mod_outside [at_mean_arrival clk_mod]
set mod_inputs  [get_ports {mod_s1_data[*] mod_s2_data[*]}]
set mod_outputs [get_ports {mod_dither[*]}]

set_input_delay  {*}$mod_outside -max 350 $mod_inputs
set_input_delay  {*}$mod_outside -min 0   $mod_inputs
set_output_delay {*}$mod_outside -max 350 $mod_outputs
set_output_delay {*}$mod_outside -min 0   $mod_outputs

# Front-end links, clk_fe
set fe_outside [at_mean_arrival clk_fe]
set fe_inputs  [get_ports {fe_cfg_data[*] fe_cfg_valid fe_rsp_ready}]
set fe_outputs [get_ports {fe_out_data[*] fe_out_valid fe_cfg_ready fe_rsp_data[*] fe_rsp_valid}]

set_input_delay  {*}$fe_outside -max 900 $fe_inputs
set_input_delay  {*}$fe_outside -min 0   $fe_inputs
set_output_delay {*}$fe_outside -max 900 $fe_outputs
set_output_delay {*}$fe_outside -min 0   $fe_outputs

# Scan chains 0 to 14 on clk_mod, chain 15 on clk_fe
set scan_in_mod  {}
set scan_out_mod {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_in_mod  [get_ports "scan_in\[$chain\]"]
    lappend scan_out_mod [get_ports "scan_out\[$chain\]"]
}
set scan_in_fe  [get_ports {scan_in[15]}]
set scan_out_fe [get_ports {scan_out[15]}]

# Scan ports are static in this mode. They get half of each period outside,
# so that the flow keeps them short and repairs their hold, which is the same
# check as in shift.
set_input_delay  {*}$mod_outside -max 500  $scan_in_mod
set_input_delay  {*}$mod_outside -min 0    $scan_in_mod
set_output_delay {*}$mod_outside -max 500  $scan_out_mod
set_output_delay {*}$mod_outside -min 0    $scan_out_mod
set_input_delay  {*}$fe_outside  -max 1000 $scan_in_fe
set_input_delay  {*}$fe_outside  -min 0    $scan_in_fe
set_output_delay {*}$fe_outside  -max 1000 $scan_out_fe
set_output_delay {*}$fe_outside  -min 0    $scan_out_fe

# A free scan_en reaches both domains and their clock gates within a period.
if {$scan_en_free} {
    set_input_delay {*}$mod_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$mod_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$fe_outside  -max 0 [get_ports scan_en] -add_delay
    set_input_delay {*}$fe_outside  -min 0 [get_ports scan_en] -add_delay
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset asserts at once and is released through its two-flop reset
# synchronizer. A bound of one period of the domain covers the clear of the
# synchronizer and the link outputs that the reset forces low. On clk_mod it
# also covers the paths from the synchronizer's output into the reset
# controller's flops, which can change a flop only in the last cycle of the
# core reset. The minimum high time of rst_mod_n keeps its fall out of that
# cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_mod_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_fe_n]

# Removal is the synchronizer's job, so no hold check on the reset ports
set_false_path -hold -from [get_ports {rst_mod_n rst_fe_n}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk_mod and clk_fe are asynchronous and cross only through two-flop
# synchronizers and Gray-pointer FIFOs. The bound of the shorter period keeps
# the bits of a Gray pointer within one capture edge of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_fe]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fe]  -to [get_clocks clk_mod]

# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe]  -to [get_clocks clk_mod]
