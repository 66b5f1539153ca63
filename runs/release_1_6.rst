.. ----------------------------------------------------------------------
.. release_1_6.rst  release 1.6: response port rate, both grades
.. ----------------------------------------------------------------------

==========================================================
Release 1.6 of dir_slice: response port rate, both grades
==========================================================

1. Fault
========

The response lane of each copy is meant to take one snoop response per
cycle and never to stall (specification, sections 4.1 and 6.2), and
``srsp_ready`` may be low only at the times that interface section 6
lists. In releases 1.4 and 1.5 it was not. Each ingress copy retained
responses in an 8-word store, and its registered ready needed fewer than
7 retained. A response commits 8 cycles after its handshake and the
registered ready sees the freed word one cycle later, so each word was
busy for 9 cycles and at most 7 were in use. With responses waiting the
port took 7 in 9 cycles, ``srsp_ready`` repeating 1,1,1,1,1,1,1,0,0.

The bench's workload mix gave about 1.1 responses per request, which the
port kept up with, and its 500 accepts per kcycle were measured there.
The specification's figure is stated at up to two responses per request.
Two new parts of the workload run show the fault on the RTL of release
1.5 (commit ff16492, the bench of commit 77a73ba):

==============================================  ===============  ===============
Measure                                         Release 1.5 RTL  Release 1.6 RTL
==============================================  ===============  ===============
``srsp_ready`` low while a response waits,      126 of 574       0 of 448
burst of ReadUnique to lines of seven sharers   cycles           cycles
accepts per kcycle, 1.5 responses per request   445.8 (1.49)     500.0 (1.50)
accepts per kcycle, two responses per request   390.9 (1.99)     500.0 (2.00)
accepts per kcycle, workload mix                500.0            500.0
==============================================  ===============  ===============

On the release 1.5 RTL the workload run ends with BENCH FAIL and three
errors, and the other eleven runs pass. The figures in parentheses are
the responses per request measured in each window.

2. Fix
======

``dir_retain`` takes its depth as a parameter. The two response stores
hold 16 words and keep the port ready while fewer than 15 are retained
after the cycle's take and commit, above the 9 that the round trip needs
at one response per cycle. Their words carry a (14,8) code, whose fifth
check row gives the fourth index bit and the lap bit independent address
columns, so a word read from any other position still reads
uncorrectable (specification, section 5.2). The request stores keep 8
words. The twins, compares, handshake check and frame check are
unchanged. Synthesis at 950 MHz gives 52,978 cells and 14,265 registers
(release 1.5: 52,601 and 14,007), and 203 clock gates (187).

Every store and credit count that can stall a lane was then checked
against its round trip (specification, section 4.4). A throwaway copy of
the bench, not committed, printed the most entries that each held in
each window of the workload run, sampled at the clock edge, before the
cycle's take:

=====================  ==========  ==========  ===========  ===========
Store                  Stalls at   Workload    1.5 per      2 per
                                   mix         request      request
=====================  ==========  ==========  ===========  ===========
retained requests      7           4           4            4
retained responses     15          8           8            8
tracker entries        32          12          11           11
completion credits     33          12          11           11
snoop credits          9           5           5            5
L3 request credits     9           5           5            5
=====================  ==========  ==========  ===========  ===========

No other store limits the rate at two responses per request.

3. Layouts
==========

The RTL is the same for both grades, and each grade is synthesized at its
own period with the flow unchanged. The 950 MHz grade is built in this
repository's build folder by ``make gds`` and the 850 MHz grade in a
worktree of the head commit by ``make grade-850``, which passes the
grade's constraint files. Both keep release 1.4's boundary, which the
floorplan stage takes from ``flow/frozen/``. The flow's own estimates
after global routing, at both corners, were these:

==========  =============  =========  ==========  =====  ===================
Grade       Synthesized    SLVT in    Setup WNS   Hold   Global route
            cells          synthesis                     overflow
==========  =============  =========  ==========  =====  ===================
950 MHz     52,978         6.1%       +49.5 ps    +15.0  none; 1,791 gcell
                                                  ps     edges over the
                                                         adjusted capacity
850 MHz     53,032         3.9%       +60.4 ps    +15.0  none
                                                  ps
==========  =============  =========  ==========  =====  ===================

Release 1.5's first 950 MHz layout had +54.9 ps at the same point. Both
layouts were routed without a change of settings, and neither needed an
ECO. The floorplan check gives a starting utilization of 53.9% and 53.8%
and a placed one of 59.2% in both grades (a listed miss, as in releases
1.4 and 1.5).

4. Sign-off runs
================

``make signoff SIGNOFF_ARGS=--record`` started on commit 938526a. It
found release 1.4's rebuild in place (md5 e2a79c4a checked), the
synthesis and the GDS up to date, and ran every own check on the routed
netlist and DEF before the sign-off command::

    check_cells: PASS                       (SLVT 7,252 of 71,626, 10.1%)
    bench_assert_sim: PASS
    scan_shift_sim: 14489 scan flops, 14489 on chains
    xreset-sim: RTL exit 0, routed netlist exit 0
    upset_sim: PASS                         (93 cases, releases 1.1 to 1.3 as bad inputs)
    check_floorplan: 31 passed, 1 failed    (utilization, listed)
    power-sources: PASS, 92 lines of feed points match build/flow/final.def
    SIGNOFF PASS dir_slice_950: 30 passed; not applicable: antenna, rebuilt, levels, record

``make signoff-850 SIGNOFF_ARGS=--record`` started on commit 3266e89 and
ran the grade's own checks in its worktree, then the sign-off command
with ``signoff/dir_slice.toml``::

    check_cells: PASS                       (SLVT 4,091 of 72,550, 5.6%)
    scan_shift_sim: 14489 scan flops, 14489 on chains
    xreset-sim: RTL exit 0, routed netlist exit 0
    check_floorplan: 31 passed, 1 failed    (utilization, listed)
    power-sources: PASS, 92 lines of feed points match build/flow/final.def
    SIGNOFF PASS dir_slice: 30 passed; not applicable: antenna, rebuilt, levels, record

Both equivalence proofs of each grade (synthesized and routed netlist
against the RTL) ended EQUIVALENT. The bench, assertions, upset cases and
mutant cases are the RTL's and ran once, in ``make signoff``. The worst
paths at SS were these::

    950  setup/func/SS  0.069789 ns, l3_ready to u_outq.u_l3.g_entry[3].u_gate.u_icg/ENA
         hold/func/FF   0.011008 ns, u_lead/c_line[0] to u_ingress.u_req_lead.g_word[6].word_q[26]/SI
    850  setup/func/SS  0.087959 ns, u_ingress.u_req_check.issue[0] to u_ingress.u_req_check.u_port.data_q[26]/D
         hold/func/FF   0.008431 ns, u_lead/u_tracker.g_entry[12].entry_set[5] to u_lead/u_tracker.g_entry[14].entry_set[4]/SI

The 950 MHz grade's worst setup path is the L3 queue's write enable from
``l3_ready``, a port input with its 573 ps budget. The worst setup path
of neither grade runs through the new response stores.

Before the release runs, the comments of three constraint files were
brought up to date, which reruns synthesis and every flow stage that
reads the constraints. Both grades came out the same: the synthesized
netlists, final DEFs and GDS files have the md5 sums of the whole runs
(950 MHz DEF cbf2a6cf6ea0eb3a46cdea41c8ba00e0, GDS
8238b8162416201e3eb1df188bbdf0ac; 850 MHz DEF
91e2f77d5fcd343c910e75bc18721281, GDS a865ea9f10467a7cf17476e4bd77c7ad).
A first release run of the 950 MHz grade, started on commit 6403217, was
stopped after its lock, size and structure checks for that change.

The release runs, one after the other on commit 26039d4, ended as
below::

    signoff run signoff/dir_slice_950.toml --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dir_slice_950: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/dir_slice.toml --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dir_slice: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff`` and ``make grade-850-handoff`` on commit 1fb820a then
wrote each grade's set. Each manifest names its grade's release run, a
clean tree, the run's DEF and GDS equal to the set's and 41 of 41 inputs
unchanged. The first manifest of the 850 MHz set looked for the run's
inputs in the worktree and reported four of them missing; the manifest
script now finds them from the root that holds the report. The model
check passes at SS, TT and FF in both grades, and the models against
release 1.4's are compared in the integration notes, section 1.6.

Each whole and release run draws 84 of the die's 416 windows for drc.
``signoff run ... --only drc --seed N``, each with its own ``--out``, two
to four side by side, drew more, and every draw found no judged marker.
``scripts/drc_windows.py`` gives the union:

=========  ===============================  ===================  ===========
Grade      Draws                            Windows covered      Unchecked,
                                                                 north half
=========  ===============================  ===================  ===========
950 MHz    whole run, release run, seeds    249 of 416 (59.9%)   143 of 167
           2 to 8
850 MHz    whole run, release run, seeds    244 of 416 (58.7%)   144 of 172
           2 to 7
=========  ===============================  ===================  ===========

The whole and release runs draw the same windows. The last two seeds of
each grade added 21 and 24 windows, and the draws favour windows with
logic, so 90% of the windows stays out of reach by sampling; the miss is
listed in ``signoff/pending`` (drc-windows).

5. Figures against releases 1.5 and 1.4
=======================================

The table below gives the whole runs of release 1.6 beside the release
runs of releases 1.5 and 1.4.

==============================  ============  ============  ============  ============
Figure                          1.6, 950 MHz  1.5, 950 MHz  1.6, 850 MHz  1.4, 850 MHz
==============================  ============  ============  ============  ============
Setup, func SS                  +69.8 ps      +77.5 ps      +88.0 ps      +84.8 ps
Hold, func FF                   +11.0 ps      +12.0 ps      +8.4 ps       +10.6 ps
Hold, shift FF                  +11.0 ps      +12.0 ps      +8.4 ps       +10.6 ps
Hold, shift SS                  +34.2 ps      +26.9 ps      +22.7 ps      +27.4 ps
Port skew, func SS              14.1 ps       14.7 ps       16.1 ps       13.3 ps
Clock-pin slew, TT              31.0 ps       40.7 ps       37.2 ps       41.9 ps
IR drop, VDD and VSS            1.97%, 1.88%  1.96%, 1.88%  1.76%, 1.71%  1.76%, 1.69%
Power, workload mix             109.9 mW      109.4 mW      98.9 mW       97.6 mW
Power in the macros             84.4 mW       84.4 mW       75.9 mW       75.7 mW
SLVT share, routed netlist      10.1%         9.6%          5.6%          5.6%
Synthesized cells               52,958        52,601        53,012        52,293
Registers                       14,265        14,007        14,265        14,007
Placed cells                    71,626        71,739        72,550        70,299
Cell area                       11,177 um2    11,116 um2    11,186 um2    10,851 um2
Wire length                     844,557 um    856,218 um    890,108 um    848,036 um
Utilization, placed             59.2%         59.0%         59.2%         58.4%
Scan flops on chains            14,489        14,231        14,489        14,231
Accepts per kcycle, two         500.0         not measured  500.0         not measured
responses per request
==============================  ============  ============  ============  ============

Release 1.5's and 1.4's RTL gives 390.9 accepts per kcycle at two
responses per request (section 1). Power is judged over the same
workload mix as before, so it moved by 0.5 and 1.3 mW only. The IR drop
and power rest on the SRAMs' typical-only views and are estimates.

6. Not checked
==============

- drc checks a sample of the die's windows in each run (249 and 244 of 416 windows covered, section 4).
- The ready limit of the response stores never acts in fault-free
  traffic, so no test can make it act (design review R65).
- The response stores' widths in ``dir_ingress`` are literal for 16
  words (R64, listed).
- The layouts were not built a second time from a clean checkout in
  this release; the md5 figures are those of the signed layouts.
