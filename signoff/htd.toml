include = ["signoff/htd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The bench's own list is full at twelve runs, so this case runs as an extra bench.
[[extra_bench]]
top = "htd_tb"
files = ["tb/htd_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lone_flags +seed=13"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the core part of chain 7 and its ring-domain tail, open while clk at the last core flip-flop of the chain is low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_sync.sync_first"]
modes = ["func"]
reason = "core reset port, sampled by a two-stage synchronizer on both edges; the synchronized level closes the ports and a register-launched reset clears the core"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.u_sync.sync_first", "u_ring_rst_sync.u_sync.sync_second"]
modes = ["func"]
reason = "ring reset port, asserted asynchronously and released through a two-stage synchronizer"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.blocked"]
reason = "four-phase request and acknowledge levels, and the core's blocked level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_data"]
to = ["u_ring.frame_write", "u_ring.frame_addr", "u_ring.frame_data"]
reason = "held ring frame, unchanged while the request is high; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.frame_rdata", "u_cfg.frame_refused"]
to = ["u_ring.segment"]
reason = "response data and refused bit held from the core's acknowledge until the request drops; the ring loads them on the synchronized acknowledge"

# The release bars of a block over 10,000 cells leave the kit's extra DRC
# rules out, and they run on one core for most of an hour at this size.
[decks]
extra_rules = false
