# ============================================================================
# top_layer_rc.tcl : resistance of the power layers M8 and M9
# ============================================================================

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
