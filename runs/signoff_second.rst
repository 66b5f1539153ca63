.. ----------------------------------------------------------------------
.. signoff_second.rst  second and third whole sign-off runs
.. ----------------------------------------------------------------------

====================================
Second and third whole sign-off runs
====================================

1. Second run
=============

The layout rebuilt from commit 0a3b8bf (final DEF md5 570f2335) went
through one whole ``signoff run`` in both modes at the SS, TT and FF
corners, on eight cores, in 42 minutes. Its verdict was SIGNOFF FAIL,
with 26 checks passed and two failed. Setup (+27.1 ps) and hold
(+8.7 ps) were met in every mode and at every corner, and the IR drop
was 1.60% on VDD and 1.50% on VSS. The failing lines were these::

    fail rule/M7.W.3: 5746 of 'M7 horizontal width may not be an even integer
         multiple of its minimum width' at (24.48, 64.77) ... ; stock blocks have none
    fail port_skew/func/SS/clk: 0.063664 ns (at most 0.0588),
         u_outq.u_l3.u_port_a.data_q[15]$_DFFE_PP_/CLK at 0.32, mean 0.2563;
         40 of 2083 port registers over
    fail slew/func/TT: 84.272 ps (at most 60), u_regs.count[4][7]$_SDFFE_PP0P_/CLK;
         60 of 13638 pins over

2. Causes
=========

The M7.W.3 markers are 512 nm wide M7 pads of the supply via stacks,
one under each strap on every rail. The deck takes no M7 width across
its direction that is an even multiple of the 32 nm minimum width, up
to 640 nm. The stacks' cut pitch of 0.16 um gives pads of 192 nm for two
columns and 512 nm for four, both even multiples. The earlier fix for
the 640 nm upper bound (M7.W.2) had brought the pads into this range.
The first run did not show the rule because every pad was wider than
640 nm then.

The slow clock pins sit on three leaf nets of the L3 port registers in
the central channel and on two macro clock nets. The tree builder's leaf
drivers belong to no placement group, so legalization keeps them outside
the ``ring`` region that holds their registers. After the tree they lay
in a gap beside the region, and the legalization after setup and hold
repair pushed two of them 90 um east along their row (from x = 137 to
x = 227 um). Their registers were then clocked through 104 um of wire,
which gave 84 ps of slew at TT and put them 64 ps behind the mean at SS.
The macro clock buffers were legalized out of the regions in the same
way, up to 80 um from their pins.

3. Fixes
========

The changes are listed in the table below.

========================  ====================================================
Script                    Change
========================  ====================================================
``flow/settings.tcl``     Stack cut pitch across of 0.17 um, which gives M7
                          pads of 202, 372 and 542 nm.
``flow/clock_tree.tcl``   Every tree buffer whose loads all lie in one group
                          joins that group (400 buffers), leaves first.
``flow/clock_tree.tcl``   A clock buffer added inside a region joins that
                          region's group.
``flow/clock_tree.tcl``   A macro whose clock buffer lies more than 30 um from
                          its pin after legalization gets a ``BUFx8`` at the
                          pin (15 of 20 macros), where the old rule judged the
                          distance before legalization at 40 um.
========================  ====================================================

A subset run (drc, electrical, slack, ir) on a layout with the new cut
pitch and only the first clock change passed drc with no M7.W.3 marker.
That layout still had two macro clock pins at 80 and 69 ps of slew at
TT, because their pin buffers were legalized 40 um away, which led to
the region rule for added buffers.

4. Third run
============

The layout rebuilt with the three changes (the flow of commit c509f1b,
final DEF md5 bb1981c6) went through one whole ``signoff run`` with
``--record`` on twelve cores, in 35 minutes. Its verdict was SIGNOFF
PASS, with 28 checks passed and six not applicable. The main report
lines were these::

    pass setup/func/SS: 0.062551 ns (at least 0), u_ingress.u_req_lead.issue[1]$_SDFF_PP0_/QN
         to u_ingress.u_req_lead.u_port.data_q[29]$_DFFE_PP_/D
    pass hold/func/FF: 0.006815 ns (at least 0), u_lag.lead_req_2[106]$_DFF_P_/QN
         to u_array.g_way[1].u_half1.u_ram/ce_in
    pass hold/shift/FF: 0.005081 ns (at least 0), scan_in[14] to u_fill_b.data_q[51]$_DFF_P_/SI
    pass port_skew/func/SS/clk: 0.032699 ns (at most 0.0588), ...; 0 of 2083 port registers over
    pass slew/func/TT: 40.171 ps (at most 60), u_compare.done_q[6]$_DFF_P_/CLK; 0 of 13638 pins over
    pass drop/VDD: 1.2649 % (at most 3), 8.85 mV at u_replay.u_rec2.u_ram
    pass drop/VSS: 1.1954 % (at most 3), 8.37 mV at clkbuf_macro_u_array_g_way_5__u_half0_u_ram
    note: the deck ran on 84 of the die's 416 windows; --seed draws others
    SIGNOFF PASS dir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures before and after are given in the table below.

================================  ==================  ==================
Item                              Second run          Third run
================================  ==================  ==================
M7.W.3 markers                    5,746               0
Clock-pin slew, TT, worst         84.3 ps             40.2 ps
Clock pins over 60 ps, TT         60                  0
Port skew, SS                     63.7 ps             32.7 ps
Port registers over, SS           40                  0
Setup, all modes and corners      +27.1 ps            +62.6 ps
Hold, all modes and corners       +8.7 ps             +5.1 ps
IR drop, VDD and VSS              1.60%, 1.50%        1.26%, 1.20%
Placed cells                      61,413              61,632
Verdict                           SIGNOFF FAIL        SIGNOFF PASS
================================  ==================  ==================

The run wrote its main figures to ``runs/signoff.csv``, against which
later runs are compared by the record check. The drc check runs the deck
on a sample of the die's windows (84 of 416 in both runs). The timing of paths through the macros
rests on their typical-only views and is an estimate, and the LVS check
traces metal to the cells' pins, because the kit has no LVS deck.

5. Further checks
=================

The project's own checks passed on the routed netlist of the same
layout (``runs/own_checks.rst``, section 5), and the hand-off views were
built again from it (``runs/views.rst``, section 6). A build of the
whole flow from a clean checkout of commit 8775e49 gave a final DEF
equal to the signing one (md5 bb1981c6).

The drc check was also run alone with ``--seed 2`` on the GDS of that
clean build, which draws another 84 of the 416 windows. It passed with
no judged marker (77,028 markers in the 18 rules that stock blocks break
too). The windows that neither draw took were not checked.
