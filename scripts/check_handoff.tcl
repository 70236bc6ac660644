# ============================================================================
# check_handoff.tcl : one reading session of the hand-off views
# ============================================================================

set step    $::env(CHECK_STEP)
set level   $::env(CHECK_LEVEL)
set views   $::env(CHECK_VIEWS)
set corners {slow typical fast}

# attempt NAME BODY: run BODY between the markers that check_handoff.py
# reads, with its result or error on the closing line
proc attempt {name body} {
  puts "@@ begin $name"
  if {[catch {uplevel 1 $body} result]} {
    puts "@@ end $name error: [lindex [split $result \n] 0]"
  } else {
    puts "@@ end $name $result"
  }
}

# libraries CORNER: the kit's and the SRAMs' Liberty files at a corner, and
# at the top the partition's model
proc libraries {corner} {
  global level
  set stream [open $::env(CHECK_LIBS_$corner)]
  set files [split [string trim [read $stream]]]
  close $stream
  if {$level eq "cqf_port"} {
    return [lsearch -all -inline -not -glob $files */cqf_port_*.lib]
  }
  return $files
}

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
if {$step eq "liberty"} {
  foreach corner $corners {
    attempt "liberty $corner" {
      read_liberty $views/${level}_$corner.lib
      set cell [get_lib_cells ${level}_$corner/$level]
      set pins [get_lib_pins ${level}_$corner/$level/*]
      format "library ${level}_$corner, cell $level with %d pins" [llength $pins]
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist, SPEF and the constraints of a mode
# ----------------------------------------------------------------------------

# The functional session judges the netlist and SPEF, and both sessions
# time their mode at every corner for the comparison with the session that
# wrote the SDC.
if {$step in {func shift}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  attempt "netlist $step" {
    read_verilog $views/6_final.v
    link_design $level
    format "%d instances" [llength [get_cells *]]
  }
  # Each SPEF is read without -name. With one, the corner was timed without
  # its parasitics.
  foreach corner $corners {
    attempt "spef $step $corner" {
      read_spef -corner $corner $views/6_final_$corner.spef
      sta::redirect_string_begin
      report_parasitic_annotation
      set annotation [sta::redirect_string_end]
      regexp {Found (\d+) unannotated} $annotation -> unannotated
      regexp {Found (\d+) partially} $annotation -> partial
      if {$partial > 0} {
        error "$partial drivers partially annotated"
      }
      format "read, %d drivers without parasitics" $unannotated
    }
  }
  attempt "sdc $step" {
    read_sdc $views/$step.sdc
    format "%d clocks" [llength [all_clocks]]
  }
  attempt "slack $step" {
    set found {}
    foreach corner $corners {
      foreach side {max min} {
        lappend found [format "%s %s %.3f %.3f" $corner $side \
          [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
      }
    }
    join $found ";"
  }
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
if {$step eq "lef"} {
  read_lef $::env(CHECK_TECH_LEF)
  attempt lef {
    read_lef $views/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "no macro $level"
    }
    set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
    format "macro %s, %s, %.3f x %.3f um, %d pins" $level [$master getType] \
      [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
      [llength [$master getMTerms]]
  }
}
