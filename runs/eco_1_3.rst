.. ----------------------------------------------------------------------
.. eco_1_3.rst  release 1.3: the spare-cell ECO and its closure
.. ----------------------------------------------------------------------

==========================================
Release 1.3 of dir_slice: spare-cell ECO
==========================================

1. Change and start
===================

Release 1.3 is a metal-only change on the routed database of release
1.2. It closes design review R32 and R39 (the initialization controller
exists once and nothing compares it), and R40 and R46 of its own review
(the quiesce flop, and the register ring that stopped answering after a
done upset). ``rtl/`` holds release 1.3 as the spare cells build it:
``dir_init_twin`` beside ``dir_init``, the quiesce twin and its compare
in ``dir_regs``, and the OR of the new compares into cause bit 6 in
``dir_replay``.

``make release-1.2`` extracts commit f18e29a with ``git archive``, runs
its own ``make gds`` at 8 threads and checks the final DEF against md5
4063c738913108df2f435141ea8a49e4. It passed on this release's commits,
and ``make release-1.0`` and ``make release-1.1`` passed their md5 checks
on the same tree. The ECO starts from the copy of release 1.2's
``12_finish.odb``, DEF, netlist and GDS that the target leaves in
``build/releases/release-1.2``.

The ECO runs as these stages (``eco/eco.mk``):

=====================  =====================================================
Stage                  Work
=====================  =====================================================
patch synthesis        each patch (``eco/quiesce_patch.v``,
                       ``eco/init_patch.v`` with ``rtl/dir_init_twin.v``)
                       mapped onto the eight spare masters alone
patch map              ``eco/spare_patch.py``: ports tied to release
                       1.2's nets by the port tables, cells mapped to free
                       spares, loads moved, odb edits written as Tcl
13_eco_patch           edits between ``global_route -start_incremental``
                       and ``-end_incremental``, wires of every touched
                       net removed
14_eco_route           ``detailed_route`` of the routed database
15_eco_finish          final DEF and netlist, spares used by zone, scan
                       share
=====================  =====================================================

No stage places, sizes or removes a cell, and the fillers are untouched.

2. Closure steps
================

Sections 2.1 to 2.4 judged each mapping with the router's STA on the
routed ECO database, global-route parasitics, SS for setup and FF for
hold. Sign-off's extracted figures came out about 30 ps better on setup
(release 1.2 read +43 ps this way against +72.8 ps at sign-off).

2.1 First map
-------------

The first patch was mapped at the synthesis clock of 1,176 ps and its
cells took the spares nearest the controller. Setup missed by 230.8 ps
on the twin's row counter, four spare inputs broke the 320 ps slew
limit (372 ps at worst), and the 87 cells spread over 40 um by 60 um.
The side strip beside ``u_init`` holds one spare group every 21.6 um,
the counter is a ripple of x1 gates, and the reset came from the root of
the reset net 90 um away.

Fix: the counter and compare take the dense spare grid south of the
controller, across the fill-bus band (region of ``eco/init_patch.ports``),
the reset comes from the inverted copy of the reset net nearest the
spares, and the patch is mapped at 600 ps. Worst slack +41.0 ps, on
the enable's path into the directory macros, whose gate now sat 30 um
south of the controller.

2.2 Quiesce twin and clock leaves
---------------------------------

With the quiesce patch added, the twin's counter missed by 35.3 ps. Its
launch flop was clocked at 345 ps and its capture flop at 216 ps, because
each new flop took the nearest leaf buffer, and the wire from a leaf
buffer to a far sink made the skew. The leaves themselves arrive within a
few picoseconds (330 ps at their outputs).

Fix: each flop takes the leaf whose sinks lie nearest it, at most four
new flops a leaf, and the patch is mapped at 400 ps, which gives a
shallower counter (99 cells). The counter met, but the enable path
missed by 56.6 ps: the twin's active flop was clocked at 382 ps and its
gate drove the enable's buffer tree from 30 um away.

2.3 Gates beside the controller
-------------------------------

The enable gate lies on a path to every directory macro, which kept
+315.8 ps in release 1.2. The twin's active and done flops and the
gates that combine them with the first controller's flags now take the
two spare groups just north of the controller (``place`` lines), the
far loads of those flops and gates move behind spare buffers (``split``
lines), the enable gate drives only the buffer at the root of the
enable's tree, whose other loads move behind that buffer (``via``), and a
gate that synthesis also reused inside the patch gets a copy for those
inner loads. Worst slack +21.9 ps by this estimate, hold +11.4 ps.

2.4 Scan and equivalence
------------------------

The floorplan and scan check failed once on the routed DEF: chain 7 was
broken before ``u_regs.inject_arm[0]``, because a hold buffer that feeds
that scan input also fed a load of the quiesce flop and moved behind the
quiesce gate. Scan inputs now stay on the raw flags, and the check
passes with all 16 chains.

Sign-off's equivalence left one register undecided,
``u_lead.e_result[71]``, a check bit of the leader's new directory word.
The layout keeps release 1.2's synthesis of the pipeline copies, while
the resynthesized RTL mapped them afresh, so the proof had to relate two
different XOR trees. Synthesis now keeps release 1.2's netlist of the
five kept modules, whose RTL is unchanged (``make synth`` checks every
such file against release 1.2's), and equivalence then passed. The
project's own proof of the ECO netlist against the RTL found no register
relation in 600 s, so it runs in two steps: the synthesized netlist
against the RTL, then the ECO netlist against the synthesized netlist
(about two minutes).

2.5 First whole run
-------------------

The first ``signoff run --record`` (on commit 9fa7a7c) ended with
SIGNOFF FAIL, 28 checks passed. ``goals`` failed on hold at FF, +0.75 ps
in both modes against the 6 ps kept: the quiesce compare register
(``spare_151_flop``) was clocked 52 ps after ``quiesce`` itself, from a
leaf of its own, and the compare is one AO22 long. ``faults`` could not
build its fault, because its copy of the project leaves out files over
1 MB, release 1.2's synthesized netlist among them, and ``make synth``
then rebuilt release 1.2 without its libraries.

Fix: both quiesce flops take the clock leaf of ``quiesce``, and the
fault copies release 1.2's netlist (``needs``).
