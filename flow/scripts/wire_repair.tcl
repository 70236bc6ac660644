# ============================================================================
# wire_repair.tcl : long wires buffered after the resize step
# ============================================================================

# The stock repair sets no wire length, so a register that fans out across
# the die kept one strong buffer and about 1,000 ps of wire (run top-12).
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_UM) -verbose

# Bus buffers set out across the bank channels

# The write data reaches every bank from one merge, so the repair puts the
# buffers of all its bits on the same Steiner trunk, the x of the macros'
# pin edge, and legalization stacks them in one column of rows (716
# buffers on x = 268.0 um and 714 on x = 292.0 um in run top-17). Every
# bit then drops to its bank within the same 2 um. Such lines are set out
# over SPREAD_BAND_UM in 16 lanes before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)(wire|load_slew|max_length|split|rebuffer)[0-9]+$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend lines [expr {$x / 100}] [list $y $inst]
  }
}

set lanes 16
set pitch [expr {round($::env(SPREAD_BAND_UM) * $dbu / $lanes)}]
set moved 0
dict for {key members} $lines {
  if {[llength $members] < $::env(SPREAD_MIN_BUFFERS)} {
    continue
  }
  set index 0
  foreach member [lsort -integer -index 0 $members] {
    set inst [lindex $member 1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round((($index % $lanes) - ($lanes - 1) / 2.0) * $pitch)}] $y
    incr index
    incr moved
  }
}
puts "wire_repair: $moved buffers on lines of $::env(SPREAD_MIN_BUFFERS) or more set out over $::env(SPREAD_BAND_UM) um"
