==========================================================
top-05: cqf_top with its clock tree, stopped at pin access
==========================================================

1. Cause and fix
================

Run top-05 takes the top past placement for the first time, on the views
of the partition after its clock tree (``make port-cts-views``), which
have the routed partition's outline and pins. The RTL is that of commit
``a702ec3``; the flow is that of commit ``cf6b2f5`` (``make -o
port-abstract -o port-typical top-route PORT_VIEWS_DIR=...``).

Setup repair at placement did not converge: after 740 iterations the worst
endpoint stood at -560 ps (from -722 ps), and ``-max_iterations`` did not
stop it. Setup repair is therefore off at placement, after the tree and
after global routing, until the RTL closes the paths named in run top-04.

The clock tree is built in three branches of ``core_clk``, each with a
root buffer of its own (``flow/scripts/clock_branches.tcl``): the
partitions' pins, the top's registers and the macros' clock gates. Given
the whole net, the tree builder rebuilt the net above the roots and left
two of them unconnected, so it is given the branch nets. The balance step
(``flow/scripts/clock_balance.tcl``) then measured the branches at SS::

    clock_balance: partition pins at 461.2 ps, later than their window at 300 ps
    clock_balance: registers  before  540.7 ps, cell  17.0 ps,   8 more cells, target  693.3 ps
    clock_balance: partitions arrival  460.3 ps, target  461.2 ps
    clock_balance: registers  arrival  705.7 ps, target  693.3 ps
    clock_balance: macros     arrival  617.3 ps, target  613.3 ps

The partitions' branch (8 sinks up to 560 um from the clock pin) cannot
be made faster by delay, so the registers follow it (pins plus the
partition's 232 ps tree) and the macros sit 88 ps before the registers.

2. Figures
==========

The table gives the figures after each stage. Timing is at SS with
estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree and hold repair
   * - Standard cells
     - 81,187
     - 84,089 (2,902 hold buffers)
   * - Standard-cell area
     - 12,844 um2
     - \-
   * - SLVT share of cells
     - 12.0%
     - \-
   * - core_clk setup WNS
     - -722 ps (before the stopped repair)
     - -1,098 ps
   * - Setup TNS
     - \-
     - -1,787,136 ps
   * - Hold WNS
     - \-
     - -3.6 ps
   * - Stage time on 6 to 8 threads
     - 31 min (global placement 11, resize 16, legalization 3.5)
     - 26 min (hold repair 9)

Setup is worse after the tree, since the macros are clocked 88 ps before
the registers and the partitions' pins 245 ps before them.

3. Routing
==========

Global routing stops in pin access, before any net is routed::

    [ERROR DRT-0073] No access point for u_linkram/g_bank\[0\].u_rf/u_macro/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_linkram/g_bank\[1\].u_rf/u_macro/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_linkram/g_bank\[4\].u_rf/u_macro/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_linkram/g_bank\[5\].u_rf/u_macro/rdata_out[0] (fakeregfile_128x64).

The four link RAMs lie on their sides (R90, R270), so their M4 pins run
north to south. Banks 2, 3, 6 and 7, with the same master and
orientation, are reached. Moving banks 1 and 5 left by 0.432 um, to the
offset within the 10.8 um M5 strap pitch that bank 3 has, gave them access.
Banks 0 and 4 failed at bank 2's offset, at every shift from -0.216 to
+0.216 um in steps of 0.054 um and at -2.16, -1.08, -0.54, +0.54, +1.08
and +2.16 um. With banks 0 and 4 moved 1.08 um east, banks 1 and 5 failed
again, so a neighbour's position matters and the strap offset is not the
only cause. Allowing vias inside pins on M4 and M5 (VIA_IN_PIN_MIN_LAYER
and VIA_IN_PIN_MAX_LAYER) made it worse: rdata_out[0] or [1] of four free
lists then had no access point either, so the setting was not kept.
The shifts were tried on the database after the tree, and the floorplan
script is unchanged.

4. Early sign-off
=================

``signoff run signoff/cqf_top.toml --early build/flow/cqf_top/4_cts.odb``
on the top after its tree, with the routed partition's views, passes
every check it runs::

    PASS  placement    2 of 2 items passed, 61 s
    PASS  exceptions   3 of 3 items passed, 382 s
    PASS  constrained  19 of 19 items passed, 383 s
    PASS  sdc          37 of 37 items passed, 385 s

5. Not checked
==============

Routing, the GDS, the hand-off views, the sign-off run, flat timing and the
hierarchy-wide clock report, all of which wait for the top's routing.
