# ----------------------------------------------------------------------------
# spare_trial.rewire  Trial metal-only change from spare cells
# ----------------------------------------------------------------------------

# Not a release change. CTRL's dither_en is also set while freeze is set,
# from group 14 beside the register: one inverter and one NAND. freeze's
# output is inverted (QN), so the NAND gives D or freeze.
connect spare_14_inv_0/A                  u_config/ctrl_value[1]$_SDFF_PP0_/D
connect spare_14_nand2_0/A                spare_14_inv_0/Y
connect spare_14_nand2_0/B                u_config/ctrl_value[0]$_SDFF_PP0_/QN
connect u_config/ctrl_value[1]$_SDFF_PP0_/D  spare_14_nand2_0/Y

# STATUS's tap_write_dropped is set one cycle late, through a spare
# flip-flop of group 15 and an inverter for its inverted output
connect spare_15_dff_mod_0/D              u_config/status[0]$_SDFF_PP0_/D
connect spare_15_inv_0/A                  spare_15_dff_mod_0/QN
connect u_config/status[0]$_SDFF_PP0_/D   spare_15_inv_0/Y
