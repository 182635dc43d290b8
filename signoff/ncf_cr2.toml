# ----------------------------------------------------------------------------
# ncf_cr2.toml  Sign-off of change request CR-2 in metal
# ----------------------------------------------------------------------------

# The same limits, checks and settings as ncf.toml, on the rewired final
# database. Equivalence compares it with a synthesis of the patched RTL, and
# the RTL check and the testbench read the patched RTL and the patched
# model's vectors.
include = "signoff/ncf.limits.toml"
design  = "eco/cr2/design.json"
name    = "ncf-cr2"

[vars]
stage = "8_cr2_final"

[files]
synth = "build/cr2/synth/1_synth.v"
odb   = "build/ncf/$stage.odb"
gds   = "build/ncf/$stage.gds"

[[macro]]
name = "fakeram7_256x32"

# The technology LEF without M8, M9 and their vias, derived at build time
[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ncf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ncf_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Drivers and loads of every port, and budgets of the reset, test and scan
# ports that the specification leaves to the block
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_mod_n", "rst_fe_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through the two-stage reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mod_reset_control.state[2]", "u_fe_link_control.link_acknowledge", "u_fe_link_control.link_attention"]
reason = "link-reset handshake levels: request, acknowledge and attention, each through ncf_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config_crossing.u_fifo.write_gray", "u_config_crossing.u_fifo.read_gray", "u_config_crossing.u_fifo.read_pointer[3]",
            "u_output_crossing.u_fifo.write_gray", "u_output_crossing.u_fifo.read_gray", "u_output_crossing.u_fifo.read_pointer[4]",
            "u_response_crossing.u_fifo.write_gray", "u_response_crossing.u_fifo.read_gray", "u_response_crossing.u_fifo.read_pointer[4]",
            "u_output_crossing.underflow_toggle"]
gated_by = ["link_reset", "u_mod_reset_control.state[1]", "u_fe_link_control.link_acknowledge", "u_fe_link_control.u_request_sync.stage2"]
reason   = "Gray pointers of the three FIFOs (synthesis merges the top Gray bit with the binary one) and the underflow toggle; the synchronizers clear in link reset"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.u_fifo.memory", "u_output_crossing.u_fifo.memory", "u_response_crossing.u_fifo.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fe_rsp_data[31]"]
reason = "response words carry bit 31 clear, so the bit is tied low"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Port registers within 30 ps of the mean clock arrival
[[goal]]
figure = "port_skew_ns"
max    = 0.030

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The base build's final database. The change moves pins of spare and base
# cells onto other nets and routes those nets again, and leaves every cell,
# its place, the tree and the ports as they were.
[frozen]
start = "build/ncf/7_final.odb"
keep  = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
