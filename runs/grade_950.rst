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
