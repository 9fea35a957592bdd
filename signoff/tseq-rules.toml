# The block's crossings, inserted scan and power window, shared by the
# releases (signoff/tseq-common.toml) and the 512-group capture derivative
# (signoff/tseq-d512-layout.toml)
# About 130,000 instances with fill cells: the tools get twice their time
patience = 2

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from the core clock to the ring clock"

# Clock-domain crossings between the core and the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.hs_ack", "u_ring.hs_req"]
reason = "request and acknowledge of the four-phase handshake, each through two flops without reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_addr", "u_ring.hs_op", "u_ring.hs_wdata"]
reason = "staging registers of the ring node, held while the request is up; the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_rdata", "u_regs.hs_state", "u_regs.hs_code"]
reason = "answer registers of the core, held until the request falls; the node takes them after the synchronized acknowledge"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stages", "u_rst_core_ring.stages"]
reason = "core reset, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.stages"]
reason = "ring reset, released through its own synchronizer"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 chains, their test-mode gates and the lockup latch are added after placement"

# Power over the full-rate part of the workload run
[power]
from_ns = "acquisition_start_ns"
to_ns = "acquisition_end_ns"
