===============================================
top-20: buffer manager pairs chosen per outcome
===============================================

1. Cause and fix
================

The worst setup path of runs top-17 and top-19 ran from a free list's
``issue_push_index`` to ``u_bufmgr/pair_second_q[0]`` through eight wire
buffers across the spine (-165.9 ps placed in run top-19). The buffer
manager prepared nine candidate pairs a cycle ahead, one for no pop and
one for a pop from each of the eight banks, and then selected the two
that belonged to its current candidates. Every index and able bit of
every bank therefore fed nine pair choices on the far side of the spine,
followed by an 8-way selection.

Only the pops of the two current candidates matter. In commit
``e639326`` each bank lays its own popped state over its kept state for
the candidate that it holds, so three pair choices remain (no pop, first
taken, second taken), each reading one able bit and one index from each
bank, and the 8-way selection after them is gone. The outcome is the same
whenever the pair is used, since a taken candidate is always found. The
commit is on the branch ``bufmgr-pair`` and not on main (section 3).

Run top-20 is the top's synthesis of that commit, floorplan and placement
with the settings of main, on 5 threads, on the views of run port-10
after its tree (``make port-cts-views``), with the flow's own make
targets run in a folder of their own.

2. Figures
==========

The table compares the placed top with run top-19, at SS with ideal
clocks (``make top-report``), and the overflow of ``make top-congestion``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19
     - top-20
   * - Worst setup, TNS
     - -165.9 ps, -8.0 ns
     - -78.8 ps, -2.7 ns
   * - Worst path
     - ``issue_push_index`` to ``pair_second_q[0]``
     - ``u_dequeue/free_valid`` to ``u_bufmgr/pair_first_q[3]``
   * - Next path
     - \-
     - ``u_linkram/read_addr_q[10]`` to ``u_buffer/read_here[1]``, -74.2 ps
   * - Cells, standard-cell area
     - 101,077, 16,717.4 um2
     - 99,617, 16,484.2 um2
   * - Global-route overflow before extra iterations
     - 44,790
     - 44,860

The worst path now starts at a free from the dequeue unit, which reaches
a free list's push and its able bit before the pair choice. The control
loops keep their margin (chain walk +133.7 ps, rotation +64.7 ps, grant
+21.0 ps). The overflow is unchanged, as expected for a change of this
size, and 20,265 of it lies on M4.

3. Not landed
=============

The change alters the top's netlist, so the sign-off mutant run draws a
new sample. On commit ``e639326`` it caught 25 of 30 (3 others proved
equivalent) against the 85% that the limits ask. One survivor lies in the
changed logic: bank 2's ``pop_ptr[2:0] != 3'd7`` inverted in the able bit
after a pop. It takes effect only when the allocator has at most one
other bank to turn to, that is within a few cells of a full buffer, where
the reference model accepts either fate for a frame, so the bench cannot
tell a missed cell from a full buffer. A test that holds the buffer near
full for long enough to take two cells in a row from one bank, across the
end of its pop word, has not been written. Until it has, the change stays
off main, and the README lists the weakness.

The other four survivors of that sample were looked at for a test that
the bench lacks. Three have no effect that a test can see within a run: a
statistics counter's bit 28, a free list's read enable held high (its read
data is used only in the cycle that it loads), and a slot clock gate fed
the inverted clock, whose registers then load the same values half a cycle
earlier. The fourth lengthens by one receive clock the settling of port
4's receive FIFO after its reset. The bench's run ``resets`` was extended
on the branch (commit ``f3adf18``) with a receive reset of port 4 and a
frame in its first clock after, as it has for port 2. The bench passes,
and the mutant still survives (25 of 30 again), since the reset handshake
across the FIFO takes longer than the extra cycle. The extension stays on
the branch, because the partition's sign-off of run port-10 read the bench
without it.
