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
