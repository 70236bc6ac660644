=====================================================
rtl-01: the top's rtl check, stage by stage
=====================================================

1. Run
======

The whole sign-off run of run top-34 (record signoff-01) failed the rtl
check on the top: 2,055 of 12,853 registers' next states and 584 of
11,672 macro inputs were not matched to the RTL, five registers were
reported as differing (``u_buffer.read_here``, ``u_bufmgr.read_here``,
``u_bufmgr.round_robin_base``, ``advance_port``, ``u_dequeue.round_robin``)
and two as undecided, while the bench passed on the final netlist
(gatesim, 24 of 24) and equiv of the final netlist against the
synthesized one passed. Record rtl-01 finds the step of the flow after
which the check fails, by running the check on the databases of each step.

Every database here comes from run top-35: the partition and the top
built by ``make top-cts`` on main at commit ``630fbbb`` (the design and
flow of commit ``a63b4dc``, on which run top-34 was built), from a clean
build folder, at 8 threads. Each check is ``signoff run
signoff/cqf_top.toml --only rtl -D top_db=DATABASE --out DIR`` (signoff
1.6d), which needs the ``top_db`` entry that ``signoff/cqf_top.toml`` now
has. Each took 142 to 166 seconds. The single steps of the floorplan were
applied to the synthesized database by ``runs/rtl-01/variants.tcl``.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Database
     - rtl
   * - the early run's synthesized netlist (partition as a black box),
       linked into a database without the flow
     - pass, 6 of 6
   * - ``1_synth.odb``, the flow's synthesized database
     - pass, 6 of 6: 601 outputs, 14,647 registers' next states, 14,631
       clocks and resets, 11,672 macro inputs proved
   * - ``1_synth.odb`` with the floorplan's tie repair
       (``repair_tie_fanout``, 245 low and 22 high ties)
     - pass
   * - ``1_synth.odb`` with the floorplan's buffer removal
       (``remove_buffers``, 6,721 buffers)
     - pass
   * - ``1_synth.odb`` with ``flow/scripts/scan_swap.tcl`` alone (12,798
       flops to SDFH, SE on ``scan_en``, SI open)
     - fail, 4 of 6
   * - ``1_synth.odb`` with tie repair, buffer removal and the swap
     - fail, 4 of 6
   * - ``1_synth.odb`` with the swap, every SE on one tie-low cell, SI
       open
     - fail, 4 of 6
   * - ``1_synth.odb`` with the swap, SE on ``scan_en``, each SI on its
       own flop's D net
     - pass, 6 of 6
   * - ``2_floorplan.odb`` and ``3_place.odb`` of run top-35
     - fail, 4 of 6

Each failure is the one of run top-34: 2,049 or 2,050 registers
unmatched, the same five reported as differing, two or three undecided
(``u_enqueue.op_cells[4]`` and ``u_timer.load_left[43]`` in each, with
``u_enqueue.op_last_bytes[5]`` or ``u_qman.drain_single[4]``), and the
read addresses and enables of all eight link RAMs (584 inputs)
unmatched. ``points.txt`` lists registers of the same
name on both sides that were left without a partner::

    only in the RTL: u_buffer.read_here[0] ... [7]
    only in the final netlist: u_buffer.read_here[0] ... [7]
    only in the RTL: u_bufmgr.g_bank[0].fill_word[0] ...
    only in the final netlist: u_bufmgr.g_bank[0].fill_word[0] ...

The variant with every SE on a tie-low cell keeps each flop's D, CLK and
QN nets as in ``1_synth.odb``: a script listing the 12,855 registers of
both databases with their nets found no difference. With SE held at 0,
SDFH's next state, ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` on its
inverted output in the kit's Liberty, is that of DFFHQN. The netlist's
function is therefore the synthesized one's, and the check fails on it.
The check passes on the same swap when SI carries the same value as D,
so that SI can change nothing whatever SE does.

3. Diagnosis
============

The rtl check does not serve the top's final netlist: it fails on a
netlist that differs from one that it passes only by scan flops whose
scan input cannot act. The registers that it leaves unpaired are pairs
with the same next state in the RTL (the D1 read flags of the buffer and
of the buffer manager) and the buffer manager's per-bank fill state;
the five reported as differing lie around them. The partition, whose
flops are swapped by the same script, passes the check. Why the scan
input changes the pairing could not be found from the check's reports,
and the check is the sign-off tool's own.

The same five registers are reported when the synthesized database has
one register rewired by hand (``make rtl-synth-bad``: the D pin of
``u_buffer/read_here[0]`` on bank 1's next state), so the report does not
tell a real difference in that cluster from the failure above.

4. What followed
================

- ``signoff/pending`` holds cqf_top:rtl as a ``tool:`` row with these
  figures.
- The stand-in is ``make rtl-synth``, one of ``make signoff``'s own
  checks (``scripts/own/rtl_stand_in.py``). It reads two sign-off
  verdicts from their reports: the rtl check on the synthesized database
  (pass, 6 of 6, on run top-35's; an item of the pending row reporting
  that the row covers nothing there, which sign-off gave while the row was
  not a ``tool:`` row, is set aside), and equiv of
  the final netlist against the synthesized one from the whole run
  (passed in run top-34). A missing report or check fails it. Together
  the two carry the RTL to the final netlist.
- ``make rtl-synth-bad`` rewires one register of the synthesized database
  and must see the stand-in fail: it did, with the rtl step failing on
  2,054 registers and 584 macro inputs.
- On run top-35's routed database, ``signoff run signoff/cqf_top.toml
  --only equiv`` passed 6 of 6 items in 42 seconds: 12,851 registers'
  next states, 12,803 clocks and resets, 601 outputs and 11,672 macro
  inputs of the final netlist, scan flops and stitched chains included,
  proved equal to the synthesized netlist. With that report in place of
  the whole run's (``make rtl-synth OWN_WHOLE_REPORT=...``) the stand-in
  passed both steps. The equivalence check reads the same scan-swapped
  netlist without fault.
- Not done: a small design that shows the check's failure alone, and a
  run of the check on a final netlist whose chains are stitched with SI
  from the same register's D, which would change the scan design.

5. Tried again
==============

The row was tried again on the floorplan database of run top-36 (the
same RTL and scan swap, the free lists standing upright), with the same
command and signoff 1.6d: the check failed as before, 2,055 of 12,853
registers' next states and 584 of 11,672 macro inputs not matched, the
same five registers reported as differing, the note that the comparison
holds scan_en at 0, and 135 RTL and 65 netlist registers without a
partner. The row stays a ``tool:`` row.
