# ============================================================================
# pdn.tcl : top power grid, M1 to M9
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry the power. M7 straps join them to the cell grid and to the
# partitions' M6 pins. pdngen's default cuts between M6 and M7 and between
# M8 and M9 stand closer than the deck allows, hence the cut pitches.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 32.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 32.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Upright SRAMs: M4 supply pins under the M5 straps
define_pdn_grid -name ram_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -cells {fakeram7_256x256}
add_pdn_connect -grid ram_upright -layers {M4 M5}

# Turned free lists: their M4 supply pins now run north to south, so they
# are reached from the M6 straps across them.
define_pdn_grid -name regfile_turned -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeregfile_64x64}
add_pdn_connect -grid regfile_turned -layers {M4 M6}

# Upright link RAMs: 8.36 um wide, narrower than the core's 10.8 um M5
# pitch, so they get M5 straps of their own across their M4 supply pins,
# joined to the core's M6 straps.
define_pdn_grid -name regfile_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeregfile_128x64}
add_pdn_stripe -grid regfile_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0
add_pdn_connect -grid regfile_upright -layers {M4 M5}
add_pdn_connect -grid regfile_upright -layers {M5 M6}

# Partitions: their M6 straps are their supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro \
  -cells {cqf_port} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
