# ============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ============================================================================

# scan_replace crashes on this platform, so each DFFHQN (DFFLQN) is rebuilt
# as the SDFH (SDFL) of the same drive. SI stays open until the chains are
# stitched after global placement. Flops with asynchronous reset (the reset
# synchronizers) have no twin and stay off the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(S?L|R)$} $master -> edge drive vt]} {
    if {[[$inst getMaster] isSequential]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
puts "scan_swap: $swapped flops now scan flops, $kept other sequential cells kept"
