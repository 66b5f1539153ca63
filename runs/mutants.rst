.. ----------------------------------------------------------------------
.. mutants.rst  mutant check of the bench and its survivors
.. ----------------------------------------------------------------------

=========================
Mutant check of the bench
=========================

1. Result
=========

The mutant check inverts or sticks one bit of the RTL at a time and runs
the twelve bench runs against it. A mutant is caught when a run fails or
hangs. The run after the bench changes of section 2 drew the same 50
mutants as the run before them and gave the result below.

=============  =======  ======  ===  =========  ================
Draw           Mutants  Caught  Bar  Survivors  Survivors before
=============  =======  ======  ===  =========  ================
all modules    30       28      26   2          3
control logic  20       17      14   3          4
=============  =======  ======  ===  =========  ================

Line coverage was 100% and branch coverage 99.7% in the same run.

The twelve bench runs take 4.6 s together in the simulator, well
inside the 40 s allowed.

2. Bench changes
================

Two survivors of the previous run are now caught by the fatal run. The
changes are listed below.

=======  ====================================  ===============================================
Mutant   Change in the RTL                     Test that catches it
=======  ====================================  ===============================================
18       clock gate of slot-status entry 15    STATUS is read while 28 slots wait on held
         always open                           snoop responses and must show 28 outstanding
                                               slots. Entry 15 takes a copy of another slot's
                                               status in every cycle, so the count is 27.
103      leader tracker entry 28 takes its     A request marked by a mismatch is accepted into
         mark at settle and update instead     slot 28, and an unmarked request to the same
         of at allocation                      set then waits in the request register. The
                                               leader's entry takes the waiting request's mark,
                                               the response to slot 28 mismatches and the
                                               second mismatch on a marked slot is fatal.
=======  ====================================  ===============================================

3. Mutants that no bench run can catch
======================================

The five survivors below change no output under any sequence of port
transfers, ring accesses and INJECT writes in functional operation.

=======  ==================  ==================================================
Mutant   Place               Change
=======  ==================  ==================================================
17       dir_lag.v:82        enable of the C0 read copy inverted
95       dir_tracker.v:133   checker entry 2 loads its received mask at
                             allocation
101      dir_retain.v:161    leader request store never reports a double-bit
                             error
109      dir_replay.v:108    replay macros enabled in every cycle
3        sram_32x46.v:14     address bit 2 of replay macro 0 inverted at every
                             access
=======  ==================  ==================================================

Mutant 17. The directory is read only in read cycles, so R0 loads only at
the end of write cycles, and the checker samples C0 in the read cycle four
cycles after the read. With the enable inverted, C0 loads at the end of
every read cycle and of every write cycle that follows no read. At each
edge where the checker samples C0 it then holds the same read as in the
design, and the extra loads cost power only.

Mutant 95. A newly allocated slot is not waiting for responses, so no
response is counted against it before the settle at its lookup's commit,
and the settle overwrites the field. The value loaded at allocation is
never read.

Mutant 101. The retained request words are coded from the port register
and never rewritten, and no INJECT bit reaches them (bits 2 and 3 act on
the directory write, bit 6 on the snoop port register). Only a physical
upset of two bits in one stored word would show the difference.

Mutant 109. The replay macros then also read in cycles without a scan
read. Those reads are never sampled, because a replay event takes the
word read in the scan cycle, which the design enables as well. The
mutant also removes the gating by ``test_mode``, which must be low in
functional operation. The effect is power only.

Mutant 3. Inverting one address bit at every access swaps rows in pairs
for the record write at the lookup's commit and for the scan read alike,
so every slot reads back its own record. The scan uses only records of
live slots, which were written before they are read.

4. Run on the ingress change
============================

The ingress change of design review R14 moved the RTL, so the check drew
its mutants again. The whole sign-off runs on the layouts of commits
922b99b and fec2d36, which share the same RTL, gave the result below.

=============  =======  ======  ===  =========
Draw           Mutants  Caught  Bar  Survivors
=============  =======  ======  ===  =========
all modules    30       28      26   2
control logic  20       18      14   2
=============  =======  ======  ===  =========

One more control mutant was proved equivalent to the design and is not
counted. The four survivors are listed below. Mutants 96 and 104 are the
former 95 and 101 under their new numbers, and mutants 3 and 17 are the
same as before, so section 3 gives the reason for each. No survivor lies
in the new advance, take or frame logic of the ingress.

=======  ==================  ==================================================
Mutant   Place               Change
=======  ==================  ==================================================
3        sram_32x46.v:14     address bit 2 of replay macro 0 inverted at every
                             access
17       dir_lag.v:84        enable of the C0 read copy inverted
96       dir_tracker.v:133   checker entry 2 loads its received mask at
                             allocation
104      dir_retain.v:161    leader request store never reports a double-bit
                             error
=======  ==================  ==================================================

Line coverage was 100% (749 of 749) and branch coverage 99.7% (308 of
309, the ``else`` of ``op_evict`` in ``dir_pipe.v`` line 487 not taken)
in the same runs.

Release 1.1
-----------

The mutant check ran on the release 1.1 sources in CI (commit 9251b3d)
and in the whole sign-off run of commit bae5186: 28 of 30 mutants over all modules and 18
of 20 in control logic were caught in CI (commit 802c0db), with 100% of
lines and 99.7% of branches covered. The four survivors are those of
release 1.0 under new numbers (3, 18, 96 and 105: the replay macro's
address bit, the C0 read copy's enable, a checker tracker entry's
received mask and the retained request's double-bit flag), explained
above; none lies in the twin logic. The twin-check
terms other than those of ``INJECT`` bits 10 and 11 are caught by the
upset simulation, not by the bench, which reaches no internal register.

Release 1.2
-----------

The whole run of release 1.2 (started on commit 829805b) drew 30 mutants
over all modules and 20 in control logic: 26 of 30 (86.7%) and 18 of 20
(90%, one more proved equivalent) were caught, against bars of 85% and
70%, with 100% of lines (823 of 823) and 99.7% of branches (345 of 346,
the same ``else`` of ``dir_pipe.v`` line 511) covered. The survivors are
listed below.

=======  ==================  ==================================================
Mutant   Place               Change and reason it survives
=======  ==================  ==================================================
4        sram_32x46.v:14     address bit 2 of replay macro 0 inverted at every
                             access; the same survivor as before (section 3)
9        reset_sync.v:39     test-mode input of the second ring reset
                             synchronizer's bypass stuck at functional mode;
                             the bench runs in functional mode only, and scan
                             shift is not simulated at the RTL
11       dir_channel.v:187   the L3 queue's suppression of an uncorrectable
                             word stuck off; no bench run produces an
                             uncorrectable queue word, and the upset bench
                             forces the completion and snoop queues only
                             (cases 46 and 52), so this one has no test
20       dir_lag.v:84        enable of the C0 read copy inverted; the same
                             survivor as before (section 3)
104      dir_retain.v:196    the ingress's uncorrectable reload stuck off; no
                             bench run produces an uncorrectable retained word
                             and no upset case forces one, so it has no test
=======  ==================  ==================================================

Mutants 11 and 104 lie in the position checks added after the review of
release 1.2 and are listed as open weaknesses in the README: the better
tests they call for (an upset case that forces the L3 queue's and the
retained store's read index) were not written in this release.

Release 1.3
-----------

The whole run of release 1.3 (commit 6a217c4) caught 26 of 30 mutants
over all modules (86.7%) and 18 of 20 in control logic (90%), with 100%
of lines and 99.7% of branches covered. The survivors are those of
release 1.2 under the same numbers, 4, 9, 11 and 20 over all modules and
95 and 104 in control logic. None lies in the new twins.

Mutants 11 and 104 now have the test they lacked. Upset case 65 moves
the L3 queue's read select to the next entry as the port takes a
request, and case 66 inverts two bits of the leader's retained word at
its reload after a replay. Both end fatal with ``FATAL_CAUSE`` 0x20 on
the design. ``make upset-mutants`` applies each mutant as a patch
(``tests/cases/mutant_11.patch``, ``tests/cases/mutant_104.patch``) to a
copy of ``rtl/`` and requires its case to fail there: with mutant 11 the
slice sends one L3 request twice and another never, with no fault; with
mutant 104 the corrupted reload becomes a second mismatch of a marked
event (``FATAL_CAUSE`` 0x1 at the tenth edge) instead of cause 5 at the
second. The sign-off mutant check runs the bench alone, which reaches no
internal register, so it still counts both as survivors.

Release 1.4
-----------

The whole run of release 1.4 (commit cfae3a4) caught 27 of 30 mutants
over all modules (90%) and 18 of 20 in control logic (90%), with 99.7%
of lines and 99.5% of branches covered. Mutant 4 of the earlier draws,
which inverts a record macro's row address bit at its pin, was set aside
by the check's rule as a change of a RAM's idle pins, and another was
drawn. The survivors are 9, 11 and 20 over all modules and 95 and 104
in control logic, those of release 1.3 under the same numbers; none
lies in the new epochs, address check, parity or sent registers, and
``make upset-mutants`` still sees mutants 11 and 104 fail their upset
cases. The sampled draw put no mutant into the new logic, so the upset
cases 72 to 93 are the tests of that logic: each was seen to end
silently wrong on the RTL without its fix.

Release 1.6
-----------

The bench run of ``make bench`` on commit 19944bf, with the response
stores at 16 words and the workload run's new burst and rate windows,
caught 27 of 30 mutants over all modules (90%) and 18 of 20 in control
logic (90%), with 99.7% of lines (869 of 872) and 99.5% of branches (380
of 382) covered. The survivors are 9, 11 and 20 over all modules and 95
and 104 in control logic, those of release 1.5 under the same numbers.
Mutant 104 now lies on line 199 of ``dir_retain.v``, and its patch was
written again for the parameterized store. Two mutants of the draw fall
in the response stores, mutant 0 (bit 1 of ``issue_b`` at a rewind) and
mutant 103 (the write enable of word 7 of the checker's store stuck off),
and the replay_blocked run catches both. None falls on the ready limit
of the response lane.
