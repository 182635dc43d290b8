# ----------------------------------------------------------------------------
# cr2.rewire  Packet error into the skip windows, from spare cells
# ----------------------------------------------------------------------------

# Change request CR-2. The window registers' next-state gates read the
# inverse of disturb from u_correlator/_2453_. They now read the inverse of
# disturb or the packet error flag, from group 10 beside them: a NAND2 of
# that inverse and the flag register's QN, then an inverter. The flag's own
# leg crosses from the configuration registers and has over 600 ps to spare.
connect spare_10_nand2_0/A                 u_correlator/_2453_/Y
connect spare_10_nand2_0/B                 u_config/status[3]$_SDFF_PP0_/QN
connect spare_10_inv_0/A                   spare_10_nand2_0/Y
connect u_correlator/_2454_/C              spare_10_inv_0/Y
connect u_correlator/_2455_/C              spare_10_inv_0/Y

# Timed but not changed: the decision gate's disturb pin, whose path has no
# room for a spare gate, and the window registers' D pins
time u_correlator/_2316_/C
time u_correlator/buffer0_disturbed$_SDFF_PP0_/D
time u_correlator/buffer1_disturbed$_SDFF_PP0_/D
