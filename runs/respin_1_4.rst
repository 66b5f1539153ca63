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
RTL.

The flow was developed on release 1.3's RTL as it stands in ``rtl/``,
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

3. Figures against release 1.3
==============================

The final layout's DEF has md5 071cc849ae161c76cedc0798a0b32322. The IR
drop, power and placement figures come from ``signoff run --only
power,ir,placement`` on the same DEF. The table below compares the
layout's figures with release 1.3's release run.

==============================  ===========  ===========
Figure                          1.4          1.3
==============================  ===========  ===========
Setup, func SS                  +74.6 ps     +74.4 ps
Hold, FF, both modes            +10.9 ps     +10.5 ps
Hold, shift SS                  +32.2 ps     +22.8 ps
Port skew                       16.7 ps      41.6 ps
Clock-pin slew, TT              37.2 ps      34.4 ps
IR drop, VDD and VSS            1.76, 1.69%  1.76%
Utilization, placed             58.0%        58.0%
Placed cells                    69,026       69,277
Power, workload                 96.7 mW      96.4 mW
Scan flops on chains            14,155       13,934
==============================  ===========  ===========

4. Left open
============

The spare zones were kept as they are. The layout bears them out for the
pipeline copies and the central channel, within 9.5 um of a group, but
both comparators stand in the fill-bus band, which has no groups, and
lie up to 26 um from one (floorplan, section 7.1).

The clock-pin slew rose from 34.4 to 37.2 ps at TT, well under the
60 ps limit, on a leaf of the checker pipeline. The port branches add
61 buffers and take the tree stage from 5 s to about 2 minutes.

Hold at FF moved between 6.9 and 12.4 ps over three layouts of this
netlist with the same margins, so the final layout's +10.9 ps has about
5 ps of spread behind it. The whole sign-off run, equivalence of the
final netlist, and the structure, gate-level and drc checks were not run
on this layout. The spare flops now drive chain nets while their D is
tied, which the structure check has not judged yet. The integration
notes and the specification still describe the spare flops and the twins
as off the chains, with 13,934 scan flops.

The RTL of release 1.4 was not at hand. Every figure above is for release
1.3's RTL synthesized whole, and the flow must be run again on the new
RTL.
