.. ----------------------------------------------------------------------
.. clock_tree.rst  clock-pin slew, port skew and port buffers
.. ----------------------------------------------------------------------

=====================================
Clock tree and port buffer repairs
=====================================

1. Failures
===========

The first whole sign-off run of the routed layout failed three items
that belong to the clock tree and the port buffers, while setup
(+16.6 ps) and hold (+9.7 ps) were met in every mode and at every
corner. The report lines were these::

    slew/func/TT          287.21 ps (at most 60), u_regs.count[1][19]$_SDFFE_PP0P_/CLK; 174 of 13638 pins over
    slew/func/SS          14 pins over; worst u_regs.count[1][19]$_SDFFE_PP0P_/CLK 0.4282 ns (at most 0.32)
    port_skew/func/SS/clk 0.099927 ns (at most 0.0588), u_outq.u_l3.head_a[0]$_SDFF_PP0_/CLK at 0.3678, mean 0.2679; 77 of 2083 port registers over
    port_skew/func/TT/clk 0.071634 ns (at most 0.0588), ...; 43 of 2083 port registers over
    port_buffers          2 ports meet logic with no buffer or pad between: l3_ready, rst_n

2. Causes
=========

The slow clock pins were traced on the routed layout with the sign-off
parasitics at the typical corner. They sit on 16 leaf nets. Thirteen of
these carried the clock pins of one to four SRAMs, which the clock tree
script had hung on the nearest ungated register leaf after the tree was
built. Each SRAM clock pin loads 25 fF, about fifty register clock pins,
and the chosen leaves lay 2 to 106 um from the macros. The leaf of
``u_regs.count[1][19]`` is an example: a ``BUFx4f`` drove 13 registers
and the clock pins of three directory macros (97 fF in all), which gave
287 ps of slew.

The other three leaves, and most of the late port registers, are in the
central channel. Cells that belong to no group are legalized outside a
region, so the tree builder's leaf drivers for the ``ring`` region landed
beside the replay column or below it, up to 60 um from their registers.
The L3 port registers in the north of the channel were then clocked late
behind long, slow leaf wires. The SRAM loads on the same leaves added to
it, so ``u_outq.u_l3.head_a[0]`` came 100 ps after the mean.

The buffers of ``l3_ready`` and ``rst_n`` were placed in placement repair
and were still there after the scan hold repair. Setup repair on the
routed estimates removed them later and wired the ports straight to
logic.

3. Fixes
========

The changes are listed in the table below.

==========================  ==================================================
Script                      Change
==========================  ==================================================
``flow/clock_tree.tcl``     Every leaf driver more than 15 um from the middle
                            of its registers joins their placement group, is
                            moved there and is legalized (251 drivers).
``flow/clock_tree.tcl``     Every SRAM gets its own ``BUFx12f`` beside the
                            nearest free ungated leaf driver, fed from the net
                            that feeds that driver, and a ``BUFx8`` at its clock
                            pin when the leaf is more than 40 um away. No SRAM
                            loads a register leaf any more.
``flow/place_repair.tcl``   Each input's own buffer and the net from the port
                            to it are set dont_touch after placement repair.
``flow/shift_repair.tcl``   Every load of a scan input's buffer gets buffers in
                            front of it until its hold slack in shift is at
                            least 40 ps on the estimates (10 buffers).
==========================  ==================================================

The last change was needed because the SRAM and leaf changes moved the
tree's mean arrival, against which the scan inputs are timed. The path
from ``scan_in[1]`` to ``u_replay.g_status[18].status_q[7]``, whose
register is behind a clock gate, then missed hold in shift by 4 to 10 ps
at every corner, although it had 15 ps of margin on the estimates.

4. Results
==========

The subset of sign-off (clocks, electrical rules and slack) passed on
the routed layout with all four changes. The figures before and after
are given in the table below.

================================  ================  ================
Item                              Before            After
================================  ================  ================
Clock-pin slew, TT, worst         287 ps            58.1 ps
Clock pins over 60 ps, TT         174               0
Electrical slew, SS               14 pins over      0
Port skew, SS                     99.9 ps           51.5 ps
Port registers over, SS           77                0
Port skew, TT                     71.6 ps           41.6 ps
Port buffers                      2 missing         0
Setup, all modes and corners      +16.6 ps          +49.4 ps
Hold, all modes and corners       +9.7 ps           +7.3 ps
Detailed routing violations       0                 0
================================  ================  ================

The layout was built with the grid, scan and flow settings of the
working copy at the time, which were changing in parallel, so a
rebuild from a later commit can differ by a few picoseconds.

A run with the SRAM and leaf changes alone passed the electrical rules
and met setup, but missed hold in shift on the ``scan_in[1]`` path by
9.8 ps at the fast corner, which the scan input buffers then closed.

5. Open items
=============

The margins left are small, and both fall on the L3 port register
``u_outq.u_l3.u_port_a.data_q[1]``. Its clock-pin slew at TT is 1.9 ps
under the limit, and its arrival at SS is 7.3 ps inside the port skew
limit. A limit on sink slew in the tree build, or a shorter path from
the root to the north of the channel, would give more margin. Neither
was tried.

The SRAM clock pins themselves are held only to the Liberty slew limit,
and the two farthest reach 84 ps at TT by the flow's own reading of the
sign-off parasitics.
