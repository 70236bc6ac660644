==================================================
top-02: routability-driven placement of cqf_top
==================================================

1. Setup
========

The die followed the smaller partition (port-04): 612.72 x 396.63 um,
four partitions of 136.08 x 68.04 um and three 8 um channels along each
long edge, the west column of 40 um, two bank rows of 84 um and a spine of
64.2 um. Timing-driven global placement was off (top-01). The top's own
logic came out at 69,551 cells (8,614 um2, 9,201 flops) from the current
RTL, of which 12,841 are synthesis buffers and inverters.

2. Cause and fix
================

Global placement spent most of its time in the routability loop, which
inflates cells where the estimated routing demand is over capacity, and
reverts when that does not help. It reverted 14 times without a gain::

    [INFO GPL-0040] Routability iteration: 14
    [INFO GPL-0042] Number of overflowed tiles: 202994 (27.20%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2444

The density overflow rose again after each revert (0.33 at iteration
1,000, 0.68 at 1,800), so the run was stopped. The demand comes from the
wiring between fixed objects: 16 bank macros with 522 pins each on a
16 um channel, the 8 x 512 enqueue bits into the write mux and the
512-bit read bus to all partitions. Over the partitions only M7 and a
third of M6 are open, and over the macros only M5 to M7. Inflating the
top's 10,000 um2 of cells on a die used to 8% cannot move any of that,
so the loop is off at the top (``GPL_ROUTABILITY_DRIVEN = 0``), and the
congestion is left to be judged by a global route.

3. Not reached
==============

No placed timing came out of this run. The estimate of 27% overflowed
tiles is a warning for routing: see section 4 of top-03.
