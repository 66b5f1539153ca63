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

3. Sign-off
===========

The second whole run, ``make signoff SIGNOFF_ARGS=--record`` on commit
6a217c4, rebuilt release 1.2 (md5 checked), synthesized release 1.3,
built the ECO to its GDS and mask comparison, ran every own check on the
ECO netlist and DEF, and ended with the lines below.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  rtl          7 of 7 items passed, 914 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 22 s
   SIGNOFF PASS dir_slice: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``frozen`` items, against release 1.2's final DEF:

.. code-block:: text

   frozen base_layers | 0 changes
   frozen ports       | 0 changes
   frozen pins        | 0 changes
   frozen pin_order   | 0 changes
   frozen outline     | 0 changes

Its figures were 0 cells added, removed, resized or moved and 174 nets
rerouted. The ECO's own count, ``make eco-figures``
(``eco/layout_diff.py``), gives 163 nets whose pins changed and 175
whose wires differ from release 1.2's DEF; the router moved the wires of
a few neighbours of the touched nets. The own checks passed as listed
below.

==============================  ==============================================
Check                           Result on the ECO
==============================  ==============================================
``equivalence``                 synthesized netlist equal to the RTL
``equivalence-eco``             ECO netlist equal to the synthesized netlist
``check-cells``                 every cell approved, SLVT 5.4%, 69,277 cells
``bench-assert``                bench with the RTL's assertions passes
``scan-sim``                    shift through all 16 chains
``xreset-sim``                  no control output unknown after reset, RTL
                                and ECO netlist
``upset-sim``                   71 cases pass on release 1.3; every case
                                listed for release 1.1 and release 1.2 ends
                                there silently wrong with its finding
``upset-mutants``               mutants 11 and 104 fail cases 65 and 66
``check-floorplan-eco``         31 checks pass, 114 spares taken, all 16
                                chains whole
``power-sources``               92 lines of feed points match the DEF
==============================  ==============================================

The sign-off ``rtl`` check proves most of the ECO netlist against the
RTL and leaves 2,011 of 43,787 compare points, inputs of the replay
macros, to 20,000 random cycles; the two equivalence proofs above cover
them in full.

4. Figures against release 1.2
==============================

The table below compares the whole runs of both releases.

===============================  ==============  ==============
Figure                           Release 1.3     Release 1.2
===============================  ==============  ==============
setup, func SS                   +74.4 ps        +72.8 ps
hold, func FF                    +10.5 ps        +9.4 ps
hold, shift FF                   +10.5 ps        +9.4 ps
hold, shift SS                   +22.8 ps        +26.7 ps
setup, shift SS                  +241.9 ps       +244 ps
port register skew, SS           41.6 ps         41.7 ps
clock-pin slew, TT               34.4 ps         32.0 ps
IR drop, VDD and VSS             1.76%, 1.69%    1.76%, 1.69%
power, workload (estimate)       96.4 mW         96.4 mW
placed cells                     69,277          69,277
wire length                      832,133 um      829,952 um
spare cells taken                114             0
registers on scan chains         13,934 of       13,934 of
                                 13,955          13,942
===============================  ==============  ==============

Setup is worst on ``l3_ready`` into the L3 port register, as in release
1.2, and hold at FF on a checker tracker bit into the scan input of
``u_check/p1_result[17]``. With the release run's SS parasitics, the
enable path through the new gate to the directory macros keeps +89.3 ps
(release 1.2: +315.8 ps on that path), the port's done path +251.3 ps,
the quiesce hold path +186.2 ps, cause bit 6 +437.2 ps and the twins'
own registers at least +195.8 ps, so none is among the worst. The
clock-pin slew is now worst at a twin flop (``spare_70_flop``, 34.4 ps
at TT against the limit of 60 ps), whose leaf drives one more sink. The
13 new clock pins hang on ten existing leaves of ``clk``, at most two
new pins a leaf; the two quiesce flops share the leaf of ``quiesce``.

4.1 Port register skew
----------------------

The port register skew is 41.6 ps in release 1.3, as 41.7 ps in release
1.2, against 23.5 ps in release 1.1. It is the clock arrival of the L3
port register ``u_outq.u_l3.u_port_a.data_q[42]``, 317.4 ps at SS,
against the mean of the 2,096 port registers, 275.7 ps. Release 1.1
kept release 1.0's clock tree, whose port registers had their own leaves
near the pins. Release 1.2 built a new tree after a fresh placement, and
the tree builder put that register with 17 other sinks on
``clkbuf_leaf_217_clk``, a leaf that spans the L3 pin group on the north
edge: the leaf buffer drives 17.6 fF and takes 70.5 ps, against about
30 ps on a compact leaf such as ``clkbuf_leaf_222_clk`` (10.2 fF). The
skew stays within the limit of 58.8 ps, and a metal-only change cannot
rebuild the leaf, so release 1.3 keeps it.

5. Not checked
==============

- drc ran on windows of the die: the record run's draw covered 84 of the
  416 windows; the release run and the two further draws are in section 6.
- The kit has no LVS deck, so lvs traces the GDS's metal to the cells'
  pins and extracts no devices.
- Figures that touch the SRAM macros rest on their typical-only views
  and are estimates.
- The 13 new flops are not on the scan chains, so scan does not test
  them or the gates that combine the twins (specification, section 9).

The layout picture of the README (``doc/layout.png``) is drawn from
the ECO's DEF. The change is too small to see at that scale: the 114
spare cells stood in the same places in release 1.2, and about 2,200 um
of new wire lie among 832,133 um.

6. Release run and hand-off
===========================

The release run, ``signoff run signoff/dir_slice.toml --release`` on
commit 8f60c9e with the same layout (DEF md5 f4a460c8), ended with the
lines below.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 233 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice: 31 passed; not applicable: antenna, rebuilt, levels

drc ran alone with ``--seed 3`` and ``--seed 4``, each with its own
output folder, and passed with no judged marker; each draw took 84
windows, and ``scripts/drc_windows.py`` counts 171 of the 416 windows
covered by the release run's draw and the two seeds. The other 245 were
not checked.

``make handoff`` on commit 41bec23 wrote the set from the ECO's database.
Its manifest names the release run, a clean tree, the run's DEF and GDS
equal to the set's files and 41 of 41 inputs unchanged, and the 15 view
checks pass (abstract, timing files and the model arcs at SS, TT and
FF). ``make models-against-1.2`` finds every one of the 54 port groups
within 3.74 ps of release 1.2's models (``doc/integration.rst``, section
1.3).

A CI run (``.ci/run``) on a clean clone of commit 6a217c4 with an empty
HOME passed in 973 s. It rebuilt release 1.2 and the ECO, whose final DEF
had the md5 of the signed layout, f4a460c86d62640abf4b179fa66e49ff.
