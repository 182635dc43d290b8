# ----------------------------------------------------------------------------
# config.scn  Packet errors of the config run's own traffic
# ----------------------------------------------------------------------------

# The config run of the testbench adds its own packets to those of the
# scenario: writes to read-only and unmapped addresses, stray data words,
# bad counts, reads of unmapped addresses, the packet that a read header
# cuts short, and STATUS writes that clear the flag. The model reads these
# spans on top of the scenario of the same name, and the testbench never
# loads this file. Each line gives the cycles in which STATUS[3] is set,
# both ends inclusive, in the scenario's cycle numbering.
#
# The spans were measured on release 1.4's RTL, which sets and clears the
# flag as the CR-2 RTL does, with the status probe run from the root:
#
#   verilator --binary --timing -Wno-fatal -j 3 rtl/*.v sim/*.v tb/ncf_tb.sv \
#       tests/cr2/status_probe.sv --top-module status_probe -Mdir PROBE
#   PROBE/Vstatus_probe +test=config +period_ns=1.0 | grep '^PROBE flag'
#
# The first span opens with the scenario's write to tap 8 in cycle 396,
# which the model finds by itself, and closes with the testbench's clear.

flag      397  1638
flag      1665 1858
flag      1882 1910
flag      1934 1944
flag      1968 2008
flag      2030 2056
flag      2082 2312
flag      2339 2386
flag      2419 2470
flag      2525 2548
flag      3424 3890
