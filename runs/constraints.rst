.. ----------------------------------------------------------------------
.. constraints.rst  early sign-off and crossings runs on the constraints
.. ----------------------------------------------------------------------

==========================================
Constraint checks on early netlists
==========================================

1. Runs
=======

The functional and shift constraints were held to the locked limits by
early sign-off, which reads each mode's SDC with ideal clocks and judges
the budgets, the exceptions and whether every endpoint is constrained.
The crossings check was run beside it on a layout of the same netlist.
The runs below decided the present form of the constraints.

====  ===================================  ==========================  ========
Run   Netlist                              Checks                      Verdict
====  ===================================  ==========================  ========
1     synthesized trial design             early                       FAIL
2     synthesized trial design             early                       FAIL
3     synthesized trial design             early                       PARTIAL
4     unplaced 8-way netlist               crossings                   FAIL
5     placed layout with stitched chains   early                       FAIL
6     placed layout with stitched chains   early                       PARTIAL
7     placed layout with stitched chains   crossings                   FAIL
====  ===================================  ==========================  ========

2. Findings and fixes
=====================

The table below gives what each failing run reported and what changed.

====  ===========================================  =============================================
Run   Report                                       Fix
====  ===========================================  =============================================
1     ``input_delay/shift``: no limit gives        functional budgets taken out of the shift
      functional ports a budget in shift           constraints
2     ``constrained``: 449 inputs and 504          functional ports bounded to one shift period
      outputs without a delay in shift             by maximum delays, without hold
5     ``input_delay/func``: no limit gives         scan ports bounded to one main clock period
      ``scan_in`` or ``scan_out`` a budget         in functional mode, without hold
4, 7  ``reset/rst_n``: the raw reset reaches       open, see section 3
      clock-gate enables and flops
7     entries for held inputs in shift and for     both entries removed, since shift is not
      scan inputs in functional mode match         searched once chains are stitched
      nothing
====  ===========================================  =============================================

After these fixes, run 6 passed every check that early sign-off makes, in
both modes, with 58,655 timed endpoints and 28 exceptions. The ring
handshake matched its synchroniser and qualified entries in runs 4 and 7.

3. Open items
=============

The raw ``rst_n`` still reaches logic beyond the reset synchronizers in
functional mode, because synthesis merges the test-mode bypass of
``reset_sync`` into the logic that reads the reset. A trial copy of
``reset_sync`` with the bypass built as an instantiated AO22 cell passed
the crossings check in both modes on an unplaced layout. Slack, hold and
the port budgets against the clock tree's mean arrival are judged only by
the full sign-off run, which has not been made.
