# Sandhill-SIC top level: modes, clocks, ports, macros, crossings and scan, for every top configuration

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top.shift.sdc"]

# clk_scan is clocked in the functional mode too, only so that the nodes' scan pins, whose views
# carry its arcs, stay clocked; it takes its shift-mode period and uncertainty
[[timing.clock]]
name = "clk_scan"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets beyond the specification's: scan ports in both modes, and every data port in
# shift, where the tester holds the functional ports
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Hardened node, placed four times
[[macro]]
name = "sic_node"
lef = "$node_views/sic_node.lef"
gds = "$node_gds"
lib = { slow = "$node_views/sic_node_SS.lib", typical = "$node_views/sic_node_TT.lib", fast = "$node_views/sic_node_FF.lib" }
model = [
  "rtl/sic_pkg.sv",
  "rtl/async_fifo.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/node_cancel.sv",
  "rtl/node_chain.sv",
  "rtl/node_est.sv",
  "rtl/node_gram.sv",
  "rtl/node_ingest.sv",
  "rtl/node_lane.sv",
  "rtl/node_mf.sv",
  "rtl/node_multiples.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_node.sv",
  "rtl/sic_node.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_64x64_2p.sv",
  "rtl/sync_cell.sv",
]

# Node ports in the functional mode
# The node views carry clk_scan arcs on every port (from the shift-mode view), so each node pin
# reads as clocked by its functional clock and clk_scan together. With scan_mode low no node
# register runs on clk_scan, so a path between a node pin and a top register of the pin's own
# functional clock is no crossing. No [[crossing]] key names a clock, so each entry pairs the
# node pins of one clock with top registers on that clock alone. A path between a node pin and a
# register of the other clock matches none of them and is judged as any other crossing.
# Crossings inside a node are the node's sign-off's to check. These entries come first, so that
# they take the node pins ahead of the ring node's synchroniser entry below.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_node*.est_ready", "u_node*.gram_done", "u_node*.head_*", "u_node*.chain_out_*"]
to = ["u_est.*", "u_launch.*", "u_slicer.*"]
reason = "the nodes' clk_core outputs into u_est, u_launch and u_slicer, which run on clk_core alone; the pins read as clk_core+clk_scan only through the shift view's arcs"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core_reset_sync.*", "u_est.*", "u_launch.*", "u_slicer.*"]
to = ["u_node*.est_valid", "u_node*.est_addr", "u_node*.est_data", "u_node*.gram_start", "u_node*.gram_group", "u_node*.launch_*", "u_node*.chain_in_*"]
reason = "clk_core registers of the top into the nodes' clk_core inputs, which read as clk_core+clk_scan only through the shift view's arcs"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_ring_node.data_out_q", "u_ring_node.frame_out_q", "u_ring_node.u_ring_reset_sync.u_stage2"]
to = ["u_node*.ring_in_*"]
reason = "the ring node's clk_ring output registers and ring reset into node0's ring inputs, which read as clk_ring+clk_scan only through the shift view's arcs"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_node*.ring_out_*"]
to = ["ring_return_data", "ring_return_frame"]
reason = "node3's ring outputs into the clk_ring return registers; the pins read as clk_ring+clk_scan only through the shift view's arcs"

# Configuration ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.toggle_q", "u_ring_node.u_ring_reset_sync.u_stage2", "u_ring_node.request_core_q", "u_est.status_est_frame", "u_launch.status_realign"]
reason = "request toggles, the ring's reset status and the sticky status levels, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rw_q"]
to = ["u_ring_node.cfg_value_q"]
reason = "the core copies the register only after the synchronised toggle changes, while the ring holds it"

# Scan path from the top's chain segments into node0
# The lockup latches that end the top's segments stand on the ring tree and feed node0's scan
# inputs on clk_core. The nodes' scan outputs into the next node's scan inputs stay on clk_core
# and form no crossing.
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_node*.scan_in"]
reason = "scan data moves only in shift, where every flop runs on clk_scan; scan_en holds it off in func"

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_ring_n"]
reason = "scan_mode holds every reset synchroniser's output inactive, so the raw resets reach no register in shift"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "rst_fe*_n"]
to = ["u_node*.rst_*"]
reason = "the resets pass to the nodes, which synchronise them inside, as their own sign-off checks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous resets, released through reset_sync in their own domains"

# Test inputs
[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode select, set before a test and held through it"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_node0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; each chain runs through the top's own flops before node0, so node0's scan inputs, read only in shift, are rewired and held in the functional comparison"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain passes between clock trees and at every chain end"
