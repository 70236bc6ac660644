include = "signoff/cqf_port.limits.toml"
design = "designs/cqf_port.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["flow/cqf_port/func.sdc"]
[[mode]]
name = "shift"
sdc = ["flow/cqf_port/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

# The RTL has the scan ports, with scan_in unread and scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# ============================================================================
# Port budgets, derived from the top's wire lengths
# ============================================================================

[[timing.port]]
name = ["enq_ready", "deq_*", "cyc_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
driver = "BUFx4_ASAP7_75t_L"
[[timing.port]]
name = ["enq_*", "deq_credit"]
modes = ["func"]
output_ns = [0.0, 0.833]
load_ff = 4
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
[[timing.port]]
name = ["mac_rx_*", "mac_tx_ready"]
modes = ["func"]
input_ns = [0.0, 1.03]
driver = "BUFx4_ASAP7_75t_L"
against = "pin"
[[timing.port]]
name = ["mac_tx_valid", "mac_tx_data*", "mac_tx_ctrl*"]
modes = ["func"]
output_ns = [0.0, 1.03]
load_ff = 4
against = "pin"
[[timing.port]]
name = ["ring_rst_n", "ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 4
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.555]
load_ff = 4
[[timing.port]]
name = ["mac_rx_*", "mac_tx_ready"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
against = "pin"
[[timing.port]]
name = ["mac_tx_valid", "mac_tx_data*", "mac_tx_ctrl*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4
against = "pin"
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
[[timing.port]]
name = ["core_clk", "rx_clk", "tx_clk", "ring_clk", "rx_rst_n", "tx_rst_n", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# ============================================================================
# Built files
# ============================================================================
[files]
synth = "build/flow/cqf_port/1_2_yosys.v"
odb = "build/flow/cqf_port/6_final.odb"
gds = "build/flow/cqf_port/6_final.gds"

# ============================================================================
# Ports that the interface leaves constant or unread
# ============================================================================
[[allow]]
what = "constant_output"
names = ["mac_tx_ctrl[2]", "mac_tx_ctrl[6]", "mac_tx_ctrl[7]"]
reason = "ERR is not sent on transmit and control bits 7:6 are 0 (interface reference, MAC word format)"

[[allow]]
what = "unread_input"
names = ["mac_rx_ctrl[6]", "mac_rx_ctrl[7]"]
reason = "control bits 7:6 are 0 and not read (interface reference, MAC word format)"

# ============================================================================
# Clock-domain crossings (specification, section 8)
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from = ["tx_open", "u_ring.u_node.ack_toggle", "u_ring.u_node.request_toggle",
        "u_rx_fifo.read_answer", "u_rx_fifo.read_gray", "u_rx_fifo.read_in_reset", "u_rx_fifo.read_request",
        "u_rx_fifo.write_answer", "u_rx_fifo.write_gray", "u_rx_fifo.write_in_reset", "u_rx_fifo.write_ptr[3]",
        "u_rx_fifo.write_request",
        "u_tx_fifo.read_answer", "u_tx_fifo.read_gray", "u_tx_fifo.read_in_reset", "u_tx_fifo.read_request",
        "u_tx_fifo.write_answer", "u_tx_fifo.write_gray", "u_tx_fifo.write_in_reset", "u_tx_fifo.write_ptr[4]",
        "u_tx_fifo.write_request", "u_tx_mac.sent_toggle"]
reason = "FIFO Gray pointers (the top bit is shared with the binary pointer), the FIFOs' reset handshakes, the transmit gate level, the frame-sent toggle of the MAC side and the ring node's toggles, each into a two-stage cqf_sync"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.stage1", "u_tx_reset_sync.sync_rst_n"]
reason = "MAC transmit reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage1", "u_rx_reset_sync.sync_rst_n"]
reason = "MAC receive reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "u_ring.u_node.core_in_reset", "u_rx_reset_sync.sync_rst_n", "u_tx_reset_sync.sync_rst_n"]
reason = "each domain's reset level reaches another domain only through a synchronizer (specification, section 9)"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.memory"]
to = ["u_tx_mac.in_frame", "u_tx_mac.mac_tx_ctrl", "u_tx_mac.mac_tx_data"]
reason = "transmit FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory"]
to = ["u_rx_parse.word"]
reason = "receive FIFO words, read only below the synchronized write pointer"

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

# ============================================================================
# Partition bench
# ============================================================================
# The partition alone, with its inputs driven as the top drives them, for
# a capture in the boundary cycle, a frame that spans two receive
# boundaries and budgets that bind in both counter parities on every
# entry, which the top-level bench cannot place exactly
[[extra_bench]]
top = "cqf_port_tb"
files = ["tb/port/cqf_port_tb.sv"]
plusargs = ["+test=tag_edge", "+test=budget_span", "+test=budget_parity", "+test=budget_pause"]
