.. ----------------------------------------------------------------------
.. specification.rst  plan of the directory slice
.. ----------------------------------------------------------------------

============================================
Mbarara-DIR directory slice: specification
============================================

1. Design
=========

Mbarara-DIR is one of eight address-interleaved coherence directory slices
of an eight-core automotive cluster. The slice ``dir_slice`` records which
private L2 caches hold each line of its eighth of physical memory, orders
the requests to those lines, snoops the caches that hold them, sends misses
to the L3 and answers each request with one completion. The directory
holds tags and states only, and no line data passes through the slice.

The directory has 8 ways of 512 sets. Its entries are 64-bit SEC-DED words
in 16 single-port macros of 256 by 64 bits, one for each way and half of
the sets. The slice accepts one request every two cycles at 850 MHz.

The lookup-and-update pipeline is built twice. The checker copy runs two
cycles behind the leader on the same inputs and makes each decision again,
and a comparator checks each directory write, snoop, completion, L3 request
and replay record before it commits. Nothing is stored or sent before it
has been compared. A replay buffer in four 32 by 46 macros keeps each
outstanding request with the directory entry that it overwrote. A first
mismatch is recovered by restoring those entries and issuing the
uncommitted work again in order. A second mismatch on the same request
raises a fatal fault to the safety island.

The block is built flat on ASAP7 with a clock period of 1.176 ns, on the
restricted cell list, and has about 48,000 cells and 20 macros. The
interface document (*Mbarara-DIR directory slice: interface*) gives the
ports, message formats, registers and ordering rules, and is cited below by
section. The microarchitecture document gives the bit layouts of entries
and records and the compare groups. The floorplan document gives the
placement scripts' figures, and the protocol models document gives the
model-checking results.

2. Address and entry format
===========================

2.1 Directory entry
-------------------

The slice uses PA[17:9] of the 52-bit physical address as its set, with
PA[17] selecting the half and PA[16:9] the macro row, and stores PA[51:18]
as a 34-bit tag (interface document, section 1). The number of ways is the
parameter ``WAYS``, planned as 8 and accepted from 6 to 10 after trial
synthesis. The slice has 2 x ``WAYS`` directory macros.

A directory entry is a (64,57) SEC-DED word with the fields below.

=============  ====  ==================================================
Field          Bits  Content
=============  ====  ==================================================
tag            34    PA[51:18] of the line
state          3     Invalid, Shared or Owned
sharers        8     one bit per core, the owner's bit alone when Owned
address check  12    F of the entry's set and way (section 2.2),
                     covered by the code
check          7     SEC-DED check bits, with the entry's set and way
                     folded in (section 2.2)
=============  ====  ==================================================

A single-bit error is corrected in the EC stage, and the corrected address
check is compared with that of the expected set and way in the TC stage.
An uncorrectable word or an address check that differs is fatal. The
other coded stores are corrected in the same way where their words are
read. ``fault_ecc`` pulses and ``ECC_CORR`` counts once for each cycle in
which any store corrected an error, so two errors corrected in one cycle
count once. A corrected directory read counts once, when the accepted
lookup or slot replay that read it commits. The checker's decode of the
same read, and the read of a blocked request, do not count.

2.2 Address-checked codes
-------------------------

The directory macros, the replay macros and the slot-status array are read
through a shared row address or a read multiplexer. A fault there returns
a clean word of another address, which a code over the data alone would
pass. The codes of these three stores therefore cover the address at which
a word belongs, although the address is not stored.

Each address bit has its own column, a distinct value of odd weight in the
Hamming check rows and zero in the overall-parity row. A word is written
with the check bits H\ :sub:`data` x data XOR H\ :sub:`addr` x address, and
its overall parity covers the stored bits as before. The decoder adds
H\ :sub:`addr` x (expected address) to the syndrome. The address of each
store is listed below.

=============  ========  =========================================  ====
Store          Code      Address bits                               Bits
=============  ========  =========================================  ====
directory      (64,57)   [12:9] way number, [8:0] set PA[17:9]      13
replay record  (46,39)   [7] record epoch of the slot, [6:5] word   8
                         index (the macro), [4:0] slot
slot status    (16,11)   [5] status epoch of the slot, [4:0] slot   6
=============  ========  =========================================  ====

Each slot has two epoch bits, ``record_epoch`` for its record and
``status_epoch`` for its status entry, both reset to 0. The record epoch
inverts at each lookup commit of the slot, which writes the record. The
status epoch inverts once in every cycle in which the slot's entry is
written, by a lookup commit, a response commit, a mark or a clear. A write
is coded at the slot's epoch after the inversion of its own cycle, and a
read is decoded against the epoch of the slot that it expects (section
2.3). A write that is lost, or that lands in another row, leaves in the
intended row a word of the previous epoch. That word then differs from
the expected address in the epoch bit and reads as uncorrectable. The
record epochs restart at 0 with every reset while the replay macros keep
their contents, so initialization writes every record row at epoch 0
(section 2.5), and a lost first write after a reset is caught in the
same way.

At the right address the syndrome is that of the plain code, so single-bit
correction and double-bit detection are unchanged. A read at a wrong
address adds the sum of the columns of the address bits that differ. That
sum has even overall parity and a Hamming part that is nonzero when one,
two or three bits differ, because two distinct columns never cancel and
three odd-weight columns sum to an odd weight. The decoder then reports an
uncorrectable word. Any odd number of differing bits is detected in the
same way. A difference in an even number of four or more bits is missed
only when the columns of those bits sum to zero, and the word then decodes
as the clean word of the other address.

The directory word also holds the address check F = G x {way[3:0],
set[8:0]} in its 12 bits beside the entry's fields, where G is a fixed 12
by 13 matrix. Each column of G has a weight of 3 or more, and any two
columns differ in 3 or more bits. F is data to the code, so it is corrected
with the entry, and the check bits still hold the address term. After
correction the TC stage compares the address check of every way with F of
the expected set and that way, and a difference is reported as an
uncorrectable word (section 2.3). At a wrong address with one or two
differing bits, G x difference has a weight of 3 or more, and an error in
the word together with its correction changes at most two bits of the
corrected address check, so the read is reported. A clean word of another
address passes only where both G x difference and the sum of its check-bit
columns are zero, which no difference of the directory gives (section
2.4).

The columns of the directory are given below, each with its top row on
the left, which is bit 11 for the address check.

===  ============  =================  ==============
Bit  Address bit   Check-bit column   G column
===  ============  =================  ==============
0    PA[9]         011010             001110101100
1    PA[10]        011111             101100011010
2    PA[11]        100011             110001000011
3    PA[12]        100101             111010110011
4    PA[13]        101010             110101100110
5    PA[14]        110001             001001000010
6    PA[15]        110010             011001011000
7    PA[16]        111000             100011110011
8    PA[17], half  111101             101011011111
9    way bit 0     001011             011011001101
10   way bit 1     010101             110111110101
11   way bit 2     011001             101011100101
12   way bit 3     100110             000001111100
===  ============  =================  ==============

The columns of the replay buffer are given below in the same way.

===  =====================  ======  =============  ======
Bit  Record field           Column  Status field   Column
===  =====================  ======  =============  ======
0    slot bit 0             000010  slot bit 0     0010
1    slot bit 1             000100  slot bit 1     0100
2    slot bit 2             100000  slot bit 2     1000
3    slot bit 3             101100  slot bit 3     1101
4    slot bit 4             110001  slot bit 4     1110
5    word index bit 0       100011  status epoch   0001
6    word index bit 1       111011
7    record epoch           111000
===  =====================  ======  =============  ======

2.3 Checked reads
-----------------

Every read whose word can steer a commit, a snoop, a completion or a
restore is decoded against an expected address. The table below gives, for
each read, the register that selects the row or entry and the register
that names the expected address. A fault that moves the select alone gives
an uncorrectable word. A fault in a register that feeds both moves the word
and the expected address together, so the word decodes clean, and such a
fault is left to the compare named in the last column.

=============  ===================  =======================  =========================  =====  ======================
Store          Read                 Select                   Expected address           Cause  Same source caught by
=============  ===================  =======================  =========================  =====  ======================
directory      every way of a new   line of the leader's     the leader's RD line,      2      mismatch of the
               request's lookup     request port register    loaded from the same                checker, which expects
                                    (row), RD half register  port register, or the               the set of its own
                                                             checker's own RD line,              port register
                                                             and the way of the lane
directory      every way of a slot  line of the first        RD line of each copy,      2      twin check of the
               replay               sequence's event         loaded from the same                event record, for an
                                    record (row), RD half    event record, and the               upset of the register
                                    register                 way of the lane                     only
replay record  the four words of    ``scan_slot_q`` of the   ``pending_slot_q`` of      3      twin check of the scan
               an outstanding slot  first sequence, taken    the twin sequence, the             slots
               in the replay scan   by the macros at the     word index of the macro
                                    read edge                and ``record_epoch`` of
                                                             that slot
slot status    each slot in the     ``pending_slot_q`` of    ``pending_slot_q`` of      4      twin check of the scan
               replay scan          the first sequence       the twin sequence and              slots
                                                             ``status_epoch`` of that
                                                             slot
slot status    mark test of a       flush slot of the first  flush slot of the twin     4      twin check of the
               flush                comparator, chosen by    comparator, chosen by              flush fields
                                    its flush and kind       its flush and kind
                                    flags                    flags, and
                                                             ``status_epoch`` of that
                                                             slot
=============  ===================  =======================  =========================  =====  ======================

The record of a slot that is not outstanding steers nothing and is not
checked. Its row holds the word written by initialization or the record
of the slot's last request. The status read of the scan decides whether
the record is used, and it is checked for every slot. The directory read
of a blocked request is discarded with the request.

The address check of every way is compared in the TC stage of each copy
with F of the line of its C registers, which is the line of the RD stage,
and the way of the lane. The restored lane of a slot replay holds the
saved entry, whose address check was written for the same set and way
(below). A difference sets the copy's uncorrectable flag beside that of
the decoders. It is fatal with cause 2 and counted in ``ECC_UNCORR`` when
both copies see it, and a mismatch and a replay when one copy alone does.

The checker decodes the leader's read data with its own copy of the
expected set. For a new request that copy comes from the checker's own
port register, so an upset in one copy's request or set register is a
mismatch and a replay. A fault on the shared row address, in a macro's own
decode or in the half select gives an uncorrectable word in both copies. A
slot replay reaches both copies from the one event record of the first
sequence, so a transient on its line after the register moves the row and
both expected sets together (section 5.5).

In the replay buffer the first sequence and the first comparator select,
and the twins of section 5.4 name the expected slot. The epoch of the
expected slot is taken from the register that names it, never from the
select. A fault on
``scan_slot_q`` at the read edge, on ``pending_slot_q`` or ``read_slot``
in the decode cycle, or on the first comparator's flush slot therefore
reads an entry that is uncorrectable against the twin's slot. An upset of
one of these registers also shows in the twin check one edge later, so
``FATAL_CAUSE`` then holds bit 3 or 4 beside bit 6. An upset of the twin's
own slot register gives the same pair of bits.

A clean word read at a wrong address and a double-bit upset give the same
kind of syndrome, and the code cannot tell them apart. Both are reported
with the store's existing ``FATAL_CAUSE`` bit, 2 for the directory, 3 for
the replay record and 4 for the slot status (interface document, section
4.3), and both call for the same action, because the word read cannot be
used. ``ECC_UNCORR`` counts them alike. In the replay buffer a wrong
address is not reported in two cases. Its differing bits can have columns
that sum to zero (section 2.4), or the word read can hold a single-bit
error of its own, which gives a syndrome of odd parity that the decoder
takes for a correctable error (section 5.5). In the directory the address
check reports every clean word of a wrong address and every wrong address
of up to six differing bits with at most one error in the word, and
misses 134 of the 524,224 reads of a wrong address with one error
(section 2.4).

Every path that writes a directory word codes it at the set and way where
it is written and stores F of that set and way. The new entry of a commit,
an Invalid rewrite included, is coded at the request's set and the chosen
way. The old entry saved in the replay record is coded again, with F, at
the same set and way, where it was read, so a slot replay that puts it in
its recorded way's lane decodes it clean and passes the address check with
the set of its own request. The restore writes no saved word back. The
replayed event recomputes its entry and commits it like a lookup. A write
that lands in the wrong row leaves there a word of the intended row, which
is caught when that row is next read. In the directory the intended row
keeps its old word, a limit listed in section 5.5. In the replay buffer
that word is of the previous epoch and reads as uncorrectable (section
2.2).

2.4 Aliasing
------------

The tables of this section are generated by ``scripts/address_aliasing.py``,
which reads the columns from the RTL, takes every nonzero address
difference with no error and with one error at each position of the word,
and decodes the word as the RTL does, correction and address check
included. A read is missed when it passes as clean or corrected. The
script fails if a directory read at one or two differing bits is missed.

The check-bit columns were chosen by search among the odd-weight values to
give the fewest missed differences of four bits, and G to give the fewest
missed reads with one error at the smallest number of differing bits. The
table below gives the directory's missed reads by the number of differing
address bits. A read with one error is counted once for each of the 64
positions of the error.

.. generated by scripts/address_aliasing.py

==============  ===========  ================  =================
Differing bits  Differences  Missed, no error  Missed, one error
==============  ===========  ================  =================
1               13           0 of 13           0 of 832
2               78           0 of 78           0 of 4,992
3               286          0 of 286          0 of 18,304
4               715          0 of 715          0 of 45,760
5               1,287        0 of 1,287        0 of 82,368
6               1,716        0 of 1,716        0 of 109,824
7               1,716        0 of 1,716        4 of 109,824
8               1,287        0 of 1,287        88 of 82,368
9               715          0 of 715          0 of 45,760
10              286          0 of 286          40 of 18,304
11              78           0 of 78           2 of 4,992
12              13           0 of 13           0 of 832
13              1            0 of 1            0 of 64
all             8,191        0 of 8,191        134 of 524,224
==============  ===========  ================  =================

The check bits and G give 18 rows of rank 13, so no clean word of another
address passes. A read with one error is missed only where G x difference
has a weight of 2 or less and the error and its correction change exactly
those bits of the address check, which needs seven or more differing bits.
The code alone, as in release 1.3, passed every read at one differing bit
with one error (832 of 832) and 127 clean words of other addresses.

The replay record and the slot status have no address check. The table
below counts their missed clean reads by the number of differing address
bits, the epoch bit included, against all differences of that number. Odd
numbers are never missed and are left out.

.. generated by scripts/address_aliasing.py

==============  =============  ===========
Differing bits  Replay record  Slot status
==============  =============  ===========
2               0 of 28        0 of 15
4               1 of 70        3 of 15
6               2 of 28        0 of 1
8               0 of 1         -
all             3 of 255       3 of 63
==============  =============  ===========

With r Hamming rows and an n-bit address, 2\ :sup:`n-r` - 1 of the
differences sum to zero whatever the columns, which gives 3 for both. The
overall rate is therefore fixed by the widths, and the choice of columns
only moves the missed differences to more bits. The missed record
differences are all five slot bits with word index bit 1, slot bit 2 with
both word index bits and the epoch, and slot bits 0, 1, 3 and 4 with word
index bit 0 and the epoch. Each holds a word index bit, so a wrong slot,
a stale epoch or both, read from the right macro, are always detected.
The missed status differences are slot bits 0, 1, 2 and 4, slot bits 1, 2
and 3 with the epoch, and slot bits 0, 3 and 4 with the epoch. A stale
epoch with the right slot is always detected in both stores.

2.5 Initialization and invalid entries
--------------------------------------

An invalid entry is not the all-zero word, because its address check and
check bits belong to its own set and way. Initialization writes to every
row of every directory macro an Invalid entry of that macro's set (half
and row) and way, with all other fields zero, F of that set and way, and
the check bits of both. The 45 bits of the other fields are zero on the
shared write bus, and each macro takes its own address check, check bits
and parity while initialization runs. They are the row's part, coded once
from the row count, XOR a constant word of the macro's half and way. An
entry that becomes Invalid later is written in the same form at its set
and way. The row and the row's part of the word both come from the row
count of ``dir_init``. Since release 1.3 a second controller checks the
count and both flags in every cycle (section 5.4), so an upset of the
count ends fatal before the request port opens.

The same enable writes the replay macros. In each cycle of initialization
the row named by the low five bits of the row count is written in all four
macros with all-zero data, coded at that row's slot, the macro's word index
and epoch 0, so each row is written eight times. The words are formed from
the row count and reach the macros through a select in front of their
write data, row and write enable, switched by the initialization enable
as at the directory macros. Every record epoch is 0 after reset, so after
initialization every record row holds a word of the current epoch,
whatever it held at power-up or before a reset of the ``clk`` domain alone
(section 8.3). The first lookup commit of a slot codes its record at
epoch 1, and if that write is lost the row reads as uncorrectable (cause
3) at the next replay that finds the slot outstanding.

A slot-status entry is coded at the slot that its write names, which is
the lookup slot, the response slot, the twin comparator's flush slot for
a mark, or the slot number of the sent completion for the clear, and at
that slot's status epoch after the inversion of the cycle. A clear that a
decode fault steers into another entry therefore leaves there a word of
the sent slot, which the next read of that entry finds uncorrectable.
Reset sets every status epoch to 0 and codes each entry at its own index
and epoch 0.

Without a fault, two writes of one entry meet in one cycle only as a clear
and a mark. No commit is made in a flush cycle, a response is counted only
while its slot waits for it, and a slot is freed only after its completion
is sent. The clear then takes the entry and the epoch inverts once, so the
entry holds the clear's word at the new epoch. Where a fault brings two
other writes of one entry together, the entry takes the write of higher
priority (clear, lookup, response, mark) and the epoch again inverts once.
A lookup commit and a clear of the same slot in one cycle would lose the
lookup's status and leave a clean free entry, so this pair is checked when
it happens. It records cause bit 4 at the next edge, like an uncorrectable
status word, and is not counted in ``ECC_UNCORR``.

2.6 Cost
--------

Synthesis of both releases at ``WAYS`` = 8, with the team's synthesis
script and the same libraries, gives the figures below.

=============================  ===========  ===========
Figure                         Release 1.1  Release 1.2
=============================  ===========  ===========
cells, with the 20 macros      50,259       50,467
registers                      13,904       13,923
=============================  ===========  ===========

Release 1.3 adds no cell. Its 13 flops and 101 gates are spare cells of
release 1.2's layout (floorplan document section 7), so the layout keeps
release 1.2's cell count.

The 19 new registers are the set term of each pipeline copy (6 each), the
second fatal flag, the two new cause bits of section 10 and the two flops
of each second reset synchronizer (section 8.2). The cell count rises by
208, or 0.4%. It is not broken down by unit, because the top level is
flattened and its logic is restructured from run to run. A change of the
drive strength of one cell in the reset path alone moved the total by 289
cells. Each fatal flag's kept instance has 9 cells.

In the EC stage each of the six Hamming-row trees of each decoder lane
takes one more input, a bit of the registered set term. The lane's way
column only inverts some of those bits, which costs no gate. A row covers
31 data bits and its check bit, so its tree grows from 32 to 33 inputs,
which adds one two-input XOR level in the worst case (6 levels instead of
5). The new input comes from a register at the same time as R0. The
overall parity and the correction logic are unchanged. The OB encoders
take the write term of the set and the chosen way in the same way.

The worst setup slack of the EC stage at SS in the routed layouts, from R0
to the C registers of each copy, is given below.

====================================  ==========  ===========
Layout                                Leader      Checker
====================================  ==========  ===========
release 1.1, ECO layout               +35.4 ps    +110.5 ps
release 1.1 RTL, fresh placement      +189.9 ps   +174.9 ps
release 1.2 RTL, first placement      +188.6 ps   +219.5 ps
====================================  ==========  ===========

The added XOR level costs nothing measurable, and in a fresh placement the
EC stage is not the worst stage. The layout estimate of synthesis, which
has no placement, meets the clock with 1 ps to spare, and its latest path
runs from the restore select of the leader's R0 stage to its syndrome
register, as in the estimates of section 13.4.

Release 1.4 adds the epochs of the replay buffer with the initialization
of its rows, the directory's address check, the parity of the ring
access and the second sent registers of the output ports. Synthesis of release 1.3 and of release 1.4, each with every
module synthesized from its RTL, the team's synthesis script and the same
libraries, gives the figures below.

=============================  ===========  ===========
Figure                         Release 1.3  Release 1.4
=============================  ===========  ===========
cells, with the 20 macros      50,793       52,313
registers                      13,955       14,007
=============================  ===========  ===========

The cell count rises by 1,520, or 3.0%. The registers gain the 64 epoch
flops, the four parity flops of the ring access (``frame_parity``,
``frame_rdata_parity``, ``hold_parity`` and ``rdata_parity``) and the
eight flops of the second sent registers (a flag at each of the three
output ports and the completion port's 5-bit slot field), and lose 12
flops of the D stage in each copy, which held the old entry's address
check. The new entry and the saved old entry now take F of the set and the
chosen way instead. The register record of the netlist lists each of these
flops, and also ``quiesce_twin`` and ``quiesce_differs_q``, which load the
same next state as ``quiesce``. A synthesis of release 1.3 with the replay
unit of release 1.4 alone gives 51,842 cells and 14,019 registers, so
about 1,050 cells come from the replay unit and about 500 from the address
check and the ring parity, within the run-to-run spread noted above. The
replay unit costs a 32 to 1 select of an epoch bit for each of the seven
terms that name a slot, the decode of the four status strobes, the check
of a lookup and a clear of one slot, and the initialization words of the
replay macros with the select of their 184 write-data bits. The address
check costs, in each copy, F of the set from the C registers and a 12-bit
compare for each way in the TC stage, and F of the set and the chosen way
at the two OB encoders. Initialization codes the row's part once (section
2.5).

The EC stage gains nothing. Its decoders, set term and C registers are
those of release 1.3, and the address check is compared from the C
registers in the TC stage, where it ends in the D-stage uncorrectable flag
beside the tag compare. In the OB stage F is formed from the D registers
of the set and the chosen way, like the write term, and enters the
encoders as 12 data bits.

The worst setup slack of each stage in synthesis, with ideal clocks and
before any repair, is given below, measured before the second sent
registers were added, which touch none of these stages. The slacks move by tens of
picoseconds from run to run with the same logic, as the EC stage shows.
The worst path of the lead TC stage in release 1.4 runs through the tag
compare and the way select, not through the address check.

===========================================  ===========  ===========
Stage                                        Release 1.3  Release 1.4
===========================================  ===========  ===========
EC, leader                                   +265.7 ps    +244.1 ps
EC, checker                                  +279.4 ps    +232.6 ps
TC, leader                                   +174.8 ps    +117.8 ps
TC, checker                                  +171.3 ps    +126.3 ps
OB, leader                                   +61.6 ps     +44.5 ps
OB, checker                                  +27.0 ps     +72.6 ps
slot-status write (mark test)                -29.3 ps     +31.7 ps
initialization write at a directory macro    -107.7 ps    -24.9 ps
===========================================  ===========  ===========

The last two paths end at nets of high fan-out that synthesis leaves to
the layout to buffer (the flush fields and the initialization enable).
The initialization write of the replay macros takes the same enable and
keeps +405 ps. The status epochs, which now also take the response and
mark strobes, keep +133 ps, and the cause register with the check of a
lookup and a clear of one slot keeps +177 ps. The layout estimate of
release 1.3's synthesis misses the clock by 6 ps, and that of release 1.4
meets it with 4 ps to spare, both on the path from a reset synchronizer
through the kept reset AND to ``l3_valid``. The latest register path of
release 1.4's estimate is the checker's EC stage at +6 ps, with the logic
of release 1.3.

In the routed layouts the EC and TC stages keep the worst setup slacks
at SS below (``scripts/stage_slack.tcl`` on each release run's
parasitics). The EC stage moves with placement alone, and the TC stage,
where the address check ends, gained slack.

==============================  ==========  ===========  ==========  ===========
Layout                          EC leader   EC checker   TC leader   TC checker
==============================  ==========  ===========  ==========  ===========
release 1.3, release run        +110.5 ps   +137.9 ps    +98.6 ps    +179.6 ps
release 1.4, release run        +119.3 ps   +120.7 ps    +150.8 ps   +208.2 ps
==============================  ==========  ===========  ==========  ===========


3. Units
========

Each unit is one module in one file. The units marked x2 are instantiated
once in each copy of the pipeline, and the two instances share no logic.

===================  ================================================================
Unit                 Function
===================  ================================================================
``dir_slice``        top level
``dir_fill_stage``   one register stage of the neighbour's fill bus
``dir_ingress``      request and response port registers, the two-cycle frame,
                     retention of each event until it commits
``dir_pipe`` x2      hazard check, request lane (ECC decode, tag compare, protocol
                     decision, message build) and response lane
``dir_tracker`` x2   32 entries of set, requester core and transaction, pending
                     responses and slot state
``dir_lag``          two-cycle delay of leader inputs to the checker and of leader
                     results to the comparator
``dir_compare`` x2   compare, commit gating and mismatch detection; the second
                     instance is the twin of section 5.4
``dir_replay``       replay buffer, slot-status array, replay sequence, twin
                     checks, fatal state
``dir_replay_seq``   twin of the replay sequence state (section 5.4)
``dir_fatal_flag``   one fatal flag and its own next-state logic, twice in
                     ``dir_replay`` (section 10)
``dir_array``        the 2 x ``WAYS`` directory macros, read capture and write port
``dir_outq``         queues and port registers for completions, snoops and L3
                     requests
``dir_regs``         registers in the ``clk`` domain
``dir_ring``         ring node in the ``ring_clk`` domain and its handshake
``dir_init``         directory initialization after reset
``dir_init_twin``    compared twin of ``dir_init`` (section 5.4)
wrappers             ``sram_256x64``, ``sram_32x46``, ``clk_gate``, ``sync_2ff``,
                     ``reset_sync``
===================  ================================================================

4. Pipeline
===========

4.1 Frames and acceptance
-------------------------

A lookup needs one read and one write of the same single-port macros, so
time is divided into two-cycle frames. The macros sample read addresses
on read edges and writes on write edges, and the two alternate. Each copy
has a request lane, which takes one request per frame, and a response
lane, which takes one snoop response per cycle.

``req_ready`` is high only in cycles that end on a write edge. A request
handshake at edge H is therefore followed by the read edge A = H+1, at
which the request is accepted unless it is blocked. A requester that
holds ``req_valid`` high transfers one request every two cycles.

4.2 Request lane
----------------

The table below gives the work of the leader's request lane at each edge.
The checker does the same work two edges later.

========  =====  =========================================================
Edge      Stage  Leader work
========  =====  =========================================================
H         RQ     request registered in its port registers
                 (in the cycle that follows: hazard check against the 32
                 tracker entries, credit check, and read of the half's
                 ``WAYS`` macros launched from RQ)
A = H+1   RD     request accepted and a tracker entry allocated, or the
                 read discarded and the request held in RQ
A+1       R0     read data captured in R0 beside the macros
A+2       EC     syndrome and correction of all ways
A+3       TC     tag compare, hit way, victim way, protocol decision
A+4       OB     new entry encoded, messages and replay record built
A+6       CP     checker result ready, leader result delayed two cycles,
                 compare in the following cycle
A+7       CM     commit: directory write, replay record and slot status
                 written, outputs loaded
========  =====  =========================================================

A request that meets no contention has its first output loaded into the
port register at A+7 and taken at A+8, which is H+9. The ten-cycle limit
counts from acceptance, so the lane has two cycles in hand. Stages can be
added or removed only in pairs, because the commit must stay on a write
edge.

R0 loads at A+1 and holds each read for two cycles. The checker copies
R0 into its register C0 at A+3. R0 is not duplicated, because an upset
in it is a single-bit error that both copies correct. Its load enable is
another matter. An upset that drops it for one cycle leaves the previous
read in R0, and when that read came from the same set its words are clean
at the request's own address. The enable therefore has a twin register,
and the two are compared in every cycle. A difference is registered and
is fatal with cause bit 5 at the next edge, before the lookup that read
the stale word can commit.

The compare result drives only the macro enables and the commit strobes.
Write address and data come from registers, so the compare-to-enable path
is the one path from the comparator into the macros.

4.3 Response lane
-----------------

A snoop response reads only the tracker entry of its slot. It counts the
responding core and, on the last expected response, builds the completion
from the requester's core and transaction held in the tracker. It reads
neither the directory nor the slot-status array, and the slot status
reaches the copies only inside the slot replay events of a replay
(section 6.2).

A response commits 8 cycles after its handshake, the same distance as a
request from its handshake H to its commit at A+7. Commits of both lanes
therefore happen in the order in which their events entered the lanes.
The response writes the slot-status entry of its slot at its commit. When
a lookup and a response commit completions in the same cycle, the
lookup's completion enters the queue first.

Each ingress copy retains a response from its handshake to its commit in
a store of 16 words. ``srsp_ready`` is registered, so it sees a word freed
at a commit one cycle later, and the word can be taken again 9 cycles
after it was taken. A port that takes one response per cycle therefore
holds 8 words after each cycle's take and commit, and at most 9 at a
flush. The ready falls once 15 words are retained after the cycle's take
and commit. That limit is a guard that fault-free traffic never reaches,
so no test can make it act.

4.4 Stalls
----------

The request lane stalls only for a set conflict with a tracker entry, a
full tracker, missing output-queue credit, quiesce (``CONTROL`` bit 0),
initialization, a replay and the fatal state. The pipeline has no bypass,
because a request to a set with an outstanding request waits until that
request's completion has been sent and its tracker entry freed
(section 6.1). A blocked request holds later requests in order behind it
(interface document, section 6).

A new request takes one credit on each output channel at acceptance. Its
OB stage returns the snoop and L3 credits that its decision does not use,
and the other credits return when their words transfer at the ports. The
completion credit is therefore held until the completion leaves the
slice. The queues are sized as below, and each channel has one more
credit than its queue depth for its port register.

==========  ===========  =======
Channel     Queue depth  Credits
==========  ===========  =======
completion  32           33
snoop       8            9
L3 request  8            9
==========  ===========  =======

The completion queue holds the completion of every tracker entry, so a
completion port held not ready stops acceptance only once the tracker is
full.

Every store and credit count that can stall a lane is sized against its
round trip, from the edge that takes an entry to the first edge at which
that entry can be taken again. The table below gives the round trip with
the ports ready, a response 2 cycles after its snoop and two responses
per request, and the entries in use, the one just taken included, at the
lanes' full rate of one request per frame and one response per cycle.

==================  =======  =================  ===========  ==============
Store               Entries  Stalls at          Round trip   In use at full
                                                (cycles)     rate
==================  =======  =================  ===========  ==============
retained requests   8        7 retained         10           5
retained responses  16       15 retained        9            9
tracker entries     32       32 in use          22           11
completion credits  33       33 in use          22           11
snoop credits       9        9 in use           10           5
L3 request credits  9        9 in use           10           5
==================  =======  =================  ===========  ==============

5. Lockstep checking
====================

5.1 Checker and comparator
--------------------------

The checker receives all leader inputs two cycles late through
``dir_lag``. This covers candidate events, read data, credit returns from
the ports and register values. The replay record and the slot status
reach the copies only inside slot replay events. The comparator checks
the hazard, issue and allocation decisions and all effects, which are the
directory writes, replay records, slot-status writes, output words and
credits. A mismatch logs a mask of the eight compare groups that differed
in ``MISMATCH_LOG`` bits [15:8]. The groups are listed in the
microarchitecture document.

The stagger of two cycles keeps the checker on the same frame phase as the
leader, so the commit stays on a write edge. A transient that reaches both
copies at once also finds them at different points of their work. The
stagger and the comparator that gates outputs follow *A Temporally
Staggered Dual-Core Lockstep RV32I SoC with Custom-ISA Sensor Arbitration
and Deterministic 3-Cycle Rollback for Brake-by-Wire Systems*, abstract.

5.2 Port registers and retained events
--------------------------------------

Each request and each response is captured in two port registers, one for
each copy, and each copy works only from its own. An upset in either
register therefore shows as a mismatch. The ingress keeps each event
until it commits, once for each copy, and each retained word carries
SEC-DED.

Storage after the commit point is protected in the same way. Queue entries
carry SEC-DED and are checked when they move to the port register, queue
pointers are held in both copies, and each output port register is
duplicated and compared in each cycle. So is each port's sent flag, the
register that records a transfer taken at the port, and the completion
port's sent slot field (section 6.1). A difference between the copies of
a port register or of a sent register, or an uncorrectable queue or
retained word, is fatal with cause bit 5, and ``fault_fatal`` rises at
the second edge after the read.
An uncorrectable head word is not made valid in either copy of the port
register, so it is never presented, although the head pointers pass it.

The queue entries and the retained words are read through a multiplexer,
so their codes also cover the position of the word in the way of section
2.2. The position is the value of the write pointer, the entry index with
the lap bit above it, and the lap bit toggles at each wrap. A word read
from another entry, or a word left from the previous lap by a lost or
misdirected push, is therefore uncorrectable. The read select and the
expected position come from different pointer registers, so a fault in the
select moves only the word. The registers are listed below.

=================  ========  ===================  ===========  ===========
Store              Code      Coded at             Read select  Expected at
=================  ========  ===================  ===========  ===========
completion queue   (29,23)   ``tail_b``, and      ``head_a``   ``head_b``
                             ``tail_b`` + 1 for
                             a second word
snoop queue        (72,64)   ``tail_b``           ``head_a``   ``head_b``
L3 request queue   (67,59)   ``tail_b``           ``head_a``   ``head_b``
retained request   (70,62)   ``tail`` - 1         ``issue``    ``issue_b``
retained response  (14,8)    ``tail`` - 1         ``issue``    ``issue_b``
=================  ========  ===================  ===========  ===========

The queue writes are enabled from ``tail_a``, and the retained words from
``write_slot_q``. In the cycle in which a retained word is coded, ``tail``
has passed it by exactly one. The response store reads one slot beyond
``issue`` while its port register holds an event, and it expects one slot
beyond ``issue_b`` in the same way. The columns are given below with the top
check row on the left. Index bit i has check row i alone, and the lap bit
of the completion queue has all five rows.

===  ================  ============  =================  ==================
Bit  Completion queue  Snoop and L3  Retained request   Retained response
===  ================  ============  =================  ==================
0    00001             0000001       0000001            00001
1    00010             0000010       0000010            00010
2    00100             0000100       0000100            00100
3    01000             0001000, lap  0001000, lap       01000
4    10000                                              10000, lap
5    11111, lap
===  ================  ============  =================  ==================

The columns of the snoop, L3 and retained codes are independent, so
every wrong position is detected. The retained response code has a fifth
check row for its fifth position bit, which no data bit uses. The completion queue has six position
bits over five Hamming rows, and exactly one difference sums to zero, that
of all six bits. A read of the complementary index that holds a word of the
other lap therefore decodes clean, and every difference of one to five bits
is detected.

Each duplicated register sits in a module instance that synthesis keeps,
and register merging is turned off. The synthesized netlist must contain
both copies of each port register. The injection of ``INJECT`` bit 6 flips
one copy of the snoop port register and must raise ``fault_fatal``.

5.3 Ingress advance
-------------------

Each ingress copy keeps its own port register, issue pointer and retained
words, and decides from its own pointers when to reload its port register
and how much room it has. Both copies advance past a request on the
leader's acceptance decision, because the checker decides the same
request only two cycles later, after the next request is due in its port
register. Each copy passes the advance that it took along with the event,
so the checker's event carries the advance of the checker's own ingress
copy.

The comparator then treats the advance as an effect. The leader's and the
checker's advance bits are compared like every other result bit, and the
checker's own acceptance decision must equal the advance that its ingress
copy took. A difference is a mismatch of compare group 0 and takes the
replay rules of section 6. A request that was skipped, or that stayed in
its port register after it was accepted, is therefore never committed.
The flush discards it with every younger event and marks it, and the
ingress presents it again after the replay.

Each copy judges its own room. The request and response ports are ready
only when both copies are, so an upset in one copy's judgement cannot
make either port register take a second word. Each copy forms its own
take of a word from both judgements. The handshake at each port is
registered beside each copy's take, and a difference is fatal with cause
bit 5, as for the duplicated port registers. The frame flop has a twin that is compared in
every cycle in the same way, because an upset frame would let both copies
take a word in a read cycle.

5.4 Twin checks
---------------

The comparator and the replay sequence are built twice, because an upset
in them would reach both copies alike. The second comparator
(``u_compare_twin``) is a second instance of ``dir_compare`` with the same
inputs and the same injections, and only the first drives the slice.
``INJECT`` bit 10 is the one input that reaches the twin alone. In every
cycle the slice compares the two comparators' request and response commit
strobes, the uncorrectable-entry strobe, the flush and the kind of flush.
While a flush of a kind is out, it also compares that kind's fields (the
replay flag and slot of a request flush, the busy flag and slot of a
response flush).

The replay sequence has a twin (``u_seq_twin``) inside the replay buffer.
It reads the same slot read data and the same inputs, and holds its own
replay and scan flags, scan slot, read and event flags, drain count,
event slot, event record and status, sent-completion flags and end-of-replay
flag. Each of these is compared with the first sequence's copy in every
cycle. The slots and the event record and status have no reset, so they
are compared only while the flag that makes them live is set in either
copy. Each of the two fatal flags of section 10 is compared with the
recorded causes in the same way, because each must be set exactly when a
cause is.

The twins do more than mirror. The twin sequence's pending slot and the
twin comparator's flush slots and flags name the expected slot of every
read of the replay buffer, while the first sequence and comparator select
the entry (section 2.3).

Any difference is registered, and the next edge records cause bit 6 and
enters the fatal state of section 10, so ``fault_fatal`` rises at the
second edge after the upset. The strobes of the cycle of the upset and of
the next cycle can still commit, and a completion loaded by them can
still leave, because a presented transfer completes. An
upset in the slot replay event stops the slice before the replayed
request can commit, because a replayed request takes more than two
cycles from the event to its commit. A lost, repeated or altered
commit or replay event therefore ends in the fatal state and never passes
unflagged. The kind and fields of a flush steer only the marks of section
6.4, so an upset there would otherwise lose an escalation, and the
end-of-replay flag feeds only the ``REPLAYS`` counter. Both are compared
like the rest, and an upset in them also stops the slice. A difference is not replayed, because the replay itself rests
on the two units that disagree.

The initialization controller ``dir_init`` has a twin
(``u_init_twin``) with its own row count, active flag and done flag. The
two controllers start together at each reset and step alike, and the
twin compares its ten state bits with those of the first controller in
every cycle. The initialization enable of the directory and replay
macros is the AND of the two active flags, and the done signal that opens
the request port and sets ``STATUS.init_done`` is the AND of the two done
flags. A flag that one
controller raises alone therefore writes no row and opens no port, and a
flag that one controller clears alone stops the initialization writes or
closes the request port. The compare is registered in the twin, and the
register is OR'ed with the comparator and sequence check, so a
difference records cause bit 6 and enters the fatal state at the second
edge after the upset, as above. The cases are listed below.

==============================  ================================================
Upset                           Outcome
==============================  ================================================
done flag cleared in operation  port closed from the next cycle, no row
                                written, fatal at the second edge
active flag set in operation    no row written, fatal at the second edge
row count during                the row written or skipped is never read,
initialization                  because the port is still closed, fatal at
                                the second edge
twin flag or count              as for the first controller
==============================  ================================================

A request accepted before the upset continues through the pipeline and
commits normally, because the controllers drive no lookup or commit
after initialization. A request whose lookup or commit falls in the cycle
between the upset and the fatal state is compared as usual and commits
only if both copies agree, as every event does. The register ring's ready
and ``STATUS.init_done`` take the OR of the two done flags instead, so
``FATAL_CAUSE`` stays readable after an upset that clears one of them.

The quiesce bit (``CONTROL[0]``, register ``quiesce`` of ``dir_regs``)
has a twin (``quiesce_twin``) that loads the same next state, so the two
differ for one cycle after an upset of either. The ports are held while
either is set, and a ``CONTROL`` read returns the same OR. The
difference is registered (``quiesce_differs_q``) and joins cause bit 6
like the controllers' compare.

The 13 flops of the two twins, eleven in ``u_init_twin`` and
``quiesce_twin`` and ``quiesce_differs_q`` in ``dir_regs``, are ordinary
scan flops with the synchronous reset of the ``clk`` domain (sections 8.2
and 9). Both twins and their compare registers are therefore zero after
every reset, like the first copies.

Synthesis keeps the twins of the comparator, the replay sequence and the
initialization controller each in an instance of its own, so that they
share no logic with the first copies. The quiesce twin lies beside
``quiesce`` in ``dir_regs`` and loads the same next state. The twin
compare adds a strobe compare and an OR of 15 terms after the commit
strobes, and ends in a register, so it is not on the commit path itself.

5.5 Coverage limits
-------------------

The following remain single.

- The twin-check register. An upset in it gives a fatal state without a
  fault in the design. The same holds for an upset in any compared
  register that feeds only a counter or a mark, such as the end-of-replay
  flag, so such upsets cost availability.
- The OR of the two fatal flags and the fatal net that it drives. An upset
  of one flag leaves the slice fatal (section 10), but a transient on the
  net itself is not caught by a register compare, and an event can commit
  in the cycle in which it acts. Each flag builds its next state in its own
  kept instance, and the inputs that the flags share can only set them, so
  one transient clears at most one flag. Upsets that clear both flags in
  one cycle lower ``fault_fatal`` for one cycle, as one upset did in
  release 1.1.
- The AND of the two reset synchronizers of each domain and the reset net
  that it drives (section 8.2). An upset in one synchronizer resets
  nothing, but a transient on the AND's output at an edge resets every
  flop of the domain that samples it, and in the ``clk`` domain it also
  lowers the ready, valid and fault outputs while it lasts.
- ``FATAL_CAUSE`` and the no-progress count. An upset in ``FATAL_CAUSE``
  can lose or add a recorded cause, and an added cause makes the slice
  fatal. An upset in the count can raise cause bit 1 early or late.
- The logic that forms each unit's commit enable from the first
  comparator's strobe (the directory write, the output queues, the slot
  status and the ingress pop), and the cancel and valid gating of the slot
  replay event. A transient there is not caught by a register compare. A
  commit strobe in the cycle of a flush, for example, leaves the
  completion credit count short, and the request port then stays closed.
- A directory write that is lost, or that goes to the wrong row or way.
  The misdirected word is caught where it lands when that row is read
  (section 2.3), but the intended way keeps the entry that the commit
  meant to replace. That word was written correctly at its own address, so
  the code and the address check read it as valid, and only a read-back
  after each write would find it. The directory then no longer matches the
  caches for that line.
- The epochs of the replay buffer, which are single registers. A record
  write, or a status write of a lookup commit, a response commit, a mark
  or a clear, that is lost or lands in another row leaves a word of the
  previous epoch in the intended row. Initialization writes every record
  row at epoch 0, so the first record write after a reset is covered like
  any other. The next read of that slot finds the word uncorrectable,
  which is fatal with cause 3 for the record and 4 for the status
  (section 2.2). The following stay.

  - Two lost writes of one slot between two of its reads, such as a
    record rewritten twice with both writes lost, or two lost status
    writes of one slot, leave a word of the epoch that the read expects,
    which reads as valid.
  - An upset of an epoch flop makes the next read of its slot
    uncorrectable, which is fatal with no fault in the data and costs
    availability.
  - A stale word that also holds a single-bit error of its own is taken
    for a corrected word (next bullets).
  - The epochs decode the commit strobes, the mark strobe and the sent
    slot themselves, apart from the writes, so a fault in an entry's
    enable, its clock gate or a macro's write is caught. A fault before
    that split loses the write and the inversion together. The commit
    strobes are compared with the twin comparator's and the sent slot
    comes from the compared port register copies (section 5.2), but
    synthesis may share gates of the slot decode between an epoch and its
    entry.
- The queue entries and the retained words until the first wrap after
  reset, because they are not initialized. A lost or misdirected push then
  leaves power-up contents in the intended entry, and a wrong read select
  can fetch an entry not yet written. Depending on the code, 23% to 47% of
  random words decode as clean or corrected. The response stores take 16
  responses per copy before their first wrap.
- The head pointer of each ingress copy's retained words and the marks.
  A rewind loads ``issue`` and ``issue_b`` from the one ``head``, so an
  upset there moves the read and the expected slot together, and the mark
  bits are read by the same select as the words without a code. Either
  upset is left to the compare of the two copies.
- A wrong address of the replay record, the slot status or a queue
  whose differing bits have columns that sum to zero (sections 2.4 and
  5.2). The word read is the clean word of the other address. The
  directory's address check leaves no such address.
- A wrong address together with a single-bit error in the word read, in
  the replay record and the slot status. The syndrome then has odd
  parity, and the decoder takes it for a correctable error. For every
  wrong address of one bit, the epoch bit included, and every position of
  the error, the word is reported as corrected in all cases of the slot
  status (96 of 96) and in 256 of 368 cases of the replay record, where
  the rest fall beyond the last used position and are uncorrectable. The
  script of section 2.4 prints these counts. The corrected word is the
  other address's word, in most cases with one or two data bits inverted.
  A stale word of the previous epoch with a single-bit error of its own
  passes in the same way.
- A wrong directory address of seven or more differing bits together with
  a single-bit error, 134 of the 524,224 reads of a wrong address with one
  error (section 2.4). Up to six differing bits, the corrected address
  check differs from that of the expected set and way, and the read is
  fatal with cause 2. A single-bit error in a directory entry still stays
  until its way is written again, because a corrected word is written
  back only when the lookup writes that way and no scrub runs, but a
  wrong-row read that meets it is reported.
- The gating of the mark test. The first comparator's flush and kind
  flags decide whether a flush tests and sets a mark in the slot status.
  A transient there can skip a mark, and with it an escalation, although
  the entry read is checked against the twin's flush slot (section 2.3).
- The line of a slot replay event between the first sequence's event
  record and the two copies. Both copies take the directory row and their
  expected set from it, so a transient there reads another set's entry
  clean in both and commits the replayed decision for the wrong line. An
  upset of the event record register itself is caught by the twin check.
- The AND and OR gates that combine the two controllers' flags and the
  two quiesce flops, and the initialization row and check bits that the
  first controller alone drives (section 2.5). A transient on them is not
  caught by a register compare.
- Upsets that the twins turn into a fatal state although nothing went
  wrong, which cost availability: an upset of either compare register,
  of either row count after initialization (the count is no longer used
  then), or of an active flag set in operation, which the AND already
  blocks.
- Initialization writes after an upset of the count during
  initialization. The slice is fatal two edges after the upset, but the
  initialization enable stays on until the first controller's count ends,
  so up to 255 rows of all 16 directory macros are still written with
  Invalid entries of their own address, and the replay rows with words of
  epoch 0, in the fatal state (section 10). The slice has not served a
  request yet, and leaving the fatal state takes a reset that initializes
  every row again.
- The echo, the sequence and the parity flops of a register access. The
  ring node forms a parity bit (``frame_parity``) over the write flag, the
  address and data bits [11:0] as it takes a frame, ``dir_regs`` holds it
  beside the fields (``hold_parity``) and checks it in the cycle in which
  the access acts. A second bit (``rdata_parity``) is formed with the read
  word and taken by the node with the read data (``frame_rdata_parity``),
  which checks it as the response is sent. An upset of a held field or of
  the held read data is therefore answered with ``error`` and changes no
  register (interface document, section 4.1). The node's write flag and
  address are not covered once the ``clk`` domain has taken them. An
  upset there after the access acted changes the echo of the response,
  and the upset flag also decides whether the node checks the read-data
  parity. A write whose held flag is inverted is therefore answered as a
  read with ``error``, although the write was performed, and a read whose
  flag is inverted is answered as a write with its own data echoed. A
  response whose echo differs from the request says nothing about whether
  the access was performed, and software reads ``CONTROL`` or ``INJECT``
  back before it repeats a write (interface document, section 4.1). An
  upset of a parity flop answers a good access with ``error``. An upset of an access-sequence
  flop (``request`` and ``response_pending`` of the node, ``req_seen``,
  ``pending`` and ``ack`` of ``dir_regs``) or of an error flag
  (``frame_error``, ``err``) can repeat or lose an access or its
  response, stall the node until a reset or give a wrong error bit.
- The valid flops of the two fill-bus stages. An upset of stage A's valid
  repeats the previous fill at ``fill_out``, and a lost valid drops a
  fill, with no fault. The fill bus belongs to the neighbouring L3, which
  codes and checks its own fills, and the slice neither reads nor codes
  its data.
- ``test_mode`` and ``scan_en``, which are static inputs in functional
  operation. A transient on either port at an edge can load scan data
  into every flop or disable the macros for that edge. They are held by
  the chip's test controller, and a transient on a chip-level pin lies
  outside the slice's single-upset model.
- The SEC-DED decoders of the replay record and the slot status, which
  both sequences share, and the decoder of each output queue, which feeds
  both copies of its port register. The directory decoders are built once
  in each pipeline copy, so a fault in one of them is a mismatch.
- The counters, the logs, the ``fault_ecc`` pulse and the register ring.

6. Replay
=========

6.1 State kept for recovery
---------------------------

A request holds a tracker entry from its acceptance and a replay slot from
the commit of its lookup. It is outstanding until its completion is sent,
which in this document always means the transfer at the completion port.
Its tracker entry blocks the set for that whole time, so a younger request
to the set can send no snoop before the older completion has left the
slice. The state kept for recovery is listed below.

================  ===========================  ==============================
Store             Content                      Written
================  ===========================  ==============================
replay slot       request, overwritten entry   once per request, at lookup
(4 macros,        codeword and its way, snoop  commit, and with zero data
184 bits)         targets, L3 request sent     at initialization
slot status       responses received,          at lookup commit (mark
(32 entries,      completion committed, mark,  copied), at each response
SEC-DED)          outstanding                  commit and by the mark test
                                               of a flush, cleared in the
                                               cycle after the completion
                                               is sent
ingress           each request and response    at its handshake, freed at
(per copy,        not yet committed, and its   its commit
SEC-DED)          mark
tracker (x2)      set, requester core and      at acceptance, freed one
                  transaction, pending         cycle after the completion
                  responses, slot state        is sent (three cycles in the
                                               checker)
================  ===========================  ==============================

Each queued completion carries its slot number inside the slice. When the
completion is sent, that slot number frees the tracker entry in both
copies and clears the slot-status entry, which then holds all-zero data
coded at that slot number and the slot's inverted status epoch. The clear
takes the slot number from the sent register of the completion port,
which is loaded from port register copy A when the transfer is taken.
Since release 1.4 a second sent flag and slot field are loaded from copy
B, and the two pairs are compared in every cycle like the port register
copies (section 5.2), so an upset of the sent flag or of the slot number
is fatal with cause bit 5 at the second edge. The clear and the tracker
free of that cycle still act on the first pair. The snoop and L3 ports
have a second sent flag as well, because their sent flags return the
credits of both copies.

The replay macros are written by initialization and at lookup commits and
read only during a replay, so they do not see two accesses in one cycle.
Each 46-bit word is coded at its slot, at the index of its macro and at
the slot's record epoch, and each slot-status entry at its slot and the
slot's status epoch (section 2.2). Each lookup commit inverts the record
epoch of its slot, and each cycle that writes a slot-status entry inverts
that slot's status epoch once, so a record or status word that a lost
write left behind is of the previous epoch. The slot layout, with the
check bits of each word, is in the microarchitecture document.

6.2 Replay sequence
-------------------

On a mismatch the event in compare and all younger events are discarded,
and the credits that they took are returned. The mismatch is registered as
a flush in the next cycle. ``req_ready`` and ``srsp_ready`` fall in the
flush cycle, and ``fault_replay`` rises in the cycle after it. Outputs
that committed earlier still leave. The replay then runs the steps below.

1. Both trackers and all other per-copy state return to their reset
   values. Each credit counter is set to the number of words held in its
   channel.
2. The slots are visited in slot-number order, 0 to 31, one per frame.
   Each outstanding slot is replayed as an event through both copies. The
   event reads its set, takes the slot's saved codeword in place of its
   recorded way, recomputes the decision and commits it like a new lookup,
   but sends nothing. It keeps its slot number, because the snoops already
   sent carry it. Its tracker entry waits only for the responses that the
   slot status does not show as received.
3. The ingress presents the discarded requests and responses again, ahead
   of any new transfer.

The restore is therefore compared like any other directory write. Slots
are replayed in slot-number order rather than in acceptance order, so the
sequencer needs no record of the acceptance order. The order cannot be
seen at the ports. Set conflicts allow one outstanding request per set,
each slot replay uses the way that its record saved, and slot replays send
nothing, so the slots are independent and their order only has to be the
same in both copies.

A completion that is sent while its slot still waits to be replayed
cancels that slot's event, so the set is not blocked again for a
completion that has already left.

A slot event takes no snoop or L3 credit. It takes a completion credit
only when its completion has not yet committed, and the completion queue
always has that credit because it holds one completion per tracker entry.
The replay therefore never waits for an output channel. ``fault_replay``
stays high for 73 cycles after a request-lane mismatch, and for 72 or 73
cycles after a response-lane mismatch, depending on the cycle of the
frame in which its flush falls. The last 9 of these cycles are for the
last slot event to commit, and the others visit the 32 slots. The limit
checked by the testbench is 110 cycles from the mismatch to the fall of
``fault_replay``. A mismatch during a replay starts the sequence again
from step 1.

When the replay ends ``fault_replay`` falls, and the discarded events are
presented again. They wait for the end of the replay because their hazard
checks and response counts need the restored tracker entries. Requests are
presented in arrival order, so the request that was in the request
register at the mismatch goes back behind the discarded requests, which
arrived before it. Responses are presented in their own order on the
response lane, which never stalls, and do not wait for the requests. Each
ready signal returns once the discarded events of its own port have been
presented again (interface document, section 6). ``srsp_ready`` therefore
never waits for a request presented again, which can itself be blocked by
a slot that waits for a response.

The round-robin victim pointer is per-copy state. It returns to its reset
value at the flush (step 1) and then advances at each slot replay that
evicts (interface document, section 5). Only later victim choices change,
because each replayed slot uses the way that it recorded.

6.3 Order against outputs already sent
--------------------------------------

Outputs are loaded only at commit, and committed outputs are never
withdrawn. A replay adds nothing to the output queues. On each channel,
outputs therefore leave in commit order, and the outputs of events issued
after the replay follow all earlier ones. The table below gives the
outcome for each kind of work that a mismatch can find already done.

==============================  ==============================================
Work already done               Outcome
==============================  ==============================================
snoop committed                 Leaves as queued. The slot replay does not
                                send it again, and the target's response is
                                taken after the replay and counted once.
snoop of a discarded event      Not sent. It is sent when the event commits
                                after the replay.
response committed              Kept in the slot status. The slot replay does
                                not wait for it again.
response taken, not committed   Kept in the ingress, issued after the replay
                                and counted once.
completion committed            Leaves. The slot is replayed only to block its
                                set again until the completion is sent, and
                                builds no second completion.
completion sent                 The request has retired and is not replayed.
completion of a discarded       Not sent. It is built again when the event
event                           commits after the replay.
L3 request committed            Leaves. The slot records it, and the replay
                                sends no second L3 request.
directory write committed       The slot replay restores the saved codeword
                                and writes the same result again.
==============================  ==============================================

6.4 Marks and escalation
------------------------

Each request carries one mark. Before its lookup commits, the mark is kept
with the request in the ingress. At lookup commit it is copied into the
slot status, and from then on a mismatch on a response to that slot or on
a replay of that slot tests and sets the slot's mark. A response whose
slot holds no outstanding request is marked in the ingress, like a request
before its lookup. A mismatch on an event whose mark is already set raises
``fault_fatal``.

A mismatch that is not fatal sets one mark, and there are 32 slots and one
oldest ingress event to mark, so a run of 33 replays with no ingress event
committed between them is also fatal. The bound on consecutive rollbacks
and the escalation when it is reached follow the paper on multilayer
hardening of a RISC-V system-on-chip by checkpoint and rollback, sections
II and III.

7. Protocol
===========

The directory keeps each line as Invalid, Shared or Owned and has no
transient states in the macros, because the tracker blocks the set while
a request is outstanding. The requests are ReadShared, ReadUnique,
CleanUnique, WriteBack and Evict. The snoops are SnpShared and SnpInv,
each optionally asking the owner to forward the line to the requester.
Line data comes from the L3 or a forwarding core and does not pass through
the slice. The decision for each request and entry is given in the
interface document, section 5.

A miss in a set without an invalid way evicts the way at the round-robin
pointer and invalidates its holders with SnpInv. The victim way is
recorded in the slot, and the set stays blocked until all responses have
been received and the completion has been sent.

Forward progress rests on three rules. Cores answer snoops independently
of their own outstanding requests and follow the other core rules of the
interface document, section 3.2. The slice accepts snoop responses
independently of its outputs, except during a replay, and after a replay
independently of the requests presented again. The interconnect keeps
the order of completions and snoops given in the interface document,
section 6.

The protocol is model-checked before its RTL is written, in two Murphi
models at the smallest size at which requests collide. The message model
treats any message that a state does not expect as an error. The pipeline
model runs the request and response lanes cycle by cycle with the tracker,
the replay slots, the slot-status array and the stalls of section 4.4.
Both check ownership, data, order and deadlock. Their results and the
parts that they leave out are in the protocol models document.

The models found the six problems below. Each is closed by a rule of the
design, and the table gives where the rule is stated and the directed case
of ``tests/cases/protocol_cases.txt`` that tests it.

====  ============================================  ================  ====
ID    Counterexample                                Rule              Case
====  ============================================  ================  ====
P1    a snoop overtook the target's own earlier     section 6.1,      M1
      completion                                    interface
                                                    section 6
P2    a unique line forwarded by a dirty owner was  interface         M2
      installed clean and its data was lost         section 3.2
P3    an owner forwarded a line whose data had not  interface         M3
      yet arrived                                   section 3.2
P4    a core that held a snoop behind its own       interface         M4
      waiting request deadlocked with the slice     section 3.2
P5    a replay queued a second time a completion    sections 6.2      R1
      that was queued but not yet sent              and 6.3
P6    a request presented again after a replay      section 6.2       R2
      waited for a response that the closed
      response port could not take
====  ============================================  ================  ====

The model writer also decided the points below, which the models then
confirmed.

- A core finishes writing a dirty line to the L3 before it sends the
  WriteBack or the snoop response that reports the write-back (interface
  document, section 3.2).
- The request in the request register at a mismatch goes back behind the
  discarded requests (section 6.2, case R3).
- A WriteBack that meets SnpSharedFwd leaves the writer in the sharer
  vector without a copy (interface document, section 6, case M6).
- The decisions for a read or CleanUnique by the recorded owner are kept
  for faulty cores (interface document, section 5, case M10).
- A slot replay repeats the victim, targets and L3 request of its first
  lookup (sections 6.2 and 6.3).

The RTL departs from the pipeline model in two points that the model does
not check. Slots are replayed in slot-number order instead of commit
order, and the response port opens once the discarded responses have been
presented again instead of when the slot replays end. Section 6.2 gives
why neither changes a result, and the design review works the second
through the counterexample of P6.

8. Clocks and resets
====================

8.1 Clocks
----------

The slice has two asynchronous clocks, listed below. It comes in two
speed grades of one RTL, which differ only in the period of ``clk`` and
in the port budgets that scale with it (section 13.3): 850 MHz and 950
MHz, both in release 1.6.

============  ==========  ==========  ===========  =============================
Clock         850 MHz     950 MHz     Shift        Domain
============  ==========  ==========  ===========  =============================
``clk``       1.176 ns    1.0526 ns   10 ns        everything but the ring node
``ring_clk``  10 ns       10 ns       10 ns        ring node
============  ==========  ==========  ===========  =============================

Register accesses cross between the domains by a four-phase request and
acknowledge handshake through ``sync_2ff``, and the address and data are
held stable while they cross. No other signal crosses. Timing uses 35 ps
of setup and 8 ps of hold uncertainty in both modes, and an OCV derate of
5% on cells and nets and 10% on the macros. The macros have only a typical
view, so timing figures on paths into or out of them are estimates.

8.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through two
``reset_sync`` instances of two flops on its clock, and the domain's reset
is the AND of the two, built from a kit cell. An upset in one synchronizer
therefore resets nothing, where a single synchronizer would reset the
domain for one cycle, clear the fatal state and empty the directory. All
other flops have synchronous resets, because ASAP7 has no scan flop with
an asynchronous reset. Each reset must therefore be held low for at least
4 cycles of its clock with the clock running.

The synchronizers are listed below.

==========  ======================  ========================  =================
Domain      First                   Second                    AND
==========  ======================  ========================  =================
``clk``     ``u_rst_sync``          ``u_rst_sync_b``          ``u_rst_and``
ring node   ``u_ring_rst_sync``     ``u_ring_rst_sync_b``     ``u_ring_rst_and``
==========  ======================  ========================  =================

After ``rst_n`` rises, the first flop of either synchronizer can resolve
one cycle later than the other's, and the AND then releases the reset with
the earlier one. The release is therefore never later than with one
synchronizer and at most one cycle earlier. It is still synchronous,
because both inputs of the AND are flops on the same clock, and only the
AND reads the synchronizers. In test mode both bypasses pass the pin, so
the AND follows ``rst_n`` directly.

The fill-bus stages have no reset and pass data whenever ``clk`` runs, so
a reset of the slice does not disturb the neighbour's traffic. They are
emptied by the neighbour's reset, which holds ``fill_in_valid`` low for
at least two cycles.

8.3 Reset of the clk domain alone
---------------------------------

The ready, valid and fault outputs are gated by the reset, which is
asserted asynchronously. They are therefore low from the first cycle in
which ``rst_n`` is low, without waiting for a ``clk`` edge, and stay low
while it is held. The ring node keeps forwarding frames and answers
accesses to this node's registers with ``error``.

After release, ``dir_init`` writes an Invalid entry coded at each macro's
own set and way (section 2.5) to one row of all directory macros per
cycle, for 256 cycles, while both ready signals stay low. The same cycles
write every row of the replay macros with a word of epoch 0, because the
macros keep the records of the requests served before the reset while
every record epoch returns to 0. Register accesses are answered with
``error`` until initialization is done, and for up to three ``ring_clk``
cycles after it, while the ring node synchronizes the end of
initialization. ``STATUS`` bit 0 reads as one once initialization is
done. ``req_ready`` then rises in the first cycle that ends on a write
edge, and ``srsp_ready`` rises in the same cycle. The registers,
counters, logs, ``INJECT`` and the epochs return to zero, and every
slot-status entry is written at reset with all-zero data at its own slot
and epoch 0.

An empty directory forgets the lines that the L2 caches still hold. A
reset of the ``clk`` domain alone is therefore allowed only while no L2
cache holds a line of this slice and no snoop response to it is pending
(interface document, section 7). A response that arrives afterwards for a
slot with no outstanding request is dropped and counted in ``DROPPED``.

8.4 Reset of the ring_clk domain alone
--------------------------------------

While ``ring_rst_n`` is low the node forwards nothing, so frames that
arrive are lost. ``ring_out_valid`` is low from the first ``ring_clk``
edge at which ``ring_rst_n`` is low. The directory
keeps working. An access already passed to the ``clk`` domain completes
there, a write included, and its response is dropped. After release the
node starts no access until it sees the acknowledge low, because the
``clk`` side may still be ending the last handshake. The node takes frames
from the third ``ring_clk`` edge after ``ring_rst_n`` rises.

9. Modes and scan
=================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, ``test_mode`` and ``scan_en`` are high, the clock gates are open
and the macros are disabled. Full scan puts each flop on one of 16
chains, as planned below.

=======  ============  ==========
Chains   Clock         Flops each
=======  ============  ==========
0 to 14  ``clk``       about 900
15       ``ring_clk``  about 100
=======  ============  ==========

Every flop is on a chain except the eight flops of the reset
synchronizers (section 8.2). The spare flops of the layout, which a
later metal-only fix may take, are scan flops on the chains as well,
with their data input tied low (floorplan document, section 7). No chain crosses a clock domain, and no
chain ends on the first flop of a synchronizer. The chains are stitched
by location after the first global placement, and ``scan_out`` is driven
low in the RTL until then. The scan ports have a budget of 3 ns at the
10 ns shift period.

Clock gates from the approved list gate the fill-bus data, the read
capture registers, the tracker and slot registers and the queue entries.

10. Fatal state
===============

The slice enters the fatal state on any of the causes below, which are
recorded in ``FATAL_CAUSE`` (interface document, section 4.3).

- a mismatch on an event whose mark is set
- 33 replays in a row with no ingress event committed
- an uncorrectable word in the directory, the replay buffer or the
  slot-status array, or a lookup commit and a clear of one slot in the
  same cycle (section 2.5)
- a difference between the copies of a port register, or an
  uncorrectable queue or retained word
- a difference between the comparator and its twin, between the replay
  sequence and its twin, between either fatal flag and the causes,
  between the initialization controller and its twin, or between the
  quiesce bit and its twin
- a difference between the two fatal flags

The fatal state is held in two flags, A and B, each the register
``flag_q`` of its own ``dir_fatal_flag`` instance (``u_replay.u_fatal_a``
and ``u_replay.u_fatal_b``), whose outputs are ``fatal_a_q`` and
``fatal_b_q`` in ``dir_replay``. Each is set by a new cause, by the
recorded causes or by the other flag, and only ``rst_n`` clears them. Each
instance reduces the cause bits itself, and synthesis keeps both
instances, so the two flags share no gate of their next state and the
netlist must hold both registers. The
fatal net of the slice and ``fault_fatal`` are the OR of both flags. Once
``fault_fatal`` has risen, an upset of either flag can therefore neither
lower it nor open a cycle in which an event commits. A flag that is set
while the other is not is recorded at the next edge, as ``FATAL_CAUSE``
bit 7 for flag A and bit 8 for flag B, and the other flag is set again at
the same edge. The flag that differs from the recorded causes also adds
cause bit 6 through the twin check of section 5.4. A flag cleared in the
fatal state therefore leaves cause bits 6 and 8 (flag A cleared) or 6 and
7 (flag B cleared) beside the original cause.

``fault_fatal`` rises and stays high until ``rst_n``. The slice then
accepts no request or response, commits nothing, writes no macro and loads
no new output. The one exception is an initialization already running
when the fatal state begins, which writes its remaining rows (section
5.5). A transfer already presented on an output port still
completes, and the outputs still queued behind it are dropped. A replay in
progress stops and ``fault_replay`` falls. The fill bus and the register
ring keep working, so ``STATUS``, the counters and the logs can be read.
The directory no longer matches the caches, so leaving the fatal state
takes a reset under the rule of section 8.3.

11. Fault injection
===================

The ``INJECT`` register (interface document, section 4.4) reaches each
recovery path from the ports. The outcome expected from each bit is given
below.

====  ============================================  ========================
Bit   Outcome                                       Run
====  ============================================  ========================
0     one replay, all requests complete             replay
1     fatal with cause bit 0 after at most two      fatal
      replays
2     corrected error, ``fault_ecc`` pulse,         ecc
      ``ECC_LOG`` written
3     fatal with cause bit 2 when the entry is      ecc
      next read
4     fatal with cause bit 0 on the second          fatal
      mismatch of the blocked request
5     one replay, no live slot lost                 replay
6     fatal with cause bit 5                        cases
7     one replay, the response counted once         replay
8     one replay, the request neither skipped nor   replay
      repeated, whether it was accepted or blocked
9     one replay, the request neither skipped nor   replay
      repeated
10    fatal with cause bit 6, no other cause bit    fatal
11    fatal with cause bit 6 during the replay,     fatal
      no other cause bit
====  ============================================  ========================

Bits 0, 1, 4, 5 and 7 change the checker's result where it enters the
comparator, not the state inside the checker copy. They therefore test
the compare, the flush and the replay, but not how a fault spreads
through the state of one copy. Bits 2 and 3 act on the directory write
data at the commit, and bit 6 on one copy of the snoop port register.
Bits 8 and 9 act inside the ingress, so the wrong advance spreads through
the retained events of one or both copies before the compare finds it.
They wait for a request that carries no mark, because a mismatch on a
marked request is fatal. Bits 10 and 11 act on the twins of section 5.4
alone. The first comparator and the first sequence go on as without them,
and the twin check stops the slice. The other terms of the twin check have
no injection and are tested by forced upsets in simulation, one case for
each term.

12. Floorplan
=============

The outline is a rectangle of 1.6 to 1, wider east to west, fixed at RTL
freeze. The directory macros stand in two rows along the north edge, half 0
above half 1, one column per way. All pins of a macro are on one long
side, so the columns are paired face to face around a pin channel of about
8 um that holds the R0 capture flops and the half multiplexer. A central
channel of about 20 um holds the four replay macros, the ring node, the L3
queue and the routes to the north pins. The macros block M1 to M4 only,
and signals can cross them on M5 to M7.

The fill bus runs west to east in a band below the macro rows, on M6, with
stage A at the west end and stage B at the east end. The band carries a
partial placement blockage so that the bus and the north-south wires cross
on separate layers. The leader copy is placed in a region in the
south-west and the checker copy in the south-east, with the ingress,
comparator, replay control and queues between them next to the south pins.

The power grid has rails on M1 and M2 and vertical straps on M9, which are
the block's supply pins, joined to the rails and to the macros' M4 pins by
via stacks. Each macro column and pin channel has a VDD and VSS strap on
M9. The plan's M8 straps are left out, for the reasons given in the
floorplan document (*Mbarara-DIR directory slice: floorplan*, section 6). Signals and clocks route on M1 to M7. The
``clk`` tree has its root at the south pin and balances the flops and the
macro clock pins, and the ``ring_clk`` tree stays in the central channel.
The floorplan document gives halos, orientations and regions.

13. Budgets
===========

13.1 Area and core size
-----------------------

The macro areas follow from the ASAP7 macro views, as below.

==================  =====  ===============  ===========
Macro               Count  Size (um)        Area (um2)
==================  =====  ===============  ===========
``fakeram_256x64``  16     16.72 x 42.00    11,235.84
``fakeram_32x46``   4      6.08 x 11.20     272.38
total               20                      11,508.22
==================  =====  ===============  ===========

The standard cells are estimated at about 7,000 um2 for 48,000 cells. The
core is sized so that cells and macros fill 52% of it::

    core area = (7,000 + 11,508) / 0.52  = 35,593 um2
    width     = sqrt(1.6 x 35,593)       = 238.6 um
    height    = width / 1.6              = 149.1 um

The core is therefore about 240 by 150 um. Each 1,000 um2 of cells beyond
the estimate adds 1,923 um2 of core. The outline is recomputed from the
synthesized area and then frozen at RTL freeze.

``WAYS`` moves the macro area as shown below.

======  ======  ===============  =================
WAYS    Macros  Macro area um2   Core at 7,000 um2
======  ======  ===============  =================
6       16      8,699            30,191 um2
8       20      11,508           35,593 um2
10      24      14,317           40,994 um2
======  ======  ===============  =================

With 8 ways the macro block is 4 x (2 x 16.72 + 8) + 20 = 185.8 um wide
and 2 x 42 = 84 um high. This leaves a south strip of about 240 by 64 um
for the fill-bus band and both copies. The 288 bus wires take 18.4 um of
M6 at its 64 nm pitch, or 36.9 um on alternate tracks.

13.2 Pins per edge
------------------

The signal pins per edge are counted below. Supply pins are the M9 straps
and are not counted.

=====  ==========================================  =====  ======  =========
Edge   Interfaces                                  Pins   Length  Per pin
=====  ==========================================  =====  ======  =========
south  request 82, response 26, completion 34,     210    240 um  1.14 um
       snoop 66, ``clk``, ``rst_n``
north  L3 66, faults 3, ring 105, test 34          208    240 um  1.15 um
west   fill bus in                                 289    150 um  0.52 um
east   fill bus out                                289    150 um  0.52 um
total                                              996
=====  ==========================================  =====  ======  =========

Even the west and east edges give each pin more than ten routing tracks of
48 nm pitch. On the north edge the pins lie above the macro rows, and their
wires reach the logic on M5 to M7 over the macros or through the central
channel.

13.3 Port timing
----------------

Each input goes first to a register, and each output comes from a
register. The external delays (interface document, section 2) leave the
internal budgets below, counted as the period less the external delay and
the setup uncertainty.

================================  ===========  ===========  ===========  ===========
Ports                             External,    Internal,    External,    Internal,
                                  850 MHz      850 MHz      950 MHz      950 MHz
================================  ===========  ===========  ===========  ===========
``req_*``, ``srsp_*``             530 ps       611 ps       475 ps       543 ps
``cmp_*``, ``snp_*``              530 ps       611 ps       475 ps       543 ps
``l3_*``                          640 ps       501 ps       573 ps       445 ps
``fill_*``, ``fault_*``           590 ps       551 ps       529 ps       489 ps
``ring_*`` (10 ns)                4 ns         5.965 ns     4 ns         5.965 ns
``scan_*`` in ``shift`` (10 ns)   3 ns         6.965 ns     3 ns         6.965 ns
================================  ===========  ===========  ===========  ===========

The chip budgets each interface as a share of the main clock period, so
the 950 MHz external delays are those of 850 MHz scaled by 1.0526/1.176
and rounded up to the next picosecond.

The budgets count from the mean clock arrival at the registers, so the
skew between port registers comes out of the internal budget. The minimum
external delay is zero, and hold at each input register is met at the fast
corner (FF, 0.77 V, 0 C) with the 8 ps hold uncertainty. The fill bus gets
a full cycle, less 35 ps, for the crossing from stage A to stage B.

13.4 Stage timing
-----------------

The stage budgets at the slow corner (SS, 0.63 V, 100 C) are listed below
with the plan's estimates. A register-to-register stage has 1,141 ps less
the setup time of its capture flop.

==============  ====================================  ========  ==========
Stage           Path                                  Target    Estimate
==============  ====================================  ========  ==========
hazard check    RQ set against 32 tracker entries     1 cycle   750 ps
EC              R0 clock-to-output, 64-bit syndrome   706 ps    720 ps
                and correction
TC              tag compare and protocol decision     1 cycle   650 ps
commit          compare of about 300 bits to the      1,000 ps  850 to
                macro enables                                   950 ps
twin check      commit strobes of both comparators,   1 cycle   950 to
                strobe compare and OR of 15 terms               1,050 ps
                to the twin-check register
==============  ====================================  ========  ==========

The EC estimate is 14 ps over its target of 60% of the period, and the
commit path has 50 to 150 ps of margin. The twin check ends in a register
with no macro setup, so it has about the margin of the commit path. The
twin comparator is placed beside the first, because both read the same
552 result bits. Both are checked at the first
placement. Measured figures are kept in the README and the run records.

13.5 Power and IR drop
----------------------

The macro powers used for the IR-drop analysis are 1.5 mW per directory
macro and 0.6 mW per replay macro at 850 MHz. Macro power scales with the
access rate, so the 950 MHz grade takes 1.68 mW and 0.68 mW. Their
currents at the slow corner's 0.63 V are given below.

================  =====  ========  ========  ========  ========
Load              Count  850 MHz   Current   950 MHz   Current
================  =====  ========  ========  ========  ========
directory macros  16     24.0 mW   38.1 mA   26.9 mW   42.7 mA
replay macros     4      2.4 mW    3.8 mA    2.7 mW    4.3 mA
total                    26.4 mW   41.9 mA   29.6 mW   47.0 mA
================  =====  ========  ========  ========  ========

Each column of two directory macros draws 3.0 mW (4.8 mA) from its
M9 strap pair at 850 MHz and 3.4 mW (5.3 mA) at 950 MHz. The static drop must stay within 3% of the supply on each
rail, which is 18.9 mV at 0.63 V and 21.0 mV at 0.7 V. The standard-cell
power is taken from the activity of the workload run, so it is known only
after the first routed netlist. The 3% covers the slice's grid from its
supply pins to the cell rails. The chip's grid above those pins has a separate
share of the chip's limit, since the drops add.

13.6 Performance
----------------

The performance figures below are measured by the testbench. Its
workload run first runs a mix of requests and write-backs, which gives
the activity for power. A burst of ReadUnique requests to 64 lines shared
by seven cores then checks that ``srsp_ready`` stays high while responses
wait. Last, ``req_valid`` is held high with requests to the 512 sets in
turn and each snoop response presented 0 to 2 cycles after its snoop. The
first window (2,048 requests) alternates passes of ReadShared of an owned
line and ReadUnique of the same line, now shared by two, which gives 1.5
responses per request. The second window (2,000 requests) sends ReadUnique
to lines shared by two cores, two responses per request, and gives
``accepts_per_kcycle``, with the responses per request measured in the
same window printed beside it (``snoop_responses_per_request``). The run
fails below 500 accepts per kcycle in either window or in the mix, and
below 1.95 responses per request in the second window.

=========================  ===================================  ==========
Figure                     Condition                            Limit
=========================  ===================================  ==========
``accepts_per_kcycle``     no set conflicts, two snoop          >= 500
                           responses per request on average
``first_output_cycles``    from the request handshake, no       <= 10
                           contention (planned 9)
replay length              mismatch to the fall of              <= 110
                           ``fault_replay``, outputs blocked    cycles
hazard decision            handshake to acceptance              1 edge
fill bus                   ``fill_in`` sample to ``fill_out``   2 cycles
                           sample
=========================  ===================================  ==========

13.7 Closure plan of the 950 MHz grade
--------------------------------------

The 950 MHz grade shortens the period by 123.4 ps and keeps the RTL, the
outline, the pins, the macros and the M9 straps of release 1.4.
Placement, clock trees and routing are new. Release 1.4's routed layout,
timed at 950 MHz on its extracted parasitics (``signoff run
signoff/dir_slice_950.toml --only slack -D
layout=build/releases/release-1.4``), misses setup at SS by 38.6 ps at
221 endpoints (TNS -3.30 ns), and meets hold. ``scripts/path_classes.tcl``
sorts its paths by class as below. Depth counts the cells between the
launching and the capturing register.

=====================================  =========  =========  =====  ==========================
Class                                  Endpoints  Worst      Depth  Worst path
                                       missing
=====================================  =========  =========  =====  ==========================
ingress reload into a request port     35         -37.9 ps   21     ``u_ingress.u_req_lead``
register                                                            issue to port data
EC stage                               6          -25.9 ps   17     ``u_check`` B to C
                                                                    syndrome
TC stage                               0          +31.1 ps   19     ``u_lead`` C to D
OB stage (message and its code)        3          -38.6 ps   19     ``u_lead`` D to E result
output queue read into a port          149        -35.5 ps   17     ``u_outq.u_l3`` head to
register                                                            port data
slot-status write                      22         -15.0 ps   24     ``u_compare`` slot to
                                                                    status
replay macro read                      1          -11.9 ps   15     replay macro to twin
                                                                    sequence
event counters (32-bit increment)      3          -22.3 ps   28     ``u_regs`` count carry
other                                  1          -6.6 ps    20     reload issue to the
                                                                    replay's uncorrectable
                                                                    flag
port inputs                            0          +21.9 ps   11     ``cmp_ready`` to a queue
                                                                    clock gate
port outputs                           0          +87.3 ps   8      reset synchronizer to
                                                                    ``l3_valid``
fill bus                               0          over 200   -      -
                                                  ps
=====================================  =========  =========  =====  ==========================

The failing paths share one make-up. Their logic is long chains of
two-input XOR and XNOR gates (the check trees of the coded words and the
code of the outgoing message, up to 12 in series in the OB stage) and
full adders in the EC syndrome, at 45 to 105 ps a gate in RVT and LVT.
Ahead of them a select of high fan-out (reload issue, queue head) passes
two buffers at 50 to 65 ps each. Release 1.4 used SLVT for only 5.6% of
its cells, so speed is left in the cell choice, and wire is a small part
of each path.

The plan closes each class by the means below, in this order, and judges
each step at placement and global route before routing.

==========================  =====================================================
Means                       Use
==========================  =====================================================
synthesis at 1.0526 ns      The synthesis constraints carry the new period, so
                            the check trees and the message code are built
                            for it. No RTL change is planned.
SLVT on the critical cones  Repair swaps the gates of the failing cones to SLVT.
                            The list has no SLVT flop, latch or clock gate, so
                            registers stay RVT or LVT. The cones hold a few
                            thousand cells, well inside the cap of 35%, which
                            the cell check holds.
sizing                      Repair sizes the selects' drivers and splits their
                            fan-out, with the setup margin of 40 ps on
                            estimates that gave release 1.4 +58 ps at global
                            route and +85 ps at sign-off.
placement                   The regions of the two copies, the ring and the
                            fill bus stay. The queue heads and reload selects
                            sit in their regions beside the port registers
                            that they feed, so no new region is planned.
clock latency               Port registers stay on their own leaves within 12
                            ps of the mean (port skew bar 52.6 ps). Useful
                            skew on launching registers is held back for a
                            second attempt, since it costs hold margin at FF.
==========================  =====================================================

If the first attempt leaves misses, the run record names the class and
the next means. If three different attempts miss 950 MHz, the miss stays
listed with its best figure.

The first attempt met the grade with synthesis at the new period and
the flow's repair alone: +77.5 ps of setup at SS and +12.0 ps of hold at
FF at sign-off in release 1.5, and an SLVT share of 9.6% (release 1.4:
5.6%). Useful skew and an RTL change were not needed. Release 1.6, with
the larger response stores, met it again in its first layout with
+69.8 ps and +11.0 ps and an SLVT share of 10.1%.

14. References
==============

The two reference documents below are cited by title and section.

- *A Temporally Staggered Dual-Core Lockstep RV32I SoC with Custom-ISA
  Sensor Arbitration and Deterministic 3-Cycle Rollback for Brake-by-Wire
  Systems*. The abstract gives the staggered checker copy, the comparator
  that blocks outputs when the copies diverge, and the escalation to a
  permanent safe state when a fault persists.
- The paper on multilayer hardening of a RISC-V system-on-chip by
  checkpoint and rollback (its copy carries no title line). Section II gives rollback to saved state with a bounded rollback depth,
  and section III the escalation when that depth is reached.
