.. ----------------------------------------------------------------------
.. respin_1_4.rst  release 1.4: the re-spin and its closure
.. ----------------------------------------------------------------------

=======================================
Release 1.4 of dir_slice: the re-spin
=======================================

1. Change and start
===================

Release 1.4 is placed, clocked and routed anew inside the boundary of
release 1.1, which releases 1.2 and 1.3 kept: the outline, the ports with
the shape, layer and order of their pins, the macro places and
orientations, and the power grid with its feed points. Release 1.3's
metal-only change is no longer needed, because its twins are part of the
RTL. The RTL adds the fixes of design review R33, R34, R41 and R51 to R56
(design review document), and sections 2.5 to 2.7 take it through the
flow.

The flow was first developed on release 1.3's RTL,
synthesized with every module from the RTL (``make synth THREADS=8
SYNTH_REUSED_MODULES=``), which gives 50,793 cells, 13,955 registers and
187 clock gates. The layout is built by ``make final gds THREADS=8
SYNTH_REUSED_MODULES=``, and every figure below is sign-off's
(``signoff run --only slack,electrical,clocks``) on the flow's final DEF,
with SS for setup and FF for hold unless named. The first row of each
table is release 1.2's flow unchanged on this netlist.

2. Closure steps
================

2.1 Spare flops on the chains
-----------------------------

The spare flop was a plain ``DFFHQNx1`` with its clock and data on the
group's tie, off the chains and marked dont_touch. It is now an
``SDFHx1`` placed in the floorplan with D on the tie, CLK on ``clk`` and
SE on ``scan_en``, and it is left free of dont_touch, so that the tree
builder takes it as a sink and the stitch puts it on a chain by its
place. The gates keep their ties and dont_touch. Every group is 0.27 um
wider, and the 208 groups grew from 251.7 to 266.9 um2. Repair resized
none of the 208 flops.

The tree stage joins a tree buffer to the placement group of its loads.
The fixed spare flops belong to no group, so a leaf that took one would
have stayed out of its region and been pushed along the rows, as release
1.2's L3 leaves were. The spare flops are passed by in that test.

The floorplan check now needs the flop's D on the tie, its clock on a
``clk`` leaf reached from the port through buffers alone, and the flop on
a ``clk`` chain with SE on ``scan_en`` (``spare_ties``, ``spare_clocks``,
``spare_chains``). The broken copy takes group 7's D off the tie, clocks
group 8's flop from its tie and takes group 9's flop off its chain. Group
4's flop is removed as before, and its chain now closes over the gap, so
that only the group check names it. The broken copy failed every check
that it targets, with the lines below, and the layout passed all 32.

::

    FAIL  spare_ties     2 faults: spare_5_inv1/A not tied, spare_7_flop/D not tied
    FAIL  spare_clocks   207 flops, 1 faults: spare_8_flop/CLK not on a clk leaf, behind spare_8_tie (TIELOx1_ASAP7_75t_R)
    FAIL  spare_chains   207 flops, 1 faults: spare_9_flop on no chain
    PASS  spare_chains   208 flops, 0 faults:
    PASS  scan_balance   clk chains 937 to 938 flops, ring chain 97

2.2 Twins on the chains
-----------------------

With every module synthesized from the RTL, the flops of ``u_init_twin``
(11) and ``u_regs.quiesce_twin`` and ``quiesce_differs_q`` are plain
flops, which the swap rebuilds and the stitch puts on chains like every
other. Nothing in the flow named them. The scan flops number 14,155, and
only the eight flops of the reset synchronizers stay off the chains.

2.3 Port register skew
----------------------

On release 1.2's tree the L3 port registers in the north of the central
channel were fed from the latest branch of ``clk``. Their leaves, read on
sign-off's parasitics of the first layout, are given in the table below.

======================  =======  =====  ===========  ===========  ===========
Leaf                    Buffer   Sinks  Span         Leaf delay   Arrival at
                                                                  registers
======================  =======  =====  ===========  ===========  ===========
``clknet_leaf_203``     BUFx8    30     6.8 x 5.9    59.4 ps      327.2 ps
``clknet_leaf_198``     BUFx8    25     12.0 x 55.4  60.2 ps      317.3 ps
``clknet_leaf_201``     BUFx4f   16     5.0 x 4.9    48.8 ps      315.6 ps
======================  =======  =====  ===========  ===========  ===========

The arrivals are late-corner, with derates. The net above these leaves
came 10 to 25 ps after that of the south's leaves, and leaf 198 spanned
the L3 pin group. The L3 registers came 36.4 ps after the mean, the snoop
queue's 21.7 ps and the fill stage in the east 20.2 ps.

The tree stage now moves every port register further than 12 ps from
the mean, on its own estimates, to a branch of its own. A branch holds
leaves of at most 16 registers within 20 um, under one buffer where
there are several. A
register behind a clock gate moves with its gate. The net that feeds a
branch, above it in the tree or among the six nearest of the same tree,
and the buffer sizes are picked so that the largest offset of all port
registers falls, or else their time beyond 12 ps. Five passes take the
estimates from 25.6 to 14.8 ps.

Three versions failed before that. The first judged each branch by its
own registers alone, and hung leaves of the snoop queue on a trunk net
whose other branches then came 30 ps late. The second judged the time
beyond 12 ps over all port registers, but could not move the L3 group
across a trunk that it shared with four gated completion entries. The
chain ends were the third fault. Sign-off also holds the first and last
flop of each chain near the mean in shift mode, and a spare flop or a
gated flop at the end came up to 37.9 ps late.

::

    port_skew/shift/SS/clk 0.037861 ns (at most 0.5), u_array.g_way[6].r0_q[63]$_DFF_P_/CLK at 0.3134, mean 0.2756

Each chain end now takes the nearest flop that is clocked straight from
the port and is no spare, which took the shift figure to 15.1 ps. On the
final layout the worst port register is a gated completion entry, and
the L3 group lies within 9.8 ps of the mean.

::

    port_skew/func/SS/clk   0.016711 ns (at most 0.0588), u_outq.u_cmp.g_entry[1].entry_q[17]$_SDFF_PP0_/CLK at 0.2985, mean 0.2818
    port_skew/shift/SS/clk  0.014738 ns (at most 0.5), u_compare.set_q[3]$_DFFE_PP_/CLK at 0.267, mean 0.2818

2.4 Margins
-----------

The setup margin of repair (40 ps) and the hold margin (15 ps) are
unchanged. One layout kept only 6.9 ps of hold at FF, on a scan path
into ``u_lag.c0_q[406]/SI`` behind a clock gate, and the next ones kept
12.4 and 10.9 ps with the same settings, so hold moves by about 5 ps
between layouts of this netlist. Moving the port registers towards the
mean cost setup, and the worst path is again the ingress reload into the
checker's request port register.

::

    setup/func/SS  0.074581 ns, u_ingress.u_req_check.issue[1]$_SDFF_PP0_/QN to u_ingress.u_req_check.u_port.data_q[33]$_DFFE_PP_/D
    hold/func/FF   0.010873 ns

The layouts of the closure are given in the table below.

=============================  ========  ========  ========  ========  ===========
Layout                         Setup SS  Hold FF   Hold SS   Port      Clock-pin
                                         both      shift     skew      slew TT
=============================  ========  ========  ========  ========  ===========
Release 1.2's flow             +82.1     +12.6     +33.6     36.4      49.3
Spare flops, first leaves      +100.8    +6.9      +21.5     37.9      33.7
Branches, chain ends           +97.9     +12.4     +35.3     24.3      38.1
Five passes (final)            +74.6     +10.9     +32.2     16.7      37.2
=============================  ========  ========  ========  ========  ===========

2.5 Release 1.4's RTL
---------------------

The flow then took release 1.4's RTL unchanged (commit 024ab33 and
later): 52,293 cells and 14,007 registers in synthesis against 50,793
and 13,955. The first layout (DEF md5 0ca7a30a) kept +90.6 ps of setup
and +11.4 ps of hold at FF, but the floorplan check failed on the
starting utilization.

::

    FAIL  utilization  starting 53.4 % (synthesized cells and macros), target 52 %; placed 58.8 %

The outline, pins and macros are frozen to release 1.3's, which the chip
integrates, so the core cannot grow. The cells come from the change
itself, the epochs, their selects and the initialization words of the
replay unit, the address check of both copies, the ring parity and the
second sent registers (specification, section 2.6). The miss is listed
in ``signoff/pending`` (``floorplan-utilization``), and ``make
check-floorplan`` passes a failed item only when it stands there, after
it has seen the broken layout's failures refused. The placed design
routes without a violation and meets every timing target, so the miss
costs nothing measured.

2.6 Spares over the comparators
-------------------------------

Both comparators stand in the fill-bus band between the two copies'
regions, which had no spare groups, so their cells lay 14 um on average
and up to 26 um from a group. A zone over the band between the lead and
check regions, at the dense pitch, adds 24 groups, 232 in all. The
comparator twin's cells now lie 6.3 um on average from a group (floorplan
document, section 7.1). The final layout (DEF md5
e2a79c4a27172a94b9b281a3d40b9f8c, commit 288158e) kept the margins:

::

    setup/func/SS  0.0848 ns   hold/func/FF  0.0106 ns   hold/shift/SS  0.0274 ns

2.7 EC stage
------------

The EC stage, R0 to the C registers of each copy, gained no logic. Its
worst setup slack at SS, read by ``scripts/stage_slack.tcl`` on each
release run's parasitics, is given below.

==============================  ==========  ===========  ==========  ===========
Layout                          EC leader   EC checker   TC leader   TC checker
==============================  ==========  ===========  ==========  ===========
Release 1.3, release run        +110.5 ps   +137.9 ps    +98.6 ps    +179.6 ps
Release 1.4, release run        +119.3 ps   +120.7 ps    +150.8 ps   +208.2 ps
==============================  ==========  ===========  ==========  ===========

The EC paths still run from R0 into the syndrome registers, and the EC
stage's slack moves with placement only. The TC stage, where the address
check ends in the uncorrectable flag beside the tag compare, gained
slack; its worst path in both releases runs from the request line to
the old-entry registers, not through the check.

3. Sign-off runs
================

The whole run, ``make signoff SIGNOFF_ARGS=--record`` on commit cfae3a4,
rebuilt release 1.3 from its commit for the frozen check, synthesized,
ran the flow to the GDS, passed every own check and ended as below.

::

    PASS  frozen       4 of 4 items passed, 250 s
    PASS  slack        42 of 42 items passed, 533 s
    PASS  clocks       16 of 16 items passed, 1602 s
    PASS  drc          3 of 3 items passed, 1032 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_slice: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks: equivalence of the synthesized netlist with the RTL and
of the routed netlist (``EQUIVALENT``), the cell list (SLVT 5.6%), the
bench with assertions (12 of 12 runs), scan shift through 16 chains
(14,231 flops), four-state reset of the RTL and the routed netlist, the
93 upset cases with releases 1.1, 1.2 and 1.3 as bad inputs, the two
mutants' cases, the floorplan check (31 passed, the utilization a listed
miss) and the feed points (92 lines).

The first release run, ``signoff run --release`` on commit e047bd3,
ended with SIGNOFF PASS (31 checks passed, record 18 of 18 equal). A
later ``make picture`` at two threads rebuilt the flow's stages, whose
stamps hold the thread count, while that run read the layout. The DEF
came out byte for byte the same (md5 e2a79c4a, and again at eight
threads), and the run's inputs name that DEF, but the GDS streamed again
from it differed in 3,878 bytes, the time stamps of its header and cell
records, so ``make handoff`` found the set's GDS unequal to the run's.
The GDS is now written without time stamps (commit 906b8ec): two streams
of the same DEF are equal, md5 7cde06c700f4141e70a8310c86ba3554. The
release run was made again on that commit.

The second release run, on commit 906b8ec, failed one item: the fault
copy of ``merged_port_registers`` could not build, because the disk was
full (``No space left on device``), which the faults check rightly counts
as no catch. Every other check passed and the record check found 18 of
18 figures equal. Old build folders were removed and the release run was
made again on commit a3ad357 as below.

::

    PASS  frozen       4 of 4 items passed, 347 s
    PASS  slack        42 of 42 items passed, 555 s
    PASS  clocks       16 of 16 items passed, 1591 s
    PASS  faults       2 of 2 items passed, 22 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dir_slice: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff`` then rebuilt the hand-off set from the same layout. Its
manifest names the release run, the run's DEF and GDS equal to the
set's, and 41 of 41 inputs unchanged, and the views' checks passed 15 of
15. The timing models' port slacks lie from 32.3 ps stricter to 0.5 ps
more generous than the block's at SS (23.0 to 0.3 ps at TT, 17.2 to
0.3 ps at FF).

The drc check of each run draws 84 of the die's 416 windows. Further
draws ran alone, each with its own ``--out`` and ``-j 3``, two to four
side by side beside the other runs. Each is given below.

====================  ========  ==============  =======  ============
Draw                  Time      Judged markers  Windows  Union
====================  ========  ==============  =======  ============
release run (1.4)     1612 s    0               84       84
--seed 2              1092 s    0               84       140
--seed 3              1070 s    0               84       172
--seed 4              1101 s    0               84       206
--seed 5              1061 s    0               84       221
--seed 6              1163 s    0               84       231
--seed 7              1138 s    0               84       243
--seed 8              1134 s    0               84       251
--seed 9              1093 s    0               84       261
--seed 10             1154 s    0               84       266
--seed 11             1126 s    0               84       267
--seed 12             1263 s    0               84       270
--seed 13             1288 s    0               84       273
--seed 14             1284 s    0               84       274
--seed 15             1264 s    0               84       275
====================  ========  ==============  =======  ============

Every draw passed with no judged marker. Draws 2 to 9 ran on the GDS
streamed with time stamps and draws 10 to 15 on the GDS without them,
both from the same DEF. The fifteen draws cover 275 of the 416 windows
(66.1%), short of the 90% that was asked: the last four draws added
only 8 windows, because the draws favour windows with logic and wires.
Of the 141 windows that no draw covered, 138 lie in the macro area
north of the band (y above 69.9 um), where the SRAMs are black boxes
and only the pin channels, strips and their wiring would be checked.
``scripts/drc_windows.py`` lists them by place, as below (x spans in um
of 9.72-um columns).

::

  y 0.0-10.0 um, x 48.6-58.3
  y 40.0-50.0 um, x 243.0-252.7
  y 50.0-59.9 um, x 243.0-252.7
  y 69.9-79.9 um, x 29.2-38.9, 48.6-58.3, 58.3-68.0, 68.0-77.8, 97.2-106.9, 136.1-145.8, 145.8-155.5
  y 79.9-89.9 um, x 29.2-38.9, 58.3-68.0, 68.0-77.8, 77.8-87.5, 97.2-106.9, 136.1-145.8, 145.8-155.5, 165.2-175.0, 175.0-184.7, 184.7-194.4, 213.8-223.6
  y 89.9-99.9 um, x 29.2-38.9, 58.3-68.0, 68.0-77.8, 77.8-87.5, 87.5-97.2, 97.2-106.9, 136.1-145.8, 145.8-155.5, 165.2-175.0, 175.0-184.7, 184.7-194.4, 213.8-223.6
  y 99.9-109.9 um, x 29.2-38.9, 38.9-48.6, 48.6-58.3, 58.3-68.0, 68.0-77.8, 77.8-87.5, 97.2-106.9, 136.1-145.8, 145.8-155.5, 165.2-175.0, 175.0-184.7, 184.7-194.4, 194.4-204.1, 204.1-213.8, 213.8-223.6, 243.0-252.7
  y 109.9-119.9 um, x 29.2-38.9, 38.9-48.6, 58.3-68.0, 68.0-77.8, 77.8-87.5, 97.2-106.9, 106.9-116.6, 136.1-145.8, 145.8-155.5, 165.2-175.0, 175.0-184.7, 184.7-194.4, 194.4-204.1, 213.8-223.6, 243.0-252.7
  y 119.9-129.9 um, x 0.0-9.7, 29.2-38.9, 38.9-48.6, 48.6-58.3, 58.3-68.0, 68.0-77.8, 77.8-87.5, 87.5-97.2, 97.2-106.9, 106.9-116.6, 145.8-155.5, 165.2-175.0, 175.0-184.7, 184.7-194.4, 204.1-213.8, 213.8-223.6, 223.6-233.3, 233.3-243.0
  y 129.9-139.9 um, x 0.0-9.7, 29.2-38.9, 38.9-48.6, 48.6-58.3, 58.3-68.0, 68.0-77.8, 77.8-87.5, 97.2-106.9, 106.9-116.6, 136.1-145.8, 145.8-155.5, 155.5-165.2, 165.2-175.0, 175.0-184.7, 184.7-194.4, 194.4-204.1, 204.1-213.8, 213.8-223.6, 233.3-243.0, 243.0-252.7
  y 139.9-149.8 um, x 0.0-9.7, 9.7-19.4, 19.4-29.2, 29.2-38.9, 38.9-48.6, 58.3-68.0, 68.0-77.8, 77.8-87.5, 97.2-106.9, 106.9-116.6, 136.1-145.8, 145.8-155.5, 165.2-175.0, 175.0-184.7, 184.7-194.4, 194.4-204.1, 204.1-213.8, 213.8-223.6, 223.6-233.3, 233.3-243.0, 243.0-252.7
  y 149.8-159.8 um, x 0.0-9.7, 29.2-38.9, 38.9-48.6, 48.6-58.3, 58.3-68.0, 68.0-77.8, 77.8-87.5, 97.2-106.9, 136.1-145.8, 145.8-155.5, 165.2-175.0, 175.0-184.7, 184.7-194.4, 194.4-204.1, 204.1-213.8, 213.8-223.6, 233.3-243.0, 243.0-252.7


4. Figures against the earlier releases
=======================================

The table below compares release 1.4's release run with the release runs
of releases 1.3, 1.2, 1.1 and 1.0.

==============================  ===========  ===========  ===========  ===========  ===========
Figure                          1.4          1.3          1.2          1.1          1.0
==============================  ===========  ===========  ===========  ===========  ===========
Setup, func SS                  +84.8 ps     +74.4 ps     +72.8 ps     +35.2 ps     +65.0 ps
Hold, FF, func                  +10.6 ps     +10.5 ps     +9.4 ps      +10.2 ps     +10.5 ps
Hold, FF, shift                 +10.6 ps     +10.5 ps     +9.4 ps      +8.4 ps      +8.3 ps
Hold, shift SS                  +27.4 ps     +22.8 ps     +26.7 ps     +5.5 ps      -
Port skew, SS                   13.3 ps      41.6 ps      41.7 ps      23.5 ps      21.2 ps
Clock-pin slew, TT              41.9 ps      34.4 ps      32.0 ps      46.2 ps      32.2 ps
IR drop, VDD and VSS            1.76, 1.69%  1.76, 1.69%  1.76, 1.69%  1.75, 1.69%  1.75, 1.68%
Synthesized cells               52,293       50,728       50,752       50,239       48,392
Utilization, start and placed   53.4, 58.4%  -, 58.0%     52.7, 58.0%  52.1, 57.0%  52.0, 55.9%
Placed cells                    70,299       69,277       69,277       65,150       -
Power, workload                 97.6 mW      96.4 mW      96.4 mW      95.5 mW      94.4 mW
Scan flops on chains            14,231       13,934       13,934       13,900       13,670
==============================  ===========  ===========  ===========  ===========  ===========

The layout picture of release 1.4 is ``doc/layout.png``.

5. Left open
============

The starting utilization is a listed miss (section 2.5). The clock-pin
slew rose from 34.4 to 41.9 ps at TT, under the 60 ps limit, at a leaf of
the R0 registers of way 4. The port branches add 61 buffers and take
the tree stage from 5 s to about 80 s. Hold at FF moved between 6.9 and
12.4 ps over three layouts of release 1.3's netlist with the same
margins, so the final +10.6 ps has about 5 ps of spread behind it. The
SRAM views are typical only, so every figure through a macro is an
estimate, and drc covers the windows given in section 3.
