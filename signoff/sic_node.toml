# Sandhill-SIC node partition
include = "signoff/sic_node.limits.toml"
design = "designs/sic_node.json"

# The node's final database: 6_eco once the timing ECO has run (-D node_final=6_eco)
[vars]
node_final = "6_final"

[files]
synth = "build/sic_node/synth.v"
odb = "build/sic_node/$node_final.odb"
gds = "build/sic_node/$node_final.gds"

# Hand-off views and the checksums of the netlist, DEF, SPEF and GDS, committed from a clean
# build, which every later build must give again
[[rebuilt]]
committed = "views/sic_node/manifest.txt"
built = "build/sic_node/manifest.txt"

[[rebuilt]]
committed = "views/sic_node/sic_node.lef"
built = "build/sic_node/views/sic_node.lef"

[[rebuilt]]
committed = "views/sic_node/sic_node_SS.lib"
built = "build/sic_node/views/sic_node_SS.lib"

[[rebuilt]]
committed = "views/sic_node/sic_node_TT.lib"
built = "build/sic_node/views/sic_node_TT.lib"

[[rebuilt]]
committed = "views/sic_node/sic_node_FF.lib"
built = "build/sic_node/views/sic_node_FF.lib"

[[rebuilt]]
committed = "views/sic_node/spares.csv"
built = "build/sic_node/spares.csv"

# A bench at the node's own ports, for what the top never drives: every slot with overlapping
# REs and noise on the idle chain, a data token ahead of its lane job (LANE_LATE), and est_ready
# after a core reset during a ring write
[[extra_bench]]
top = "sic_node_tb"
files = ["tb/fe_source.sv", "tb/ring_master.sv", "tb/sic_node_tb.sv"]
plusargs = ["+test=slots", "+test=late"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sic_node.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_node.shift.sdc"]

# Port budgets of the partition, counted from the mean clock arrival at its port registers.
# Core ports keep 40 % of the period inside for inputs and 50 % for outputs, samples take
# the top's 815 ps plus 50 ps of channel, and the ring 60 % of its period.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fe_tready"
modes = ["func"]
output_ns = [-0.03, 0.865]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.03, 0.865]

[[timing.port]]
name = "chain_out_*"
modes = ["func"]
output_ns = [-0.03, 0.444]

[[timing.port]]
name = "chain_in_*"
modes = ["func"]
input_ns = [0.03, 0.533]

[[timing.port]]
name = "est_ready"
modes = ["func"]
output_ns = [-0.03, 0.444]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.03, 0.533]

[[timing.port]]
name = "head_*"
modes = ["func"]
output_ns = [-0.03, 0.444]

[[timing.port]]
name = "launch_*"
modes = ["func"]
input_ns = [0.03, 0.533]

[[timing.port]]
name = "gram_done"
modes = ["func"]
output_ns = [-0.03, 0.444]

[[timing.port]]
name = "gram_*"
modes = ["func"]
input_ns = [0.03, 0.533]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.03, 0.533]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.03, 0.444]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.03, 6.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.03, 6.0]

# In shift the tester holds the functional ports; every data port is timed against clk_scan.
# scan_out leaves a lockup latch that opens at the falling edge, so it keeps 40 % outside;
# the other outputs keep 60 %.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 6.0]
output_ns = [-0.03, 4.0]

[[timing.port]]
name = "chain_out_*"
modes = ["shift"]
output_ns = [-0.03, 6.0]

[[timing.port]]
name = "est_ready"
modes = ["shift"]
output_ns = [-0.03, 6.0]

[[timing.port]]
name = "head_*"
modes = ["shift"]
output_ns = [-0.03, 6.0]

[[timing.port]]
name = "gram_done"
modes = ["shift"]
output_ns = [-0.03, 6.0]

[[timing.port]]
name = "fe_tready"
modes = ["shift"]
output_ns = [-0.03, 6.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [-0.03, 6.0]

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The top's memory, for the bench that tests the node where it stands
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.read_gray_q*", "u_ingest.u_fifo.read_bin_q*", "u_ingest.u_fifo.u_write_sync.d*"]
reason = "Gray-coded FIFO pointers, one bit changes per step; synthesis keeps the top pointer bit once, as a binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.g_entry*.entry_q*"]
reason = "FIFO words are written before the write pointer that exposes them is synchronised"

# Configuration ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.toggle_q*", "u_ring_node.request_core_q*", "u_ring_node.u_ring_reset_sync.u_stage2", "lane_late*", "misframe*"]
reason = "request toggles, the ring's reset status and the sticky status levels, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rw_q*"]
to = ["cfg_value*"]
reason = "the core copies the register only after the synchronised toggle changes, while the ring holds it"

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fe_n", "rst_ring_n"]
reason = "scan_mode holds every reset synchroniser's output inactive, so the raw resets change no register's output in shift; the sample FIFO's reset sync_cells take them only in a capture cycle, where the tester holds them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fe_n", "rst_ring_n"]
reason = "asynchronous resets, released through reset_sync in their own domains; each half of the sample FIFO asserts and releases its reset through a sync_cell on its own clock"

# Test inputs
[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode select, set before a test and held through it; scan_en is timed as a clk_core input in func and a clk_scan input in shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a chain passes between clock trees and at every chain end"
