# ============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ============================================================================

# scan_replace crashes on this platform, so each DFFHQN is rebuilt as the
# SDFH of the same drive. SI stays open until the chains are stitched after
# global placement. Flops with asynchronous reset (the reset synchronizers)
# have no twin and stay off the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# Only clock gates and flops with asynchronous reset or set may stay. A
# falling-edge flop would need a lockup latch in its chain, so it stops here.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(S?L|R)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      if {![regexp {^(ICG|DFFASR)} $master]} {
        error "scan_swap: [$inst getName] is a $master, which has no scan twin"
      }
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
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
puts "scan_swap: $swapped flops now scan flops, $kept clock gates and reset synchronizer flops kept"
