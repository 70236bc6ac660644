===============================================
ci-01: the CI flow checks on a broken constraint
===============================================

1. Purpose
==========

``make ci-flow`` takes the partition through global placement and then
runs ``flow/scripts/ci_checks.tcl`` in three sessions: the supplies on the
floorplan database, and the functional and shift constraints on the
globally placed one. This run shows that the constraint step fails on a
bad input.

2. Input
========

A copy of ``flow/cqf_port/func.sdc`` was given two faults: ``deq_credit``
was left out of the core_clk outputs, and a false path named a pin that
does not exist::

    set_false_path -to [get_pins no_such_cell/D] ;# deliberate

3. Result
=========

The step stopped with both faults named::

    CI FAIL: get_pins no_such_cell/D matches nothing
      unconstrained endpoint deq_credit
    CI FAIL: 1 unconstrained endpoints in func mode
    Error: ci_checks.tcl, 139 ci_checks: func failed (2)

The same step on the committed SDC passed (``ci_checks: func passed``), and
the supply step found every shape of VDD and VSS connected (PSM-0040).

Not covered by this run: an illegal macro and an unconnected supply, which
have no partition database to show them. The macro rules were exercised
on the top's floorplan instead (top-01).
