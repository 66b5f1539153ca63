.. ----------------------------------------------------------------------
.. grade_950.rst  release 1.5: the 950 MHz grade and its closure
.. ----------------------------------------------------------------------

==============================================
Release 1.5 of dir_slice: the 950 MHz grade
==============================================

1. Start
========

Release 1.5 is the 950 MHz grade of the slice (``clk`` at 1.0526 ns at
SS, 0.63 V, 100 C with OCV, the port budgets scaled with the period). It
keeps release 1.4's RTL, testbench, outline, pins, pin order, macros, M9
straps and feed points, and is placed, clocked and routed anew.
Release 1.4 stays the 850 MHz grade, rebuilt by ``make release-1.4``
(DEF md5 e2a79c4a).

Release 1.4's routed layout, rebuilt from its commit, was first timed at
950 MHz with the grade's limits and constraints::

    signoff run signoff/dir_slice_950.toml --only slack -D layout=build/releases/release-1.4 --out build/so_start950

    FAIL  slack        41 of 42 items passed, 179 s
            fail setup/func/SS: -0.038561 ns (at least 0), u_lead/d_line[5]$_DFF_P_/QN to u_lead/e_result[77]$_DFF_P_/D; 221 of 29798 endpoints miss, by 3.304 ns in all
    figures: period_ns=1.0526 setup_slack_ns=-0.038561 hold_slack_ns=0.010572

The same command on ``signoff/dir_slice.toml`` (850 MHz) gave +84.8 ps,
release 1.4's signed figure, so the two constraint sets differ only in
the grade. ``scripts/path_classes.tcl`` on that run's extracted
parasitics sorts every endpoint within 200 ps of failing by class. Depth
counts the cells between the launching and capturing registers of the
worst path.

====================  =========  =======  ==========  =====
Class                 Endpoints  Missing  Worst       Depth
====================  =========  =======  ==========  =====
ingress reload        124        35       -37.9 ps    21
EC stage              936        6        -25.9 ps    17
TC stage              98         0        +31.1 ps    19
OB stage              20         3        -38.6 ps    19
queue to port         297        149      -35.5 ps    17
slot-status write     358        22       -15.0 ps    24
replay macro read     300        1        -11.9 ps    15
port inputs           912        0        +21.9 ps    11
port outputs          94         0        +87.3 ps    8
fill bus              0          0        over 200    -
other                 2,638      5        -22.3 ps    28
====================  =========  =======  ==========  =====

"Other" holds the event counters of the register block (a 32-bit
saturating increment, -22.3 ps) and one path from the reload issue to
the replay's uncorrectable flag (-6.6 ps). The worst paths of the four
main classes are chains of two-input XOR and XNOR gates in RVT and LVT
(the check trees of the retained and queued words, the EC syndrome with
its full adders, and the OB stage's message code, 12 XOR gates in
series), behind a select of 45 loads or more that passes two buffers.
Release 1.4 used SLVT for 5.6% of its cells. The closure plan that
follows from this is specification section 13.7.

2. Closure
==========

2.1 Synthesis at the grade's period
-----------------------------------

The constraints take the grade from ``::dir_slice_grade``, 950 MHz
unless the 850 MHz files name 850 (``constraints/dir_slice_850_*.sdc``,
which release 1.4's configuration reads). Synthesis reads the 950 MHz
constraints, so it builds the cones for 1.0526 ns. Its figures against
release 1.4's are given below; the slacks are synthesis's own, with
ideal clocks and wires by fan-out, before any repair.

======================  ==============  ==============
Figure                  Release 1.4     Release 1.5
======================  ==============  ==============
period                  1.176 ns        1.0526 ns
cells                   52,313          52,621
registers               14,007          14,007
cell area               19,369.6 um2    19,430.9 um2
SLVT cells              3.9%            5.7%
worst slack             -200.3 ps       -173.1 ps
======================  ==============  ==============

The worst path of both is ``l3_ready`` into the L3 port registers'
enable, a net of 98 loads that the layout buffers.

2.2 First layout
----------------

The flow ran unchanged on this netlist (``make final THREADS=8``, two
minutes): placement, the tree with its port leaves, repair with a setup
margin of 40 ps and a hold margin of 15 ps on the estimates, which swaps
cells to SLVT where setup needs it, global and detailed routing. The
flow's own slacks on its estimates are given below beside release 1.4's.

======================  ============  ============
Step                    Release 1.4   Release 1.5
======================  ============  ============
placement, before tree  -177.8 ps     -188.7 ps
after tree and repair   +22.1 ps      +13.4 ps
global route            +58.3 ps      +54.9 ps
======================  ============  ============

Sign-off's slack check on the extracted layout (DEF md5 bfb27751) met the
grade::

    PASS  slack        42 of 42 items passed, 175 s
    figures: period_ns=1.0526 setup_slack_ns=0.077477 hold_slack_ns=0.012028

The classes after the first layout are given below, from the same
script on that run's parasitics.

====================  =========  =======  ==========  =====
Class                 Endpoints  Missing  Worst       Depth
====================  =========  =======  ==========  =====
ingress reload        113        0        +77.5 ps    21
EC stage              298        0        +109.5 ps   18
TC stage              32         0        +161.3 ps   13
OB stage              6          0        +107.0 ps   19
queue to port         176        0        +120.6 ps   19
slot-status write     365        0        +93.0 ps    27
replay macro read     34         0        +140.0 ps   17
port inputs           1,183      0        +77.5 ps    6
port outputs          24         0        +145.6 ps   6
fill bus              0          0        over 200    -
other                 332        0        +102.4 ps   16
====================  =========  =======  ==========  =====

The repair swapped the failing cones to SLVT and sized their drivers, so
the first means of the plan closed every class. The SLVT share of the
routed netlist rose from 5.6% to 9.6% (``make check-cells`` on the routed
netlist), inside the cap of 35%. No second or third attempt, no RTL
change and no clock latency change was needed. The worst paths are again
the ingress reload into the checker's request port register and the
``l3_ready`` path into a queue entry's clock gate enable.

2.3 Power workload
------------------

The first whole run failed the power check and so the IR check: the
workload ran ``clk`` at the bench's 1.176 ns, and sign-off needs the
signed period within 1%::

    FAIL  power        3 of 4 items passed, 444 s
            fail period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1.0526 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 444 s

The bench takes its period as the plusarg ``period_ns``, so the grade's
configuration runs the workload with ``+period_ns=1.0526``; ``tb/`` is
unchanged. Every other run keeps the period of ``design.json``, since
the bench counts in cycles. The power and IR checks alone then passed
(109.4 mW, drop 1.96%).

3. Sign-off runs
================

The whole run, ``make signoff SIGNOFF_ARGS=--record`` on commit 96a527e,
rebuilt release 1.4 from its commit (md5 e2a79c4a) for the frozen check,
synthesized, ran the flow to the GDS, passed every own check and ended
as below.

::

    PASS  frozen       4 of 4 items passed, 187 s
    PASS  slack        42 of 42 items passed, 327 s
    PASS  power        4 of 4 items passed, 383 s
    PASS  ir           2 of 2 items passed, 600 s
    PASS  clocks       16 of 16 items passed, 1169 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_slice_950: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` judged ports, pins, pin order and outline against release
1.4's DEF with 0 changes in each. The own checks: equivalence of the
synthesized and the routed netlist with the RTL (``EQUIVALENT``), the
cell list (SLVT 9.6%), the bench with assertions, scan shift through 16
chains (14,231 flops), four-state reset of the RTL and the routed
netlist, the 93 upset cases with releases 1.1, 1.2 and 1.3 as bad
inputs, the two mutants' cases, the floorplan check (31 passed, the
starting utilization a listed miss) and the feed points (92 lines).

The release run, ``signoff run signoff/dir_slice_950.toml --release``
on commit fcff1cd with the same layout, ended as below.

::

    PASS  frozen       4 of 4 items passed, 215 s
    PASS  slack        42 of 42 items passed, 334 s
    PASS  clocks       16 of 16 items passed, 1249 s
    PASS  faults       2 of 2 items passed, 22 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dir_slice_950: 31 passed; not applicable: antenna, rebuilt, levels

The clock items of the release run give the port register skew and the
clock-pin slew::

    port_skew/func/SS/clk  0.014686 ns (at most 0.05263), u_ingress.u_req_check.u_port.data_q[30]$_DFFE_PP_/CLK at 0.2969, mean 0.2822
    slew/func/TT           40.692 ps (at most 60), u_lead/u_tracker.g_entry[0].entry_txn[7]$_DFFE_PP_/CLK

``make handoff`` on commit a342f21 rebuilt the hand-off set from the
same layout. Its manifest names the release run, a clean tree, the
run's DEF and GDS equal to the set's, and 41 of 41 inputs unchanged. The
views, written at 1.0526 ns, passed their checks, and the timing
models' port slacks lie from 30.4 ps stricter to 0.5 ps more generous
than the block's at SS (21.4 to 0.3 ps at TT, 15.5 to 0.3 ps at FF).

The drc check of each run draws 84 of the die's 416 windows. Further
draws ran alone, each with its own ``--out`` and ``-j 3``, two to four
side by side: seeds 2 and 3 beside the release run, seeds 4 to 7 beside
CI, and seeds 8 to 11 together. Each is given below, with the union
counted by ``scripts/drc_windows.py``.

====================  ========  ==============  =======  ============
Draw                  Time      Judged markers  Windows  Union
====================  ========  ==============  =======  ============
release run (1.5)     995 s     0               84       84
--seed 2              988 s     0               84       144
--seed 3              942 s     0               84       175
--seed 4              921 s     0               84       207
--seed 5              894 s     0               84       219
--seed 6              956 s     0               84       230
--seed 7              924 s     0               84       242
--seed 8              902 s     0               84       249
--seed 9              911 s     0               84       256
--seed 10             909 s     0               84       261
--seed 11             887 s     0               84       263
====================  ========  ==============  =======  ============

No draw found a judged marker. The eleven draws cover 263 of the 416
windows (63.2%), short of the 90% asked, and the last four added 21.
The draws favour windows with logic: 146 of the 153 windows left lie in
the SRAM area north of the band, and the other seven along the south
edge and at the east end of the band. The miss stands in
``signoff/pending`` (``drc-windows``).

4. Figures against release 1.4
==============================

The table below gives release 1.5's release run beside release 1.4's.

==============================  =================  =================
Figure                          1.5, 950 MHz       1.4, 850 MHz
==============================  =================  =================
Period                          1.0526 ns          1.176 ns
Setup, func SS                  +77.5 ps           +84.8 ps
Hold, func FF                   +12.0 ps           +10.6 ps
Hold, shift FF                  +12.0 ps           +10.6 ps
Hold, shift SS                  +26.9 ps           +27.4 ps
Port skew, SS                   14.7 ps            13.3 ps
Clock-pin slew, TT              40.7 ps            41.9 ps
IR drop, VDD and VSS            1.96%, 1.88%       1.76%, 1.69%
Power, workload                 109.4 mW           97.6 mW
Power in the macros             84.4 mW            75.7 mW
SLVT share, routed netlist      9.6%               5.6%
Synthesized cells               52,601             52,293
Placed cells                    71,739             70,299
Cell area                       11,116 um2         10,851 um2
Wire length                     856,218 um         848,036 um
Utilization, placed             59.0%              58.4%
==============================  =================  =================

Power rose by 11.8 mW, 8.7 mW of it in the macros, whose figures the
grade raises by 950/850, and the rest in the logic, which switches 12%
more often. The SLVT share rose by 4 points and leakage with it. The IR
drop and power rest on the SRAMs' typical-only views and are estimates.
The layout picture is ``doc/layout.png``.

5. Earlier releases
===================

``make release-1.0``, ``release-1.1``, ``release-1.2`` and
``release-1.3`` ran one after another on commit f758bf2 and each passed
its md5 check, in 98, 133, 92 and 128 s at eight threads::

    build/releases/tree/build/flow/final.def: OK
    build/releases/tree/build/eco/final.def: OK
    build/releases/tree-1.2/build/flow/final.def: OK
    build/releases/tree-1.3/build/eco/final.def: OK

``make release-1.4`` rebuilt release 1.4 from commit a3ad357 with its
md5 check on commit 4cb8785 and again in each whole run. Its layout,
timed with ``signoff/dir_slice.toml --only slack``, gave +84.8 ps, the
figure of its release run.
