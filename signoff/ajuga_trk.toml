include = "signoff/ajuga_trk.limits.toml"
design = "design.json"

# The layout to judge; the flow's checks point it at the placed DEF
[vars]
layout = "build/ajuga_trk/final.def"

[files]
synth = "build/ajuga_trk/synth/ajuga_trk.v"
def = "$layout"
gds = "build/ajuga_trk/results/ihp-sg13g2/ajuga_trk/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "port_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each clock that they reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "port_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the resets are held inactive while the chains shift"

# Register port handshake
# The entries below name registers of the RTL and are completed once it exists:
#   synchroniser from the port_clk request and tag registers into clk (u_port)
#   synchroniser from the clk acknowledge and tag registers into port_clk (u_port)
#   qualified for the address, write data and read data words that the handshake holds (u_port)
