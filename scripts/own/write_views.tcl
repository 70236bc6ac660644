# ============================================================================
# write_views.tcl : netlist and estimated SPEF of a placed level
# ============================================================================

# Flat timing wants the final netlists and SPEF. Before routing, these
# views from the placed database stand in, with wire estimates.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl

# The partition's timing model is not needed for wires, and may not exist yet
foreach lib $::env(SLOW_LIB_FILES) {
  if {![string match cqf_port_* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_db $::env(OWN_DB)
source $::env(SET_RC_TCL)

file mkdir [file dirname $::env(OWN_VIEW)]
write_verilog -remove_cells [find_physical_only_masters] $::env(OWN_VIEW).v
estimate_parasitics -placement -spef_file $::env(OWN_VIEW).spef

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# A top with a clock trunk: the trunk's nets are estimated on their own
# layers, as the flow times them (clock_trunk_rc.tcl), and replace the
# default estimate in the SPEF.
proc net_blocks {path names} {
  set blocks {}
  set stream [open $path]
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line -> found] && $found in $names} {
      set name $found
    }
    if {$name ne ""} {
      dict append blocks $name "$line\n"
      if {$line eq "*END"} {
        set name ""
      }
    }
  }
  close $stream
  return $blocks
}

proc splice_nets {path blocks} {
  set input [open $path]
  set output [open $path.splice w]
  set skip 0
  set replaced 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) } $line -> name] && [dict exists $blocks $name]} {
      puts -nonewline $output [dict get $blocks $name]
      set skip 1
      incr replaced
    } elseif {!$skip} {
      puts $output $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output
  if {$replaced != [dict size $blocks]} {
    error "write_views: $replaced of [dict size $blocks] trunk nets found in $path"
  }
  file rename -force $path.splice $path
  return $replaced
}

set block [ord::get_db_block]
if {[info exists ::env(CLOCK_TRUNK_RULE)] && [$block findNonDefaultRule $::env(CLOCK_TRUNK_RULE)] ne "NULL"} {
  source $::env(FLOW_SCRIPTS)/clock_trunk_rc.tcl
  set names [lmap net [trunk_nets] {$net getName}]
  trunk_wire_rc
  estimate_parasitics -placement -spef_file $::env(OWN_VIEW)_trunk.spef
  set blocks [net_blocks $::env(OWN_VIEW)_trunk.spef $names]
  if {[dict size $blocks] != [llength $names]} {
    error "write_views: [dict size $blocks] of [llength $names] trunk nets in the trunk's estimate"
  }
  puts "write_views: [splice_nets $::env(OWN_VIEW).spef $blocks] trunk nets estimated on their own layers"
  file delete $::env(OWN_VIEW)_trunk.spef
}
