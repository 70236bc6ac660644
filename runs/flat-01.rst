=====================================================
flat-01: flat timing with the partition's own SDC
=====================================================

1. Cause and fix
================

``make flat-timing`` links the routed top and its eight copies of the
routed partition in one ``sta`` session, with one stitched SPEF, and used
to read only the top's SDC of the mode. The top creates ``macN_rx_clk``
and ``macN_tx_clk`` at its pins, and they reach ``u_portN`` as its
``rx_clk`` and ``tx_clk``. The partition's crossings between these clocks
and ``core_clk`` are bounded only in the partition's own SDC (1,111 ps
without clock latency and without a hold check), so the flat session
timed them as paths between related clocks. At SS its worst hold path ran
from ``u_port0/u_tx_fifo/read_answer``, in the ``tx_clk`` domain, into the
first stage of its ``core_clk`` synchronizer (-603.7 ps), and the MAC
clock groups missed setup by up to 1,082.9 ps into the FIFOs'
synchronizers in the ``tx_clk`` and ``rx_clk`` domains.

The session now reads the partition's SDC of the same mode
(``flow/cqf_port/func.sdc`` or ``shift.sdc``) before the top's, in a child
Tcl interpreter in which every SDC command and object query only records
itself. The file's own loops and conditions therefore decide what is set,
and a change to the partition's SDC is followed without a copy of it.
``scripts/own/port_sdc.tcl`` then handles each recorded command in every
copy as listed below. Any other command, option or object stops the
session with the file and line.

.. list-table::
   :header-rows: 1

   * - Partition command
     - In the flat session
   * - ``create_clock``
     - No clock is created. The copy's clock pin is followed to the top's
       clock that reaches it, whose period and waveform must equal the
       partition's.
   * - ``set_false_path``, ``set_max_delay``, ``set_min_delay``,
       ``set_multicycle_path``, ``set_clock_groups``
     - Issued for each copy. Ports become ``-through`` the copy's pins,
       pins and cells get the copy's name, clocks become the top's.
       Clock groups become false paths between the groups.
   * - ``set_case_analysis``, ``set_disable_timing``, ``set_timing_derate``
       on cells
     - Issued on the copy's pins or cells.
   * - ``set_clock_uncertainty``, ``set_propagated_clock``, design-wide
       ``set_timing_derate``
     - A flat session holds one value for each clock or for the design,
       so the partition's must equal the top's. The session writes its SDC
       before and after issuing them and stops if it changed.
   * - ``set_input_delay``, ``set_output_delay``, ``set_driving_cell``,
       ``set_load``, ``set_input_transition`` on ports
     - Not issued. The top's netlist drives and loads the copy's pins.
   * - ``source /opt/signoff/sdc.tcl``
     - Not sourced. Its ``at_mean_arrival`` only names the clock, since
       only the pin budgets use its reference register.

A clock-to-clock exception is global in ``sta``, and ``core_clk`` and
``ring_clk`` reach the top and every copy. Each exception with a clock in
``-from`` is therefore issued twice per copy: from the copy's registers
of that clock (677 register clock pins of ``mac0_rx_clk`` in ``u_port0``,
for example), and from the clock through the copy's input pins. A
register that two clocks reach stops the session, because it cannot stand
for one of them. A clock in ``-to`` stays a clock once the ``-from`` side
is scoped. In functional mode the 64 commands of the partition's SDC give
216 flat commands: 14 exceptions, each one or two flat commands in each of
the 8 copies, and ``scan_en`` held at 0 on every copy's pin.

The session times the design twice. It first lists every failing endpoint
with its worst path on the top's constraints alone, then applies the
partition's and lists them again. Each endpoint that left the list is
credited to the first flat command that covers its worst path before
(``removed.csv``), and ``flat_timing.py`` prints the count for each
partition command and checks that the counts add up. The endpoints still
failing are listed in ``failing.csv``. The ``core_clk`` arrivals for the
clock tree checks are now taken before the partition's exceptions are
applied. They came out the same in both places, but took about 10 minutes
with the exceptions in and 15 seconds without.

2. Run
======

2.1 Inputs
----------

The inputs are the routed top of run top-10 and the routed partition of
run port-08 (``6_final.v`` and ``6_final.spef`` of each), copied into
``build/pair`` and read there, with the SDCs of this branch. The top's
RTL has changed since run top-10: commits ``9103e02`` and ``37d39cf``
re-pipeline the cell buses. The figures below therefore describe the old
layout only, and the current RTL has no flat figures yet.

The checks were run from a clean export of commit ``dcd0018``, with the
copies named on the command line::

    P=build/pair
    make -k flat-timing cell-bus OWN_PORT_NETLIST=$P/cqf_port/6_final.v OWN_TOP_NETLIST=$P/cqf_top/6_final.v \
      OWN_PORT_SPEF_slow=$P/cqf_port/6_final.spef OWN_PORT_SPEF_fast=$P/cqf_port/6_final.spef \
      OWN_TOP_SPEF_slow=$P/cqf_top/6_final.spef OWN_TOP_SPEF_fast=$P/cqf_top/6_final.spef
    make -k -j2 flat-timing-bad flat-sdc-bad (the same variables)

Both levels have one SPEF, which serves both corners. Each session ran on
one thread, two at a time, and took up to 5.9 GB. The first command took
26.3 minutes: 16 minutes for the functional sessions and 9 for the shift
sessions, after 2 minutes of stitching.

2.2 Figures
-----------

The table gives the flat figures of each mode and corner, first on the
top's SDC alone and then with the partition's applied in every copy.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, top's SDC
     - Setup, both SDCs
     - Hold, top's SDC
     - Hold, both SDCs
   * - func, SS
     - -1,446.4 ps, 8,236 endpoints
     - -1,446.4 ps, 7,532 endpoints
     - -603.7 ps, 878 endpoints
     - -166.8 ps, 174 endpoints
   * - func, FF
     - -841.8 ps, 3,026 endpoints
     - -841.8 ps, 2,322 endpoints
     - -462.8 ps, 1,532 endpoints
     - -163.4 ps, 828 endpoints
   * - shift, SS
     - +753.9 ps
     - +730.7 ps
     - -603.7 ps, 743 endpoints
     - -166.8 ps, 39 endpoints
   * - shift, FF
     - +781.1 ps
     - +781.1 ps
     - -462.8 ps, 1,000 endpoints
     - -163.4 ps, 296 endpoints

The worst endpoints are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's SDC
     - Both SDCs
   * - Setup, func
     - ``u_buffer/write_data_q[220]`` D
     - ``u_buffer/write_data_q[220]`` D
   * - Hold, func and shift at SS
     - ``u_port0/u_tx_fifo/u_read_status_sync.stage1[0]`` D
     - ``u_buffer/write_data_q[216]`` SI
   * - Hold, func and shift at FF
     - ``u_port0/u_tx_fifo/u_read_status_sync.stage1[0]`` D
     - ``u_buffer/write_data_q[223]`` SI
   * - Setup, shift at SS
     - ``u_port6/u_tx_reset_sync.sync_rst_n`` RESETN
     - ``u_port0/u_tx_fifo/u_write_status_sync.stage1[3]`` D

The partition's SDC removes 704 setup and 704 hold endpoints in
functional mode and 704 hold endpoints in shift mode, at both corners, 88
of each in every copy, and adds none. The table gives the partition
commands that removed them.

.. list-table::
   :header-rows: 1

   * - Partition command
     - Line in ``func.sdc``, ``shift.sdc``
     - Removed at each corner
   * - ``set_max_delay 1111 -ignore_clock_latency``, ``core_clk`` to
       ``tx_clk``
     - 147, 117
     - 640 setup endpoints in func, none in shift
   * - ``set_max_delay 1111 -ignore_clock_latency``, ``core_clk`` to
       ``rx_clk``
     - 143, 113
     - 64 setup endpoints in func, none in shift
   * - ``set_false_path -hold``, ``rx_clk`` to ``core_clk``
     - 140, 110
     - 632 hold endpoints in each mode
   * - ``set_false_path -hold``, ``tx_clk`` to ``core_clk``
     - 152, 122
     - 72 hold endpoints in each mode

The reset and ring exceptions removed nothing, because the top's SDC
already bounds the reset inputs and the ring crossing in the same way.
Shift mode has no setup failure to remove, and its worst setup path at SS
is now the partition's own bound on ``u_write_status_sync``, 730.7 ps
inside its 1,111 ps. The lines of ``make flat-timing`` for func at SS
are::

    PASS  func/slow partition constraints: 64 commands of flow/cqf_port/func.sdc, 14 exceptions and 1 pin settings in 216 flat commands, 4 clocks mapped, 9 design-wide settings equal to the top's, 35 pin budgets replaced by the top
    FAIL  setup func/slow: WNS -1446.4 ps, TNS -3342073.6 ps, 7532 endpoints failing (worst u_buffer/write_data_q[220]$_DFFE_PP_/D)
          setup func/slow on the top's constraints alone: WNS -1446.4 ps, TNS -3993543.0 ps, 8236 endpoints failing (worst u_buffer/write_data_q[220]$_DFFE_PP_/D)
    PASS  setup func/slow endpoints: 8236 failing on the top's constraints, 704 removed by the partition's, 0 added, 7532 failing
          setup func/slow: 640 removed by flow/cqf_port/func.sdc line 147, set_max_delay 1111 -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {tx_clk}] (worst before u_port0/u_tx_fifo/u_write_status_sync.stage1[3]$_DFF_P_/D -1082.9 ps, core_clk to mac0_tx_clk)
          setup func/slow: 64 removed by flow/cqf_port/func.sdc line 143, set_max_delay 1111 -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {rx_clk}] (worst before u_port0/u_rx_fifo/u_read_status_sync.stage1[3]$_DFF_P_/D -958.4 ps, core_clk to mac0_rx_clk)
    FAIL  hold func/slow: WNS -166.8 ps, TNS -7010.8 ps, 174 endpoints failing (worst u_buffer/write_data_q[216]$_DFFE_PP_/SI)
          hold func/slow on the top's constraints alone: WNS -603.7 ps, TNS -307411.2 ps, 878 endpoints failing (worst u_port0/u_tx_fifo/u_read_status_sync.stage1[0]$_DFF_P_/D)
    PASS  hold func/slow endpoints: 878 failing on the top's constraints, 704 removed by the partition's, 0 added, 174 failing
          hold func/slow: 632 removed by flow/cqf_port/func.sdc line 140, set_false_path -hold -from [get_clocks {rx_clk}] -to [get_clocks {core_clk}] (worst before u_port0/u_rx_fifo/u_write_status_sync.stage1[0]$_DFF_P_/D -577.7 ps, mac0_rx_clk to core_clk)
          hold func/slow: 72 removed by flow/cqf_port/func.sdc line 152, set_false_path -hold -from [get_clocks {tx_clk}] -to [get_clocks {core_clk}] (worst before u_port0/u_tx_fifo/u_read_status_sync.stage1[0]$_DFF_P_/D -603.7 ps, mac0_tx_clk to core_clk)

What still fails is listed in ``failing.csv``, and every one of those
paths is launched and captured by the same clock. The table gives them for
functional mode at SS, by where the path starts and ends.

.. list-table::
   :header-rows: 1

   * - Check
     - Start, end
     - Endpoints
     - Worst
   * - Setup
     - top, top
     - 7,268
     - -1,446.4 ps, ``u_buffer/write_data_q[220]``
   * - Setup
     - top, copy (inputs from the top)
     - 261
     - -716.4 ps, ``u_port7/rx_bin[1]``
   * - Setup
     - copy, top
     - 3
     - -84.2 ps, ``u_enqueue/e2_bytes[5]``
   * - Hold
     - top, top
     - 92
     - -166.8 ps, ``u_buffer/write_data_q[216]`` SI
   * - Hold
     - copy, top
     - 80
     - -99.2 ps, ``u_buffer/write_data_q[218]``
   * - Hold
     - top, copy
     - 2
     - -4.1 ps, ``u_port3/u_tx_cells/slot_bin[1]``

At FF two more kinds appear. 73 ring registers inside the copies miss hold
from the top's ring logic by up to 75.6 ps (``u_port0/u_ring/u_node/words[29]``),
and 12 hold endpoints lie inside a copy on its own paths, the worst -3.1 ps
on a scan path of ``u_port0/u_pack``. The partition's own sign-off passed
hold at FF (+1.3 ps, run port-08), and the cause of the flat figure was
not examined.

The top's figures differ from the flat figures recorded for run top-10
(8,243 setup endpoints at SS, TNS -3,994.7 ns), because the top's
functional SDC has changed its scan port budgets since (commits
``10a7e69``, ``8f2ee76`` and ``06013f0``). The check as it stood before
this change (commit ``f363127``), run on the same copies and SDCs, gives
exactly the figures of the columns for the top's SDC above.

2.3 Cell buses and bad cases
----------------------------

``make cell-bus`` on the functional session at SS finds 27 of 80 path
sides over their budget (DR-14), the same sides and figures as recorded
for run top-10: the enqueue top side up to 1,132.2 ps on ``u_port5``, the
dequeue partition side 326.8 to 563.7 ps on every copy, and the schedule
up to 732.3 ps inside and 1,021.6 ps at the top on ``u_port7``. Its
``cell_bus.rpt`` is the same file as that of the check before this change
on the same inputs, since these ``core_clk`` paths meet no partition
exception.

Both bad cases failed as they must, and ``make`` ended without an error.
``make flat-timing-bad`` stitches a partition SPEF with every tenth
internal net left out, and its session ran through with the partition's
SDC applied, so the check failed on the parasitics::

    FAIL  func/slow parasitics: 26432 unannotated and 0 partially annotated drivers

``make flat-sdc-bad`` appends ``set_clock_latency -source 50 [get_clocks
rx_clk]`` to a copy of the partition's functional SDC
(``tests/cases/own_flat_sdc_bad/add_command.py``). The session stopped
right after linking, before the top's SDC and the parasitics, and the
check failed on that line::

    FAIL  flat func/slow session exited with 1: Error: flat.tcl, 64 flat: partition SDC: .../own/bad/flat_sdc/func.sdc line 163: set_clock_latency has no translation for flat timing

The other bad cases of ``make own-bad`` and the other own checks were not
run, and ``signoff`` was not run.

3. Weaknesses
=============

The following were found and are not covered.

- Each removed endpoint is credited by its worst path before the change
  only. The matcher does not check the order of several ``-through``
  lists, and it matches ``-from`` pins by their instance.
- The partition's pin budgets are not applied, and nothing compares them
  with the real paths at the top except the cell-bus check.
- A partition setting that a flat session holds once per clock or design
  (uncertainty, propagation, a design-wide derate) stops the session when
  it differs from the top's, instead of holding inside the copy alone.
- A ``-from`` clock is scoped to a copy by its registers there and by the
  copy's input pins. The second form also covers paths that enter the
  copy and leave it again, and a ``-to`` clock covers registers outside the
  copy. This matches the partition's own reading through its port delays
  only where the top captures on the clock of those delays, which was not
  checked.
- Only the refusal of an unknown command has a bad case on the real
  design (``make flat-sdc-bad``). The refusals of an option without a
  translation, of a design-wide setting unequal to the top's and of a
  pattern that matches no pin were seen to fail only on a small netlist
  of two copies while the script was written.
- The group lines of ``report.txt`` for the ``path delay`` and ``gated
  clock`` groups show the worst slack of the whole design, because the
  group name reaches ``find_timing_paths`` as two words. This was so
  before the change and is left as it is.
- The figures are those of run top-10's layout, not of the current RTL.
