.. ----------------------------------------------------------------------
.. signoff_fourth.rst  closure of the ingress change, fourth and fifth runs
.. ----------------------------------------------------------------------

==========================================================
Closure of the ingress change: fourth and fifth whole runs
==========================================================

1. Change
=========

Design review R14 found that both ingress copies advanced on the
leader's acceptance decision, so an upset there skipped or repeated a
request in both copies alike. The RTL change after freeze (commits
6b62c33, 4e81a59 and f82ad2f) gives each copy its own advance, reload,
room and take, carries each copy's advance into its result for the
comparator, and checks the port handshakes and a second frame flop in
every cycle. The review of the change and its findings R15 to R19 are in
``doc/design_review.rst``. Synthesis grew from 48,177 to 48,392 cells,
with 13,674 registers, on the same floorplan and outline.

2. First layouts of the change
==============================

The first layout of the change (commit 6b62c33) was judged by a sign-off
subset of slack, clocks and electrical. Setup was met at +23.4 ps, but
hold had thinned at every corner and failed in shift mode at SS::

    fail hold/shift/SS: -0.000773 ns (at least 0), scan_in[10] to
         u_array.g_way[4].r0_q[62]$_DFF_P_/SI; 1 of 28572 endpoints miss
    hold at FF: +0.4 ps functional and shift (signing layout +6.8 and +5.1)

The flow's global-route stage repaired hold to its 15 ps margin on the
routed estimates, and then routed the new hold buffers, whose own wires
took up to 25 ps back (its report read -11.05 ps after the reroute). The
stage now repairs hold once more on the rerouted estimates (commit
19ae21f). The same commit gives each fill-bus output pin the layer and
height of its input twin, so that slices abut. The subset on that layout
gave setup +67.0 ps and hold at FF +10.4 ps functional and +7.6 ps shift.

The power and ir checks were run on the same layout with the chip's
Pad-strap crossings as the feed points (section 6 of the floorplan
document), which gave 1.75% on VDD and 1.69% on VSS, against 1.26% and
1.20% with every M9 strap held at the supply over its whole length.

3. Fourth run
=============

The layout of commit 922b99b was built by ``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout. Its whole sign-off run
ended with SIGNOFF PASS (29 passed, not applicable: frozen, antenna,
rebuilt, levels, record), but two of the project's own checks failed on
its routed netlist::

    scan_shift_sim: chain 2: net _05257_ after 905 flops reaches 0 scan
         inputs or outputs
    FAIL  scan_chains        chain 2 has no flop at its output
    FAIL  scan_enable_tree   137 nets over a fan-out of 24

Timing repair had rebuilt the gate that holds ``scan_out[2]`` low in
functional mode as a NAND2 with an inverter behind it, and both chain
traces followed only AND2 gates, buffers and inverters. The chain itself
was whole, as the shift simulation showed once the trace followed the
NAND2 (commit 88c1aae). The floorplan check's trace had the same fault
and also took the gate's first input, which is ``test_mode``.

The scan enable tree was a real fault of the flow. The fan-out bound of
24 was set only in the placement repair's session, and the setup repair
of the later stages rebuffered the scan enable nets to up to 31 loads.
The global-route stage now holds the same bound, and the floorplan check
follows the rebuilt gate (commit fec2d36). On that layout every item of
the floorplan and scan check passes on the routed DEF.

4. Fifth run
============

The layout of commit fec2d36 (final DEF md5 1b79b98f) was built by
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout, whose own
checks all passed on its routed netlist (scan shift, four-state reset,
ingress upsets, cell list, bench with assertions, equivalence of the
synthesized and routed netlists, the floorplan and scan check and the
feed points). Its whole sign-off run, in both modes at SS, TT and FF on
eight cores, ended with SIGNOFF PASS, and ``--record`` wrote its figures
to ``runs/signoff.csv``. The main report lines were these::

    pass setup/func/SS: 0.065038 ns (at least 0), u_outq.u_snp.head_a[1]$_SDFF_PP0_/QN
         to u_outq.u_snp.u_port_a.data_q[48]$_DFFE_PP_/D
    pass hold/func/FF: 0.010483 ns (at least 0), l3_ready to u_outq.u_l3.sent_q$_SDFF_PP0_/D
    pass hold/shift/FF: 0.008321 ns (at least 0), scan_in[8] to u_regs.count[3][29]$_SDFFE_PP0P_/SI
    pass port_skew/func/SS/clk: 0.021158 ns (at most 0.0588), ...; 0 of 2093 port registers over
    pass slew/func/TT: 32.214 ps (at most 60), u_lead/c_data[43]$_DFF_P_/CLK; 0 of 13674 pins over
    pass drop/VDD: 1.7486 % (at most 3), 12.2 mV at u_replay.u_rec2.u_ram (134.8, 102.624)
    pass drop/VSS: 1.6824 % (at most 3), 11.8 mV at u_replay.u_rec1.u_ram (134.8, 89.664)
    pass die_area_um2/min: 40395 (at least 40390)
    pass die_area_um2/max: 40395 (at most 40400)
    note: the deck ran on 84 of the die's 416 windows; --seed draws others
    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Hold at FF is thicker than on the layout that signed off before the
change, in both modes, and no margin was given away: the hold margin of
the flow stayed at 15 ps and setup is 2.4 ps better than before.

5. Figures before and after
===========================

The table below compares the layout that signed off before the change
(third run) with the fourth and fifth runs.

================================  ===============  ===============  ===============
Item                              Third run,       Fourth run,      Fifth run,
                                  c509f1b          922b99b          fec2d36
================================  ===============  ===============  ===============
Synthesized cells                 48,177           48,392           48,392
Placed cells                      61,632           61,358           61,711
Setup, func SS                    +62.6 ps         +44.5 ps         +65.0 ps
Hold, func FF                     +6.8 ps          +11.9 ps         +10.5 ps
Hold, shift FF                    +5.1 ps          +11.9 ps         +8.3 ps
Port skew, SS                     32.7 ps          22.3 ps          21.2 ps
Clock-pin slew, TT                40.2 ps          31.2 ps          32.2 ps
IR drop, VDD and VSS              1.26%, 1.20%     1.75%, 1.68%     1.75%, 1.68%
Supply feed                       every M9 strap   Pad crossings    Pad crossings
Power, workload                   94.2 mW          94.4 mW          94.4 mW
Scan enable nets over 24 loads    not checked      137              0
Sign-off verdict                  SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Own checks on the routed netlist  pass             scan shift and   pass
                                                   floorplan fail
================================  ===============  ===============  ===============

The fourth and fifth runs take the IR drop at the chip's Pad-strap
crossings, the third at every M9 strap over its whole length, so the
two IR figures are not comparable. The IR drop and power rest on the
SRAMs' typical-only views and are estimates.

6. Not checked
==============

The drc check ran the deck on a sample of the die's windows. The timing
of paths through the SRAMs and their power rest on typical-only views
and are estimates, and the lvs check traces metal to the cells' pins,
because the kit has no LVS deck.
