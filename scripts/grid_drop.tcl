# ============================================================================
# grid_drop.tcl : static drop of the top's grid
# ============================================================================

set out $::env(GRID_OUT)
file mkdir $out
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A pdn script given in GRID_PDN replaces the database's grid. Signal wires
# stay, since the analysis reads only the supply nets.
if {[info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
  }
  source $::env(GRID_PDN)
  pdngen
  write_db $out/grid.odb
}

# Track share on M5 to M7: a track is taken where a supply wire, grown by
# the layer's spacing and half its width, covers its centre line.
proc taken_tracks {layer tracks low high} {
  set block [ord::get_db_block]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set taken 0.0
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high along_low along_high
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high along_low along_high
        }
        # Via landings run across the layer and are left out.
        if {$along_high - $along_low <= $across_high - $across_low} { continue }
        set length [expr {min($along_high, $high) - max($along_low, $low)}]
        if {$length <= 0} { continue }
        set count 0
        foreach track $tracks {
          if {$track > $across_high + $reach} { break }
          if {$track >= $across_low - $reach} { incr count }
        }
        set taken [expr {$taken + $count * double($length)}]
      }
    }
  }
  return $taken
}

# Areas as {x0 y0 x1 y1}: the die, the SRAMs, and the spine between the
# bank rows across the core
set die [$block getDieArea]
set areas [dict create die [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} { continue }
  set box [$inst getBBox]
  dict lappend areas srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMax] < $middle} { set spine_low [expr {max($spine_low, [$box yMax])}] }
  if {[$box yMin] > $middle} { set spine_high [expr {min($spine_high, [$box yMin])}] }
}
set core [$block getCoreArea]
dict set areas spine [list [list [$core xMin] $spine_low [$core xMax] $spine_high]]

set stream [open $out/tracks.csv w]
puts $stream "layer,area,track_um,taken_um,share"
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  dict for {area boxes} $areas {
    set total 0.0
    set taken 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$vertical} {
        lassign [list $x0 $x1 $y0 $y1] across_low across_high low high
      } else {
        lassign [list $y0 $y1 $x0 $x1] across_low across_high low high
      }
      set inside {}
      foreach track $tracks {
        if {$track >= $across_low && $track <= $across_high} { lappend inside $track }
      }
      set total [expr {$total + [llength $inside] * double($high - $low)}]
      set taken [expr {$taken + [taken_tracks $layer $inside $low $high]}]
    }
    puts $stream [format "%s,%s,%.1f,%.1f,%.4f" $name $area [expr {$total / $dbu}] [expr {$taken / $dbu}] [expr {$taken / $total}]]
  }
}
close $stream

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# The kit's sheet (ohm/square) and cut (ohm) resistances, as sign-off's drop
# analysis takes them. The database holds the flow's set_layer_rc values,
# which give M8 and M9 less and V9 none.
foreach {name ohms} {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.38   M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3    V9 6.3
} {
  [$tech findLayer $name] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------
set volts $::env(GRID_VOLTS)
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

set stream [open $::env(GRID_POWER)]
gets $stream
set power [dict create]
while {[gets $stream line] >= 0} {
  dict set power {*}[split $line "\t"]
}
close $stream

# The database escapes brackets in instance names, the power table does not.
set scene [sta::cmd_scene]
set watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} { continue }
  psm::set_inst_power $inst $scene [dict get $power $name]
  set watts [expr {$watts + [dict get $power $name]}]
  dict unset power $name
}
puts [format "grid_drop: %.3f mW set; %d names not in the database" [expr {$watts * 1e3}] [dict size $power]]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# Each net is fed over its block pins, the M9 straps that pdngen makes pins.
foreach name $::env(GRID_NETS) {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv \
    -error_file $out/$name.errors.txt
}
puts "grid_drop: done"
