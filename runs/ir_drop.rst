.. ----------------------------------------------------------------------
.. ir_drop.rst  static IR drop of the routed slice
.. ----------------------------------------------------------------------

==============================
Static IR drop of dir_slice
==============================

1. Result
=========

The limit is 3% of 0.7 V per rail at the workload's power, with 1.5 mW
added to each directory macro and 0.6 mW to each replay macro. The
sign-off analysis feeds each net at its M9 pins. Both rails now stay
below 2.5%, as the table below shows.

========================  ========  =========  =========  ==========  ==========
Run                       Commit    M9 pins    VDD drop   VSS drop    Power
========================  ========  =========  =========  ==========  ==========
``signoff_check``         91ae522   19 / 27    3.01%      5.89%       94.8 mW
``grid_pairs24``          d74995b   24 / 24    1.94%      2.04%       94.9 mW
``grid_pairs24_final``    dc35b79   24 / 24    2.45%      2.07%       94.3 mW
========================  ========  =========  =========  ==========  ==========

The first run read the layout of the flow scripts at 91ae522. The
layout of ``grid_pairs24`` took its clock tree from an uncommitted copy
of the clock-tree script, so the stages from the clock tree on were
rebuilt from the committed scripts for ``grid_pairs24_final``. The first
run's report gave these lines::

    fail drop/VDD: 3.0053 % (at most 3), 21 mV at u_replay.u_rec2.u_ram (134.8, 102.624)
    fail drop/VSS: 5.8914 % (at most 3), 41.2 mV at rebuffer2653 (88.668, 70.2)
    note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 27 pin shapes on M9

The final run on the new grid (``signoff run --only power,ir``) gave
these::

    pass drop/VDD: 2.4476 % (at most 3), 17.1 mV at clkbuf_leaf_255_clk (200.934, 49.95)
    pass drop/VSS: 2.0723 % (at most 3), 14.5 mV at clkbuf_leaf_225_clk (138.888, 122.58)
    note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9

The SRAM power rests on the Liberty view and the added figures alone, so
both drops are estimates.

2. Causes
=========

The drop map of the first run showed three faults in the grid.

The VSS peak lay on the rail at y = 70.2 um, the upper edge of the last
row below the directory macros. That rail had VSS stacks at x = 3.9,
18.6, 119.8, 139.2, 229.6 and 244.4 um only, and the drop along it rose
steadily from 5 mV at its ends to 41 mV under pin channel 1. The rail
lies on the edge of the macros' grid halo, and the grid builder places
no stack inside that halo.

The strap offset was taken as the first strap's edge, while the grid
builder reads it as the strap's centerline. Every pair therefore sat
0.8 um west of its column. In each pin channel the VSS strap lay half
over the halo and reached none of the channel's rails, so the builder
drew thin repair straps of 0.2 um there. These added eight VSS pins and
explain the count of 27 against 19.

The M8 straps over the macros were not in the layout, but they had kept
the stacks off the macros' M4 pins beneath them. Only 720 of the
macros' supply pins had a stack, and each replay macro was fed through
5 of its 14 VDD pins, which gave the VDD peak of 21 mV at the replay
column.

3. Fix
======

The grid script now gives the offset of the pair's first centerline,
leaves out the M8 straps and gives the macros' grid a halo of 0.54 um,
half that of the rows. Every rail at the halo's edge keeps its stacks,
and every macro supply pin under a strap has one (2,646 stacks). Fill
pairs follow a pitch of 10.8 um, which gives 24 pairs in place of 18.

A first trial filled every gap at 10.8 um with 33 pairs. The grid
builder left out the VSS strap of 11 pairs whose neighbour lay 1.76 um
away, and a trial gap of 2.0 um lost its strap too. The estimate of that
trial, made with the solver and layer values of the sign-off analysis
and the first run's instance power, read 1.03% on VDD and 5.50% on VSS.
Fill pairs now keep 2.4 um from their neighbours.

The table below gives the layouts that were routed.

=============  ========  ===========  =========  =========  ===========
Layout         Pairs     Setup WNS    Hold WNS   Router     Drop, est.
                         at GR        at GR      DRC        VDD / VSS
=============  ========  ===========  =========  =========  ===========
pitch 21.6     18        -1.1 ps      +14.9 ps   0          2.96 / 2.24
pitch 10.8     33        +18.9 ps     +9.1 ps    0          1.03 / 5.50
pitch 10.8,    24        -29.9 ps     +5.9 ps    0          1.82 / 1.87
2.4 um gap
same, final    24        +24.0 ps     +15.0 ps   0          see above
=============  ========  ===========  =========  =========  ===========

The estimates leave out the power of cells that repair renamed, about a
sixth of them, or give them their master's mean, so they read low. Setup
slack at global route moves by about 30 ps between these runs with no
trend in the strap count, and every run routed without a violation.

4. Open points
==============

The channel of 0.38 um between the replay column and way 4 can take no
strap, so the grid builder removes its 194 slivers of rows, with their
tap and end cells. On the final layout ``check-floorplan`` and the
sign-off checks of placement, macros and grid passed (run
``grid_pairs24_final_layout``). Routing, DRC, LVS and timing at sign-off
were not run.

The VDD peak now lies at clock leaf buffers along the band's south edge,
between the pairs of way 6 and pin channel 3, which are 12.3 um apart.
The VSS peak lies above the replay column. The two routed layouts of
this grid differ by 0.5 points on VDD with their clock trees, so the
margin of 0.55 points should be checked again after changes to the tree.

The scan outputs were checked on the final netlist. The four-state
reset simulation of the routed netlist passes, with every ``scan_out``
known and 0 after reset, but ``make xreset-sim`` fails in its RTL half,
where the replay unit's assertion on record writes and replay reads
fails four times in the first cycles of the run, while the design state
is still unknown. ``make
scan-sim`` fails at its trace, which follows only buffers and inverters
and so stops at the new AND gate. A copy of the script that also follows
``AND2`` cells, kept outside the repository, shifted every chain on the
routed netlist without a mismatch. The equivalence check of the final
netlist and the cell-list check passed.
