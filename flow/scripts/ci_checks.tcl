# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks for CI
# ============================================================================

# CI_STEP is one of: supply (on 2_floorplan.odb), func or shift (on
# 3_3_place_gp.odb, with that mode's SDC). Each prints its findings and
# stops with an error on the first failed step.

set step $::env(CI_STEP)
set failures 0
proc fail {message} {
  puts "CI FAIL: $message"
  incr ::failures
}

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set stage [expr {$step eq "supply" ? "2_floorplan" : "3_3_place_gp"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
if {$step eq "supply"} {
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr loose
        if {$loose <= 5} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$loose} {
    fail "$loose supply pins unconnected"
  }

  # Grid shapes and the macros' supply pins must all reach the level's pins.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/ci_$net.rpt} message]} {
      fail "power grid $net: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$step in {func shift}} {
  # Every name in the SDC must match something.
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::ci_COMMAND {*}$args]
      if {![llength $found]} {
        fail "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  read_sdc $::env(LEVEL_DIR)/$step.sdc
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement

  # Pins held by case analysis (SE in functional mode) are not endpoints.
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
  # shift mode every register behind a clock gate looks unclocked. That
  # mode is held to its names only, and sign-off times it in full.
  set listing $::env(REPORTS_DIR)/ci_unconstrained_$step.rpt
  check_setup -verbose -unconstrained_endpoints > $listing
  set unconstrained 0
  foreach line [split [read [set channel [open $listing]]] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    set pins [::ci_get_pins -quiet $name]
    if {[llength $pins] && [sta::pin_sim_logic_value [lindex $pins 0]] in {0 1}} {
      continue
    }
    incr unconstrained
    if {$unconstrained <= 5} {
      puts "  unconstrained endpoint $name"
    }
  }
  close $channel
  if {$unconstrained && $step eq "func"} {
    fail "$unconstrained unconstrained endpoints in $step mode"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
if {$step eq "func"} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    set orientation [$inst getOrient]
    if {$orientation in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
      fail "macro $name is turned $orientation, which its master does not allow"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMax] > [$second xMin] && [$second xMax] > [$box xMin] && [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "ci_checks: [llength $macros] macros checked"
}

if {$failures} {
  error "ci_checks: $step failed ($failures)"
}
puts "ci_checks: $step passed"
