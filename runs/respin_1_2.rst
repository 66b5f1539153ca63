.. ----------------------------------------------------------------------
.. respin_1_2.rst  release 1.2: the re-spin and its closure
.. ----------------------------------------------------------------------

=======================================
Release 1.2 of dir_slice: the re-spin
=======================================

1. Change and start
===================

Release 1.2 is an all-layer re-spin on the frozen floorplan of release
1.1. It closes design review R20 and R22 and the new finding R26 (the
directory code did not cover the set), and the findings R27 to R38 of
its own review (``doc/design_review.rst``). ``rtl/`` and ``tb/`` hold
release 1.2 itself. Release 1.1's change, which had been a patch applied
to a copy, is now part of the sources.

Releases 1.0 and 1.1 are rebuilt from commit f8c081b, the last commit
that held their sources and scripts. ``make release-1.0`` and ``make
release-1.1`` extract that commit with ``git archive``, run its own
targets at 8 threads and check each final DEF's md5. Release 1.1's md5,
9b93e4b0ae5598ecea1b760e00cc7fb2, was not written down before. It was
taken from a rebuild of f8c081b on this machine, whose ``frozen`` check
against release 1.0 gave the signed run's figures exactly (3,492 cells
added, 53 removed, 0 resized, 0 moved, 36,371 nets routed again). The
signed DEF itself was not kept, so the md5 rests on that rebuild. One run
of both targets on commit be9e53a passed both md5 checks.

2. Closure steps
================

The figures below are sign-off's timing (``signoff run --only slack``,
extracted parasitics, SS for setup and FF for hold unless named), each on
the layout that the flow built from the commit or tree named.

2.1 The twin's load on the request results
------------------------------------------

Release 1.1 kept +35.2 ps of setup at SS against release 1.0's +65.0. On
its ECO layout the worst EC path, R0 to the leader's syndrome register,
had +35.4 ps (``scripts/stage_slack.tcl`` on the views' parasitics),
because the ECO placed the twin comparator and the new replay sequence
in the space left over, with every release cell locked, so the request
results reached three far-apart loads. The same release 1.1 RTL placed
afresh by the flow (commit 3e8c350) gave +55.1 ps, and its EC stage
+189.9 ps. The cause was the ECO placement, and a fresh placement
removes it. No RTL change was made for it.

2.2 First layout of the change
------------------------------

The first release 1.2 RTL (commit 90277aa, without spare cells and with
the pins still placed by the tool) gave +103.0 ps of setup but only
+2.1 ps of hold at FF in shift, on a scan chain head.

2.3 Frozen pins and spare cells
-------------------------------

With every pin taken from release 1.1's DEF and the 208 spare groups
placed (commit 0178091, netlist of 90277aa), setup fell to +49.6 ps and
shift hold failed at FF by 7.9 ps.

::

    hold/shift/FF  -0.007853 ns, scan_in[10] to u_array.g_way[4].r0_q[61]/SI
    setup/func/SS   0.049619 ns, u_lag.lead_req_2[182] to u_replay.u_rec2.u_ram/wd_in[45]

The chain head behind the R0 capture gate was clocked 43 ps after the
register that the scan inputs are timed against, and the scan-input hold
step had stopped at 40 ps on the placement estimates. It now adds buffers
until 70 ps (commit d46f9eb). Scan inputs are timed only in shift, at a
10 ns period, so this costs no functional slack.

The fill-bus band was 43.5% full at placement and 49.6% once routed,
against the floorplan check's 40%. The empty band region did not keep the
shared logic out of it. A partial blockage of 30% now holds it during
global placement alone and is removed before legalization (commit
be4059d). The band then ended at 18.7%, with setup at +96.8 ps and hold
+8.8 ps at FF.

2.4 The review's fixes
----------------------

The fixes of R27 to R31 and R38 (commit 9615f2c) added a position check
to the ingress's retained words and an expected-slot path from the
twins. With repair stopping at zero slack on its estimates, the
extracted setup fell to +37.2 ps, on the ingress reload and the EC stage:

::

    0.0372  u_ingress.u_req_check.issue[2] to u_ingress.u_req_check.u_port.data_q[51]
    0.0408  u_lead/b_restore[6] to u_lead/c_error_syndrome[0]

Repair now keeps a 40 ps setup margin on its estimates (commit 0559960,
setting ``setup_margin``). Setup rose to +72.8 ps and hold at FF
was +9.4 ps in both modes. The worst path is now the L3 ready input into
the L3 queue's port register, which the release 1.0 layout also had near
the top.

The table below summarizes the steps.

===========================  ========  ========  ========  ========
Layout                       Setup SS  Hold FF   Hold FF   Hold SS
                             func      func      shift     shift
===========================  ========  ========  ========  ========
Release 1.1 RTL, afresh      +55.1     +12.3     +12.3     +31.4
Release 1.2, first           +103.0    +5.6      +2.1      +6.5
Frozen pins and spares       +49.6     +10.4     -7.9      +1.7
Band blockage, scan margin   +96.8     +8.8      +12.3     +31.0
Review fixes                 +37.2     +10.9     +10.9     +33.1
Setup margin 40 ps           +72.8     +9.4      +9.4      +26.7
===========================  ========  ========  ========  ========

2.5 EC stage
------------

The address term enters each Hamming row of the directory decoders as one
more registered input. The worst setup slack of the EC stage at SS, R0 to
the leader's C registers, is given below (``scripts/stage_slack.tcl``).

==============================  ==========  ===========
Layout                          EC leader   EC checker
==============================  ==========  ===========
Release 1.1 (ECO layout)        +35.4 ps    +110.5 ps
Release 1.1 RTL, afresh         +189.9 ps   +174.9 ps
Release 1.2, first layout       +188.6 ps   +219.5 ps
Release 1.2, final layout       +181.5 ps   +236.4 ps
==============================  ==========  ===========

The release 1.1 row was read on the views' parasitics of its ECO layout,
the others on sign-off's extraction.

2.6 A check run that disturbed the build
----------------------------------------

The first attempt at the own checks beside the whole run called make at 4
threads. The flow's stage stamps hold the thread count, so make rebuilt
the layout while the sign-off run read it, and both were stopped. The
layout was rebuilt at 8 threads (final DEF md5 4063c738, the same as the
rebuild at 4 threads), and the whole run and the own checks were started
again at 8 threads.

3. Sign-off
===========

3.1 Whole run
-------------

The whole run, ``signoff run signoff/dir_slice.toml --record``, started
on commit 829805b with the layout that ``make gds`` builds at 8 threads
from commit 0559960 onward (final DEF md5 4063c738). It ended with
SIGNOFF PASS in 1,022 s of its longest check, and wrote 16 figures to
``runs/signoff.csv``.

::

    PASS  frozen       4 of 4 items passed, 217 s
    PASS  slack        42 of 42 items passed, 251 s
    PASS  clocks       16 of 16 items passed, 916 s
    PASS  drc          3 of 3 items passed, 957 s
    PASS  mutants      2 of 2 items passed, 1022 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dir_slice: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks ran on the same layout, each by make at 8 threads: scan
shift through 16 chains (13,934 scan flops, all on chains), four-state
reset of the RTL and the routed netlist, the bench with assertions, the
52 upset cases on both releases, the cell list (SLVT 5.4% of the routed
netlist), equivalence of the synthesized and routed netlists with the
RTL, the floorplan check (frozen macros, pins and straps, 208 spare
groups, band 20.0%, placed utilization 58.0%) and the feed points. The
scan check first stopped on the spare groups' open NAND2 outputs, which
it read as chain gates; it now passes them by (commit d2bc092), and it
passed on the same netlist.

3.2 Release run and drc draws
-----------------------------

The release run, ``signoff run signoff/dir_slice.toml --release`` on
commit 776027a, judged the same layout.

::

    PASS  frozen       4 of 4 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dir_slice: 31 passed; not applicable: antenna, rebuilt, levels

drc alone with ``--seed 3`` and ``--seed 4``, each with its own
``--out``, passed with no judged marker (1,340 and 1,364 s). The release
run's draw and the two seeds covered 171 of the 416 windows
(``scripts/drc_windows.py``), and the other 245 windows were not
checked.

3.3 Hand-off
------------

``make handoff`` rebuilt the set on commit 97fd2b1 from the release
run's layout. Its manifest names the release run and its SIGNOFF PASS, a
clean tree, the run's DEF and GDS equal to the set's and 40 of 40 inputs
unchanged. The timing models pass their check at SS, TT and FF, and
``make models-against-1.1`` gives each port group's change against
release 1.1's models (integration notes, section 1.2).

4. Figures against releases 1.1 and 1.0
=======================================

The table below compares the release runs' figures.

==============================  =============  =============  =============
Figure                          1.2            1.1            1.0
==============================  =============  =============  =============
Setup, func SS                  +72.8 ps       +35.2 ps       +65.0 ps
Hold, func FF                   +9.4 ps        +10.2 ps       +10.5 ps
Hold, shift FF                  +9.4 ps        +8.4 ps        +8.3 ps
Hold, shift SS                  +26.7 ps       +5.5 ps        not recorded
Port skew, SS                   41.7 ps        23.5 ps        21.2 ps
Clock-pin slew, TT              32.0 ps        46.2 ps        32.2 ps
IR drop, VDD and VSS            1.76%, 1.69%   1.75%, 1.69%   1.75%, 1.68%
Power, workload                 96.4 mW        95.5 mW        94.4 mW
Synthesized cells               50,752         50,239         48,392
Placed cells                    69,277         65,150         61,711
Cell area                       10,714 um2     10,324 um2     9,911 um2
Wire length                     829,952 um     844,642 um     not listed
Utilization, placed             58.0%          57.0%          55.9%
Mutants, all and control        86.7%, 90%     93%, 90%       93%, 90%
==============================  =============  =============  =============

Port skew rose from 23.5 to 41.7 ps with the new clock tree, within the
58.8 ps limit: the latest port register is ``u_outq.u_l3.u_port_a`` in
the central channel. Power rose by 0.9 mW with the added registers and
the spare cells' leakage. The IR drop and power rest on the SRAMs'
typical-only views and are estimates.
