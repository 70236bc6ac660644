# ============================================================================
# pins.tcl : ordered pin groups on the die edges
# ============================================================================

# Pins are placed by script rather than by the pin placer, whose ordered
# groups of 500 pins fall out of their spans. Pins across the north and
# south edges alternate between M3 and M5 tracks, and an M5 pin that would
# land on a supply strap of the level (::m5_straps, from the core's corner)
# moves to M3. ORFS sources hooks inside a procedure, so settings are global.

set ::pin_block [ord::get_db_block]
set ::pin_dbu   [$::pin_block getDbUnitsPerMicron]
set ::die_width  [expr {[[$::pin_block getDieArea] dx] / double($::pin_dbu)}]
set ::die_height [expr {[[$::pin_block getDieArea] dy] / double($::pin_dbu)}]
set ::core_x [expr {[[$::pin_block getCoreArea] xMin] / double($::pin_dbu)}]
set ::core_y [expr {[[$::pin_block getCoreArea] yMin] / double($::pin_dbu)}]

# Ports of one interface in bit order: a bus low bit first, then scalars
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$bits
  }
  return $names
}

proc on_strap {x} {
  set offset [expr {fmod($x - $::core_x, $::strap_pitch)}]
  foreach span $::m5_straps {
    if {$offset >= [lindex $span 0] && $offset <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc track {layer position} {
  set pitch  [dict get {M3 0.036 M4 0.048 M5 0.048} $layer]
  set offset [dict get {M3 0.009 M4 0.012 M5 0.012} $layer]
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# One pin on an edge at a position along it
proc edge_pin {name edge layer position} {
  if {$edge in {top bottom}} {
    if {$layer eq "M5" && [on_strap [track M5 $position]]} {
      set layer M3
    }
    set x [track $layer $position]
    set y [expr {$edge eq "top" ? $::die_height : 0}]
    set size [dict get {M3 {0.018 0.2} M5 {0.024 0.2}} $layer]
  } else {
    set layer M4
    set x [expr {$edge eq "right" ? $::die_width : 0}]
    set y [track M4 $position]
    set size {0.2 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $size -force_to_die_boundary
}

# One interface in order on a span of an edge, in fractions of its length,
# with its clock, if given, in the middle
proc pin_group {edge from to patterns {center ""}} {
  set names [ports_in_order $patterns]
  if {$center ne ""} {
    set names [linsert $names [expr {[llength $names] / 2}] $center]
  }
  set length [expr {$edge in {top bottom} ? $::die_width : $::die_height}]
  set start  [expr {$from * $length}]
  set step   [expr {($to - $from) * $length / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    edge_pin $name $edge $layer [expr {$start + ($index + 0.5) * $step}]
    incr index
  }
}
