include = "signoff/cqf_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["flow/cqf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cqf_top/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

# The RTL has the scan ports. The top's own chains (32 to 34) are stitched
# in the layout, and the partitions' scan_out pins are not functional.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and its chains are stitched after global placement"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# The top's ring node, as in each partition
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.ack_toggle", "u_ring.u_node.request_toggle"]
reason = "the ring node's request and acknowledge toggles, each into a two-stage cqf_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.sync_rst_n"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.sync_rst_n", "ring_rst_q"]
reason = "ring reset, asserted asynchronously and released through its synchronizer and then ring_rst_q, the ring's distributed reset, which is cleared with it"

[[crossing]]
scheme = "reset"
from = ["u_ring.u_node.core_in_reset"]
reason = "the core reset level reaches the ring domain only through a synchronizer (specification, section 9)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.held_data", "u_ring.u_node.held_status"]
to = ["u_ring.u_node.words"]
reason = "ring response held until the synchronized acknowledge toggle shows it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_write", "u_ring.u_node.request_data", "u_ring.u_node.request_address"]
to = ["u_ring.u_node.access_write", "u_ring.u_node.access_data", "u_ring.u_node.access_address"]
reason = "ring request held until the synchronized request toggle shows it"

# The MAC resets pass straight to the partitions, whose own synchronizers
# release them (the partition's run checks those).
[[crossing]]
scheme = "other"
from = ["mac*_rx_rst_n", "mac*_tx_rst_n"]
to = ["u_port*.rx_rst_n", "u_port*.tx_rst_n"]
reason = "MAC resets wired to the partition's reset pins, where the partition's rx and tx reset synchronizers take them"

# ============================================================================
# Ports beyond the specification's budgets
# ============================================================================

# Scan ports in functional mode: the tightest chain budget, a tenth of a
# core cycle, since the chains do not shift in this mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]

# Scan shift: every port at 4 ns of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ============================================================================
# The hardened partition
# ============================================================================

# Views from the partition's own flow; the GDS comes with its routing.
[[macro]]
name = "cqf_port"
lef = "build/flow/cqf_port/cqf_port.lef"
gds = "build/flow/cqf_port/6_final.gds"
lib = { slow = "build/flow/cqf_port/cqf_port_slow.lib", typical = "build/flow/cqf_port/cqf_port_typical.lib", fast = "build/flow/cqf_port/cqf_port_fast.lib" }

# ============================================================================
# Directed runs beyond the bench's twelve
# ============================================================================
# Stops, restarts and commits with frames in flight or sent while the port
# is stopped, among them appends to a stopped port's draining bin while its
# begun frame is read, a transmit reset with frames past the cell buffer,
# a frame held across two receive boundaries against its own cycle's
# budget, and the free lists going round again after a core reset that
# found them part of the way round. The bench itself holds twelve runs at
# most, so these run as a second bench of the same top.
[[extra_bench]]
top = "cqf_tb"
files = ["rtl/macros/fakeram7_256x256.sv", "rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeregfile_64x64.sv",
         "tb/cqf_tb.sv"]
plusargs = ["+test=restart_cut", "+test=commit_cut", "+test=restart_tag", "+test=tx_reset_count", "+test=budget_age",
            "+test=restart_hold", "+test=commit_hold", "+test=stop_append_move", "+test=stop_append_same",
            "+test=reset_laps"]

# ============================================================================
# Built files
# ============================================================================
# The top's database, the routed one by default
[vars]
top_db = "build/flow/cqf_top/6_final.odb"

[files]
synth = "build/flow/cqf_top/1_2_yosys.v"
odb = "$top_db"
gds = "build/flow/cqf_top/6_final.gds"
