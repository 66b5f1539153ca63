.. ----------------------------------------------------------------------
.. signoff_first.rst  first whole sign-off run of the routed slice
.. ----------------------------------------------------------------------

=================================
First whole sign-off run
=================================

1. Run
======

The routed layout of commit 3b7b3d5 (the flow's final DEF, GDS and
netlist, with the synthesized netlist of the same RTL) went through one
whole ``signoff run`` in both modes at the SS, TT and FF corners, with six
cores. The run took 53 minutes. Its verdict was SIGNOFF FAIL, with 23
checks passed and six failed. The checks are summarized below.

===========  =======  ==================================================
Check        Result   Figure or first failing line
===========  =======  ==================================================
bench        pass     500 accepts per kcycle, first output 10 cycles
coverage     pass     100% of lines, 99.7% of branches
mutants      pass     90% of all, 80% of control (7 survivors)
gatesim      pass     24 of 24 runs, synthesized and final netlists
equiv, rtl   pass     rtl: 1,852 of 42,836 points on random cycles
crossings    pass     57 crossings
slack        pass     setup +16.6 ps (func SS), hold +9.7 ps (FF)
sdc          pass     28 exceptions, all with reasons
placement    pass     utilization 56.8% after repair
routing      pass     0 router violations
lvs          pass     metal traced to every pin
structure    fail     19 constant outputs, 34 unread inputs not listed
ir           fail     VDD 3.01%, VSS 6.45% (limit 3%)
drc          fail     M7.W.2: 1,888 markers, M9.S.5: 1 marker
clocks       fail     clock-pin slew 287 ps at TT (limit 60), port
                      register skew 99.9 ps at SS (limit 58.8)
electrical   fail     14 clock pins over slew at SS, no port buffer on
                      ``l3_ready`` and ``rst_n``
record       error    no recorded figures yet
===========  =======  ==================================================

2. Diagnosis and fixes
======================

Structure. Every listed bit is a reserved bit of the interface or the
response kind, which the slice does not read. They are now listed under
``[[allow]]`` in the sign-off configuration with their reason.

DRC. Each M7.W.2 marker is a 1.05 um wide M7 pad at a via stack from the
M2 rails to an M9 strap, one for each row under a strap::

    M7.W.2 88.834 59.913 89.886 59.967   (1.052 x 0.054 um)

The stack's M7 landing takes the width of the M9 strap, which exceeds the
640 nm that M7 allows across its direction. The M9.S.5 marker is one
pair of M9 straps 60 nm apart beside the replay column. Both belong to the
power-grid script.

IR drop. The VSS drop (45.2 mV at a clock buffer at 87.9, 70.2) is twice
the VDD drop, and the two nets have 27 and 19 M9 pin shapes, so the
straps of the two nets are not equal. Note also that sign-off adds the
specified 1.5 mW and 0.6 mW per macro to the macros' own Liberty power,
so that the macros draw 75.7 mW in the run against 26.4 mW in the
requirements.

Clocks. 174 clock pins, among them the register counters in ``u_regs``,
sit on a gated clock net with no buffering (287 ps at TT). The L3 port
registers in the north centre are clocked 100 ps after the mean of the
port registers near the south edge.

3. Figures
==========

The main figures of the run are listed below.

=====================  ==========
Figure                 Value
=====================  ==========
Die                    252.72 x 159.84 um (40,395 um2)
Core                   248.40 x 155.52 um (38,631 um2)
Synthesized cells      48,177
Placed cells           65,880 (fill, taps and decaps aside)
Cell area              10,251 um2
Registers              13,638
Power (workload, TT)   95.4 mW, of which macros 75.7 mW
Clock latency (SS)     268 ps mean, skew 161 ps
Wire length            838,465 um
=====================  ==========
