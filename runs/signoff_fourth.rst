.. ----------------------------------------------------------------------
.. signoff_fourth.rst  closure of the ingress change, fourth and fifth runs
.. ----------------------------------------------------------------------

=========================================================
Closure of the ingress change: fourth and fifth whole runs
=========================================================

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

FIFTH_RUN

5. Figures before and after
===========================

The table below compares the layout that signed off before the change
(third run) with the fourth and fifth runs.

BEFORE_AFTER

6. Not checked
==============

The drc check ran the deck on a sample of the die's windows. The timing
of paths through the SRAMs and their power rest on typical-only views
and are estimates, and the lvs check traces metal to the cells' pins,
because the kit has no LVS deck.
