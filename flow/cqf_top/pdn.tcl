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
#
# M5 is at 5.4 um wherever cells sit, and the SRAMs' own grid keeps it at
# 10.8 um over the banks, where the cell buses run. M8 is at half the M9
# pitch: with M8 at 32.4 um, the long M7 runs between M8 straps held the
# spine 12 to 15 mV down.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 32.4 -offset 4.0

# Band straps on M6: one more pair 5.6 um above each core pair wherever it
# keeps 1 um from the SRAMs and partitions, which leaves the spine and the
# two channels. At 5.6 rather than 5.4 um, the lower free lists are crossed
# by two VDD straps in place of one. A pair spans 0.144 um below its offset
# to 0.528 um above it.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram7_256x256 cqf_port}} {
    set box [$inst getBBox]
    lappend macro_rows [list [expr {([$box yMin] - [$core yMin]) / double($dbu) - 1.0}] \
      [expr {([$box yMax] - [$core yMin]) / double($dbu) + 1.0}]]
  }
}
for {set offset 6.113} {$offset < $height} {set offset [expr {$offset + 10.8}]} {
  set clear 1
  foreach range $macro_rows {
    lassign $range low high
    if {$offset + 0.528 > $low && $offset - 0.144 < $high} {
      set clear 0
      break
    }
  }
  if {$clear} {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
      -offset $offset -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Upright SRAMs: M4 supply pins under M5 straps of their own. The halo is
# 0.9 um: at 1.0 um the first rail above the north banks (336.96 um) lay on
# its edge and lost every via to M5 over the bank row. Below the banks it is
# 0.3 um, so that the M6 pair at 251 um is not cut through.
define_pdn_grid -name ram_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {0.9 0.3 0.9 0.9} -cells {fakeram7_256x256}
add_pdn_stripe -grid ram_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_connect -grid ram_upright -layers {M4 M5}
add_pdn_connect -grid ram_upright -layers {M5 M6}

# Upright link RAMs and free lists: 8.36 um wide, narrower than the core's
# 10.8 um M5 pitch, so they get M5 straps of their own across their M4
# supply pins, joined to the core's M6 straps. Two M7 pairs over each take
# its current straight up to the M8 straps of the spine, which the core's M7
# at 21.6 um does for few of them.
define_pdn_grid -name regfile_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeregfile_128x64 fakeregfile_64x64}
add_pdn_stripe -grid regfile_upright -layer M5 -width 0.12  -spacing 0.072 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid regfile_upright -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid regfile_upright -layers {M4 M5}
add_pdn_connect -grid regfile_upright -layers {M5 M6}
add_pdn_connect -grid regfile_upright -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile_upright -layers {M7 M8}

# Partitions: their M6 straps are their supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro \
  -cells {cqf_port} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
