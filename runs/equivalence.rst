.. ----------------------------------------------------------------------
.. equivalence.rst  equivalence of the synthesized, placed and routed netlists
.. ----------------------------------------------------------------------

====================================
Equivalence of the flow's netlists
====================================

1. Runs
=======

Each netlist of the 8-way design was compared with the RTL at its pins
and registers, with ``scan_en`` held at 0, the scan outputs removed from
both sides and the SRAMs compared at their pins. The results are listed
below.

=========================================  =========  ========  ========================
Netlist                                    Proved     Time      Make target
=========================================  =========  ========  ========================
synthesized                                yes        20 s      ``equivalence``
placed, scan swapped and stitched          yes        60 s      ``equivalence-placed``
routed trial layout                        no         6 min     ``equivalence-final``
synthesized, one AND2 swapped for OR2      no         28 min    by hand
=========================================  =========  ========  ========================

The placed netlist was also proved by a CI run in a fresh clone, in which
``make ci`` passed as a whole in 599 s.

2. Routed trial layout
======================

The routed trial layout predates the present floorplan, so some of its
differences can come from an older netlist. The first difference found,
however, lies at the clock pin of replay macro ``u_replay.u_rec0.u_ram``.
In that netlist the pin hangs on a leaf net behind the clock gate of
``u_outq.u_l3.g_entry[5]``, and ``u_rec1`` and ``u_rec2`` hang on other
gated leaves, while the RTL clocks every SRAM from ``clk`` without a
gate. The clock-tree step moves each SRAM clock pin to the leaf net of
the nearest register of the same root, and its search for that root
passes through clock gates. An SRAM on a gated leaf sees no edge while
that queue entry is idle, so the search must keep to leaves that no clock
gate drives. The routed netlist is to be compared again once that step
is mended.

3. Final netlists
=================

The clock-tree step has since kept every SRAM clock pin on a leaf that
no clock gate drives, and the routed netlists of the later layouts were
proved. Each proof below was made by ``make signoff`` in a clean
checkout, with the same settings as section 1, and ended with the
verdict equivalent, no difference found, the 20 SRAMs compared at their
pins and the filler, tap and decap cells left out. The run of commit
c509f1b is recorded in ``runs/own_checks.rst``, section 5.

=====================================  =======  ======  ========================
Netlist                                Commit   Proved  Make target
=====================================  =======  ======  ========================
synthesized, ingress change            922b99b  yes     ``equivalence``
routed, layout of the whole run        922b99b  yes     ``equivalence-final``
synthesized, signing layout            fec2d36  yes     ``equivalence``
routed, signing layout                 fec2d36  yes     ``equivalence-final``
=====================================  =======  ======  ========================

The routed proof leaves out the scan outputs and holds ``scan_en`` at 0,
so the scan paths themselves are covered by the scan shift check and not
by this proof.

4. Release 1.1
==============

The ECO's netlists were proved equal to the release 1.1 RTL (the patched
sources) by the targets of ``tools/eco.mk``. The first complete ECO layout
failed: 92 registers' next states differed, every new register and those
that read them, because the patch had read the reset where the new logic
wanted its inverse (``runs/eco_1_1.rst``, section 3.6). After the fix the
proofs below passed, and sign-off's equiv and rtl checks passed on the
same netlists in the whole runs.

=====================================  =======  ======  ============================
Netlist                                Commit   Proved  Make target
=====================================  =======  ======  ============================
synthesized, release 1.1               bae5186  yes     ``eco-equivalence-synth``
placed and repaired, release 1.1 (CI)  9251b3d  yes     ``eco-equivalence-placed``
routed, release 1.1                    bae5186  yes     ``eco-equivalence``
=====================================  =======  ======  ============================


5. Release 1.3
==============

Release 1.3's layout is release 1.2's with spare cells connected, so its
netlist keeps release 1.2's synthesis of every unchanged gate. Proved
directly against the RTL, the checker found no relation between the
registers within 600 s (exit 2, no answer): the twins' flops are spare
flops under spare names, beside registers of equal value. Sign-off's
equiv check against a fresh synthesis of release 1.3 left one register
undecided, ``u_lead.e_result[71]``, because the fresh synthesis had
mapped the unchanged pipeline copies anew. Synthesis now keeps release
1.2's netlist of the five kept modules (``tools/README.rst``), and the
proofs below passed, with release 1.2's synthesis stages as hints beside
release 1.3's.

=========================================  =======  ======  ===================
Netlist                                    Commit   Proved  Make target
=========================================  =======  ======  ===================
synthesized, release 1.3, against the RTL  6a217c4  yes     ``equivalence``
ECO netlist against the synthesized one    6a217c4  yes     ``equivalence-eco``
=========================================  =======  ======  ===================

Sign-off's equiv (ECO netlist against the synthesized netlist) and rtl
(ECO netlist against the RTL) checks passed in the whole run on the same
netlists; rtl left 2,011 of 43,787 compare points, inputs of the replay
macros, to random runs, which the two proofs cover.
