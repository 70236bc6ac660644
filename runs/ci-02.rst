======================================================
ci-02: the top's early run in CI, and CI in five lanes
======================================================

1. Cause and fix
================

CI ran the partition's early run but not the top's, because ``make
early-top`` synthesizes the top on the routed partition's views. The top's
synthesis reads only one of those views, the partition's slow Liberty,
and keeps the partition a black box, so only the cell's pins matter there.
``make early-top-blackbox`` writes a Liberty with just those pins from the
partition's RTL (``scripts/blackbox_lib.py``), synthesizes the top on it
under ``build/early`` with the top's own flow settings, and runs ``signoff
run signoff/cqf_top.toml --early`` on the netlist. No partition flow is
run.

CI ran two lanes, the function runs of both levels one after the other
beside the partition's flow. ``scripts/ci.sh`` now runs five lanes side by
side: each level's function run, the reset checks, the partition's flow
and the top's early run. The four steps after the partition's global
placement also run side by side, and no longer run the flow's checks
again. Every flow step and every ``signoff`` run is held to 4 threads.

2. Runs
=======

Each run was made from a clean clone as CI makes it::

    git clone -b ci ... /tmp/ci-wt/main
    env -i PATH=$PATH HOME=/tmp/ci-wt/home CI=true FLOW_HOME=/opt/orfs/flow \
      PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 bash .ci/run

The run before was on commit ``7b721a6``, the run after on commit
``64fcb14``, and a repeat on commit ``deea09f``, which adds only this
record and the README's paragraph. Each was confined to the same 4 of the
machine's 15 cores (``taskset -c 11-14``), while other work ran on the
machine, with its load average near 19 during the repeat. The 15-core
runner itself was not measured.

The table gives each step's time in the three runs. Times come from the
step lines of ``build/ci/verdicts``, and the total from ``.ci/run``'s start
to its end, package installation included.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After (s)
     - Repeat (s)
   * - port-function
     - 379
     - 787
     - 871
   * - top-function
     - 877
     - 1,356
     - 1,502
   * - xcheck
     - 7
     - 13
     - 11
   * - xcheck-fails
     - 0
     - 1
     - 2
   * - port-flow
     - 356
     - 743
     - 800
   * - scan-flush
     - 42
     - 145
     - 192
   * - scan-flush-fails
     - 56
     - 137
     - 194
   * - floorplan-check-fails
     - 76
     - 16
     - 20
   * - port-early
     - 150
     - 128
     - 150
   * - top-early
     - not run
     - 821
     - 918
   * - Total
     - 1,266 (9 passed)
     - 1,358 (10 passed)
     - 1,504 (10 passed)

On 4 cores CI is bound by the processor. The run after used 379% of the
4 cores (4,999 s user, 149 s system) and the repeat 352% (5,143 s user,
157 s system), so the lanes share the cores, each step takes longer, and
the total grows by about the work of the new step. The run before was not
timed for processor use.

To show what the lanes need on their own, each lane was then run alone on
the same 4 cores, from a fresh clone of commit ``64fcb14``. The table gives
each lane's time.

.. list-table::
   :header-rows: 1

   * - Lane
     - Alone (s)
   * - top-function
     - 839
   * - port-function
     - 294
   * - partition flow, then its four steps side by side
     - 291
   * - top-early
     - 271
   * - xcheck and xcheck-fails side by side
     - 6

The five lanes ask for at most 18 threads (4 for each signoff run and
flow step, 2 for the reset checks), and for 4 once the shorter lanes have
ended after about 5 minutes. On the 15-core runner CI should therefore
take about as long as its longest lane, top-function at about 14 minutes,
against 21.1 minutes for the run before on 4 cores. This is an estimate
from the lanes alone and was not measured.

3. Top early run
================

The top's early run on the black-box partition passed in the run after,
the repeat and the lane run. The lane run gave::

    PASS  exceptions   3 of 3 items passed, 103 s
    PASS  constrained  12 of 12 items passed, 104 s
            note: 32 scan pins have no driver yet, which only an early run allows: scan_out[0], scan_out[10], scan_out[11] and 29 more
            note: there is no Liberty yet for cqf_port (build/flow/cqf_port/cqf_port_slow.lib), so its paths, unconstrained endpoints and unclocked registers were not judged
    PASS  sdc          37 of 37 items passed, 104 s
    SIGNOFF PARTIAL cqf_top (not signed off): 3 passed; not applicable: lock, placement

Run alone, the top's synthesis on the pins-only view took 2.7 minutes
and the early run 1.8 minutes on 4 threads.

4. Not covered
==============

- The paths into and out of the partitions, and whether the exceptions on
  them match a path, are not judged by the top's early run, since the
  partition has no Liberty there. The scan outputs driven by the
  partitions (``scan_out[0]`` to ``scan_out[31]``) have no driver in it.
- ``lock`` compares nothing in a clone and is reported not applicable,
  in the run before as in the run after.
- The mutant verdicts were the same in all four runs of each level
  (the top 26 of 30 and 16 of 20, the partition 28 of 30 and 18 of 20).
  The top's 26 is its bar, and a proof left undecided turns a mutant into
  a survivor, so a slower proof on a loaded runner could fail CI.
