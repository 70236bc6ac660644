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
[[timing.port]]
name = ["mac_tx_valid", "mac_tx_data*", "mac_tx_ctrl*"]
modes = ["func"]
output_ns = [0.0, 1.03]
load_ff = 4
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
