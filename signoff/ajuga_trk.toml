include = "signoff/ajuga_trk.limits.toml"
design = "design.json"

# The layout to judge; the flow's checks point it at the placed DEF
[vars]
layout = "build/ajuga_trk/final.def"

[files]
synth = "build/ajuga_trk/synth/ajuga_trk.v"
def = "$layout"
gds = "build/ajuga_trk/results/ihp-sg13g2/ajuga_trk/base/6_final.gds"

# DRC decks
# The die holds some 200,000 cells, and the release run leaves the kit's extra rules out at this
# size, so every run does.
[decks]
extra_rules = false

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
from = ["rst_n"]
to = ["u_reset.u_core_sync.*"]
modes = ["func"]
reason = "asserted asynchronously into the two-flop synchronizer that releases it in clk"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_reset.u_port_sync.*"]
modes = ["func"]
reason = "asserted asynchronously into the two-flop synchronizer that releases it in port_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_edge_sync.sync_stage2"]
reason = "the core reset enters the port domain as a level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_port_sync.sync_stage2"]
reason = "the port reset enters the core as a level through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "port_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the resets are held inactive while the chains shift"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_port.cross_req"]
reason = "the request level enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cross_ack", "u_csr.cross_ack_tag"]
reason = "the acknowledge level and its tag enter the port domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_port.cross_tag", "u_port.cross_write", "u_port.cross_addr", "u_port.cross_wdata"]
reason = "held from before the request rises until the acknowledge is seen, and read only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_rdata"]
reason = "held from before the acknowledge rises until the request falls, and taken only once the synchronized acknowledge is high"
