.. ----------------------------------------------------------------------
.. own_checks.rst  scan shift and four-state reset simulations
.. ----------------------------------------------------------------------

======================================
Scan shift and reset simulation runs
======================================

1. Scan shift
=============

``make scan-sim`` traces each chain of the routed netlist from
``scan_in[i]`` through buffers, inverters and scan inputs to
``scan_out[i]``, then shifts 265 pattern bits plus the longest chain
through all 16 chains at once in the four-state simulator. Both clocks
run at 10 ns with ``test_mode`` and ``scan_en`` high. Each stage inverts,
because the scan flop has only QN, so the expected output is the input
delayed by the chain length and inverted when the inversions on the chain
are odd. The pattern is a walking one, 64 toggles and a random section of
128 bits seeded by the chain number. Every bit that leaves a chain is
compared, which is 266 or 267 bits on the main chains and 1072 on the
ring chain.

The run on the routed netlist (sha256 ``9f7c35abbf3f``) gave the results
below. All 13,634 scan flops lie on a chain.

=====  ========  ======  ======  ==========  ======
Chain  Clock     Flops   Invert  Mismatches  Result
=====  ========  ======  ======  ==========  ======
0      clk       902     no      0           pass
1      clk       902     no      0           pass
2      clk       903     yes     0           pass
3      clk       902     no      0           pass
4      clk       903     yes     0           pass
5      clk       902     no      0           pass
6      clk       903     yes     0           pass
7      clk       902     no      0           pass
8      clk       903     yes     0           pass
9      clk       902     no      0           pass
10     clk       903     yes     0           pass
11     clk       902     no      0           pass
12     clk       903     yes     0           pass
13     clk       902     no      0           pass
14     clk       903     yes     0           pass
15     ring_clk  97      yes     0           pass
=====  ========  ======  ======  ==========  ======

The trace follows inverters of every cell family, because the repair
placed a clock-class inverter (``CKINVDCx20``) in front of the scan output
of chain 2. The simulation took about 9 s and the
whole target, with its two broken netlists, 29 s.

2. Four-state reset
===================

``make xreset-sim`` starts the slice from X with both clocks running and
every input at a defined value, asserts ``rst_n`` and ``ring_rst_n``
after four ``clk`` cycles, holds them for 64 cycles, and runs 400 cycles
after the release. Every control output is sampled at the falling edge
of its own clock from four cycles of that clock after the assertion on,
and must never be X or Z. Before the assertion the outputs were unknown in 3 of the first
4 cycles, which shows that the run starts from X. The results are
summarized below.

=================  ==================================  ===========================
Design             Control outputs                     Result
=================  ==================================  ===========================
RTL                all 26 known                        pass, ``req_ready`` rose
                                                       261 cycles after release
Routed netlist     10 handshake and fault outputs      pass
                   known
Routed netlist     ``scan_out[2]`` to ``[15]``         fail
                   unknown with ``test_mode`` low
=================  ==================================  ===========================

On the routed netlist each ``scan_out`` follows the QN of the last flop of
its chain, and in functional mode that flop holds whatever its function
loads. Chains 0 and 1 end on registers with a synchronous reset and stay
known. Chain 11 ends on a result register of the checker that is unknown
for two samples. The other chains end on data registers without a reset
(for example ``u_array.g_way[0].r0_q[60]`` on chain 2), whose outputs are
unknown for the whole run. The RTL drives ``scan_out`` low, so the check
passes there. Gating each scan output with ``test_mode`` where the chains
are stitched, or ending every chain on a register with a reset, would
clear the finding. The flow now gates each scan output with ``test_mode`` (section 5). The RTL run took under a second and the netlist run
about 2 s.

3. Broken inputs
================

Each target first runs its check on a broken copy and fails unless the
check exits with 1 and names the expected fault. The copies are written
to the build folder by the scripts in ``tests/cases``, and each failed as
listed below.

=====================================  =========================================
Broken copy                            Finding
=====================================  =========================================
routed netlist, scan input of          trace of chain 11 stops after 523 flops,
``u_check/c_data[242]`` tied low       379 of the 13,634 scan flops off a chain
routed netlist, scan enable of         chain 11 shows 189 mismatches from shift
``u_check/c_data[242]`` tied low       902 on, the other 15 chains pass
RTL, ``dir_port_reg`` valid flop       ``cmp_valid``, ``snp_valid``,
without its reset                      ``l3_valid``, the ready outputs and two
                                       fault outputs unknown after the release
=====================================  =========================================

Both scripts also stop with exit code 2, and without a pass, when the
simulator command is missing or fails, when an input file is missing and
when the bench prints no verdict or a line that they cannot parse. Each
of these was tried once by hand.

4. Not checked
==============

The simulations run without the cell models' timing, so shift hold and
clock skew are left to the sign-off timing in the shift mode. The SRAMs
are disabled in shift mode and are not on a chain. Capture cycles are not
simulated.

5. Final layout
===============

The routed netlist of the signing layout (the flow of commit c509f1b)
was checked again with every own check. Each scan output passes an AND
gate with ``test_mode``, and the chain trace follows that gate. The
results are listed below. The same checks had passed on the earlier
layout of commit d9c1cb5, with an SLVT share of 3.0% of 61,413 cells.

============================  ======  ==============================================
Check                         Result  Figures
============================  ======  ==============================================
``make scan-sim``             pass    16 chains, 13,634 flops, 0 mismatches
``make xreset-sim``           pass    RTL and routed netlist, every control output
                                      known, ``req_ready`` 261 cycles after release
``make bench-assert``         pass    12 runs with the RTL's assertions
``make check-cells``          pass    every cell approved, SLVT 4.1% of 61,632
``make equivalence-final``    pass    routed netlist equivalent to the RTL
============================  ======  ==============================================

The broken inputs of section 3 still fail as listed, and a replay unit
that writes its record during replay reads (``tests/cases``) fails four
bench runs on the single-port assertion while the bench itself passes.


6. Port register copies and the approved list
=============================================

No check of the project guarded the duplicated port registers. The cell
check counted cells and registers by instance but did not compare the
two copies of a port register. Synthesis of the current RTL with
register merging turned back on in the synthesis script (4 threads, in
a scratch folder) merged 145 registers of the
B copies of the completion, snoop and L3 port registers into their A
copies, and ``make check-cells`` still passed on that netlist with
13,476 registers. The approved list was likewise only compared with the
netlist, so a library build that approved an SLVT flop passed as long as
synthesis did not use it.

The cell check now takes the pairs of instance prefixes of every
duplicated port register (``PORT_COPIES`` in the Makefile) and fails
unless both copies hold the same registers, and it fails on any SLVT
sequential cell on the approved list. The results are given below.

====================================  ========  ============================
Netlist or list                       Before    After
====================================  ========  ============================
synthesized netlist                   pass      pass, copies 64/64, 9/9,
                                                24/24, 65/65, 60/60
routed netlist (signing layout)       pass      pass, same copies
netlist with merged copies            pass      fail, 23, 63 and 59
                                                registers missing
list with ``DFFHQNx1_ASAP7_75t_SL``   pass      fail on that cell
====================================  ========  ============================

Both faults are listed in ``signoff/dir_slice.toml``, so every whole
sign-off run plants them in a copy of the project and needs the cell
check to fail. The synthesis fault is a patch to the synthesis script
and is kept beside it in ``tools/``. A run of the faults check alone
(``signoff run signoff/dir_slice.toml --only faults -j 4 --out
build/signoff_faults``) printed these lines::

    PASS  faults       2 of 2 items passed, 44 s
    approved_slvt_flop: the command exited with 2 and printed 'check_cells: FAIL approved
        list holds the SLVT sequential cell DFFHQNx1_ASAP7_75t_SL'
    merged_port_registers: the command exited with 2 and printed 'check_cells: FAIL copies
        u_outq.u_cmp.u_port_a and u_outq.u_cmp.u_port_b differ'
    SIGNOFF PARTIAL dir_slice (not signed off): 1 passed; not run: lock, design, ...

The ingress copies (``u_req_lead.u_port`` and ``u_req_check.u_port``, and
the response pair) were not merged by that synthesis, but they are
guarded the same way.

7. Ingress upsets
=================

``make upset-sim`` runs a directed testbench (``tb/upset_tb.sv``) on the
RTL in the four-state simulator. Each case starts from a reset and forces
one signal of the ingress for one cycle by hierarchical reference. The
outcome is judged from the ports and registers only, that is
``fault_fatal``, ``fault_replay``, each completion against its request,
and ``REPLAYS``, ``MISMATCHES`` and ``FATAL_CAUSE`` read over the ring.
The expected outcome of each case is taken from the specification
(section 5.3). A take that differs from the port handshake, and an upset
frame flop, must end in the fatal state with ``FATAL_CAUSE`` bit 5. A
wrong advance must end in a replay after which every request taken at the
port completes exactly once. A request completed twice or with a wrong
completion fails any case. The RTL's assertions are turned off in this
testbench, because the forced upsets break them on purpose.

The cases that need a waiting request use the same traffic. Request A
owns a line of set 40, and B reads that line, which snoops core 0. The
testbench holds core 0's response, so C to set 40 waits in the request
register with ``req_ready`` low, and D to set 41 is offered behind it. A
set conflict holds C there instead of quiesce, because a request that
quiesce finds already in the register depends on when a ring write lands.
The first run, on commit d2399cb, failed case 9. After the wrong advance
the leader copy had room for a word and the checker copy had none, and
each copy then took a word on its own ready flop. D was offered in that
window, the leader copy took it while the port stayed not ready, and the
handshake check raised ``fault_fatal`` where the specification gives one
replay. The bench's replay run failed the same way on ``INJECT`` bit 9.
Each copy now takes a word only when both copies are ready, as the
specification's section 5.3 states, so a one-copy ready flop forced high
takes nothing and the wrong advance is replayed (cases 5, 6 and 9). The
run on the merge of this check (commit 7701c1d with the expectation of
cases 5 and 6 updated to that rule) gave the results below.

====  ==========================================  ==========  ============================  ======
Case  Forced for one cycle                        Expected    Seen                          Result
====  ==========================================  ==========  ============================  ======
1     ``req_ready`` high in a write cycle, C      fatal,      fatal, cause 0x20             PASS
      waiting, D offered                          cause 5
2     checker copy's take low at A's handshake    fatal,      fatal, cause 0x20             PASS
                                                  cause 5
3     leader copy's response take low at the      fatal,      fatal, cause 0x20             PASS
      handshake of B's response                   cause 5
4     frame flop inverted in the write cycle of   fatal,      fatal, cause 0x20             PASS
      A's handshake, B offered                    cause 5
5     leader copy's ready flop high in a write    no fault    no fault, 4 of 4 requests     PASS
      cycle, C waiting, D offered                             completed once
6     checker copy's ready flop high, as case 5   no fault    no fault, 4 of 4 requests     PASS
                                                              completed once
7     leader copy's take low at A's handshake     fatal,      fatal, cause 0x20             PASS
                                                  cause 5
8     leader copy's advance high in a read        replay      one replay, one mismatch,     PASS
      cycle, C waiting, D offered after the                   4 of 4 requests completed
      replay                                                  once
9     leader copy's advance high as case 8,       replay      one replay, one mismatch,     PASS
      D offered before the upset                              4 of 4 requests completed
                                                              once
====  ==========================================  ==========  ============================  ======

``tests/cases/handshake_break.tcl`` writes a copy of the ingress whose
port fault is tied low. The target requires exit code 1 and case 1
failing with its request taken and never completed, before it runs the
RTL. The copy failed 8 of the 9 cases on commit d2399cb, as listed below,
and reproduces the design review's findings that the rules of section
5.3 close.

====  ==============================================================  ======
Case  Seen on the broken copy                                         Result
====  ==============================================================  ======
1     no fault, D taken at the port and never completed               FAIL
2     fatal, cause 0x1 after one replay                               FAIL
3     fatal, cause 0x1 after one replay                               FAIL
4     no fault, A never completed and B completed twice (the second   FAIL
      time with the error bit of a read by the owner)
5     one replay, D completed twice                                   FAIL
6     one replay, D completed twice                                   FAIL
7     fatal, cause 0x1 after one replay                               FAIL
8     one replay, 4 of 4 requests completed once                      PASS
9     fatal, cause 0x1 after two replays                              FAIL
====  ==============================================================  ======

The script stops with exit code 2, and without a pass, when the simulator
command is missing or fails, when a source is missing, and when the
testbench prints no verdict, an unknown line or other than cases 1 to 9.
Each of these was tried once by hand. The whole target took 3.6 s.

Each case forces one signal in one cycle chosen by the testbench. The
response ready flops, the retained words and the pointers of the ingress
are not forced. The routed netlist is not run, because the forced names
exist only in the RTL. Section 9 gives the cases of release 1.1.

9. Release 1.1
==============

Every own check ran on the sources of release 1.1 and on the routed
netlist of the ECO layout of commit bae5186 (``make signoff``'s list,
run target by target), and each passed after it had first failed on its
broken input as before. The results are listed below.

=============================  ===========================================
Check                          Result on release 1.1
=============================  ===========================================
``eco-equivalence-synth``      synthesis proved equal to the patched RTL
``check-cells`` (routed)       every cell approved, SLVT within its cap,
                               port register copies kept
``bench-assert``               12 runs pass with the RTL's assertions
``scan-sim``                   13,900 flops on 16 chains, each shifts
``xreset-sim``                 no control output unknown after reset, RTL
                               and routed netlist
``upset-sim``                  33 cases pass on release 1.1; the 24 twin
                               cases each fail on release 1.0 with their
                               listed finding
``eco-equivalence``            routed netlist proved equal to the RTL
``check-floorplan``            23 checks pass, chains of 920 to 921 flops
``power-sources``              feed points match the layout
=============================  ===========================================

The upset cases 10 to 33 force one upset into the first comparator's
strobes, flush and flush fields, the first replay sequence's flags,
slots, drain count, event, sent flags and end-of-replay flag, and the
fatal flag. On release 1.0 each ends silently wrong: a request taken and
never completed, a completion with a wrong transaction, a second mismatch
on one slot without ``fault_fatal``, a replay count without a replay, or
``fault_fatal`` low without ``rst_n``. On release 1.1 each ends with
``fault_fatal`` at the second edge after the upset and ``FATAL_CAUSE``
0x40 (0x44 for the fatal flag, with ``fault_fatal`` low for one cycle),
and no output or transfer in the fatal state. Removing one compare term
at a time from a copy of the RTL (strobe, request slot, scan slot, event
record) failed the case of that term. The upsets of the twin-check
register, ``FATAL_CAUSE`` and the no-progress count are not forced.

The floorplan check now judges the starting utilization, on the flow's
floorplan DEF (52.1%, target 52%), and reports the placed figure as
sign-off counts it, cells, taps and macros over the core: 55.9% on
release 1.0 and 57.0% on release 1.1. Before, it counted cells without
taps on the placed DEF (55.4% on release 1.0), and the ECO's cells took
that figure past the band of 51 to 56% that it allowed.


Release 1.3
-----------

The own checks ran on the ECO's netlist and DEF in the whole run of
commit 6a217c4 (``make signoff``) and all passed. ``make upset-sim`` now
runs releases 1.1 and 1.2 as bad inputs: every case listed in
``tests/cases/upset_findings.txt`` ends silently wrong on release 1.1's
RTL, and every case listed in ``tests/cases/upset_findings_1_2.txt``
(cases 53 to 60, 67 and 68) on release 1.2's, each with its finding; all
71 cases pass on release 1.3. Cases 61 to 64, 69 and 70 force
registers that release 1.2 lacks and do not reach their setup there.
Case 71 runs there without a listed finding, because release 1.2 has no
fault to read. The floorplan
check of the ECO (``make check-floorplan-eco``) first fails on a list of
taken spares that names one untouched spare (``spare_used``), then
passes 31 checks on the ECO's DEF.
