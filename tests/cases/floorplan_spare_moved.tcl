# ----------------------------------------------------------------------------
# floorplan_spare_moved.tcl  Placed ncf with one spare group broken
# ----------------------------------------------------------------------------

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One NAND of group 00 moves into SRAM channel 0, another loses its tie, and
# a third drives a load
foreach name {spare_00_nand2_1 spare_00_nand2_2 spare_00_inv_0} {
  [$block findInst $name] setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[string match spare_00_tie_net_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set moved [$block findInst spare_00_nand2_0]
$moved setPlacementStatus PLACED
$moved setLocation [expr {round(10.0 * $dbu)}] [expr {round(50.0 * $dbu)}]
$moved setPlacementStatus FIRM

set untied [$block findInst spare_00_nand2_1]
[$untied findITerm A] disconnect

set loaded [$block findInst spare_00_nand2_2]
set net [odb::dbNet_create $block spare_00_loaded]
[$loaded findITerm Y] connect $net
[[$block findInst spare_00_inv_0] findITerm A] disconnect
[[$block findInst spare_00_inv_0] findITerm A] connect $net

write_db $::env(FLOORPLAN_BAD_DB)
