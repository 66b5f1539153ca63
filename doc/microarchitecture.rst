.. ----------------------------------------------------------------------
.. microarchitecture.rst  lockstep core of the directory slice
.. ----------------------------------------------------------------------

==================================================
Mbarara-DIR directory slice: microarchitecture
==================================================

1. Design
=========

The core of ``dir_slice`` is one lookup-and-update pipeline built twice.
The leader ``u_lead`` and the checker ``u_check`` are instances of the
same module ``dir_pipe`` with the same parameters. The checker receives
every input of the leader two cycles late through ``dir_lag``, so both
copies make every decision from the same inputs at the same point of
their own time. The comparator ``dir_compare`` checks the two results of
each event, and only a matching result is committed. Nothing is written
to the directory, the replay buffer, the slot-status array or an output
queue before that commit.

Each copy has a request lane, which takes one request or slot replay per
two-cycle frame, and a response lane, which takes one snoop response per
cycle. Both lanes commit seven edges after the event enters the lane, so
commits happen in the order in which events entered. A mismatch discards
the event in compare and every younger one, returns both copies to reset
and starts a replay from the slot records (section 8).

The units of the core are listed below, with their cell counts after
synthesis at ``WAYS`` = 8 (section 12).

=====================  =========================================================
Module                 Function
=====================  =========================================================
``dir_ingress``        frame flops, request and response port registers of both
                       copies, retention of every event until it commits,
                       handshake check, injection into acceptance and advance
``dir_retain``         one copy of a port register and its retained words (8
                       requests or 16 responses)
``dir_pipe``           one copy: hazard check, request lane, response lane,
                       output credits
``dir_tracker``        32 tracker entries of one copy
``dir_lag``            C0 and the two-cycle delay to the checker and comparator
``dir_compare``        compare, commit strobes, flush, fault injection; a
                       second, kept instance is the twin comparator
``dir_replay``         replay macros, slot-status array, replay sequence, twin
                       checks, fatal state, error events
``dir_replay_seq``     twin of the replay sequence state, kept apart in
                       synthesis
``dir_fatal_flag``     one fatal flag with its own next-state logic, kept
                       apart in synthesis, twice in ``dir_replay``
``dir_array``          directory macros, R0 capture, write port
``dir_outq``           message assembly and the three output channels
``dir_channel``        one output queue with duplicated pointers and port
                       register
``dir_port_reg``       one kept copy of a duplicated register
``dir_init``           row count of the directory initialization after reset
``dir_init_twin``      compared twin of ``dir_init``
``dir_secded_enc``     systematic SEC-DED encoder of any width, with an
                       address term
``dir_secded_dec``     systematic SEC-DED decoder and corrector of any width,
                       with an expected address term
``dir_secded_addr``    address term of a store from its address columns
``dir_entry_address``  address term of a directory entry from its set and way
=====================  =========================================================

2. Frames and pipeline timing
=============================

The frame flop in ``dir_ingress`` toggles on every edge after reset. It
is high in cycles that end on a write edge. ``req_ready`` is loaded only
for those cycles, the request lane presents an event only in the cycles
that end on a read edge, and the directory macros see reads on read
edges and writes on write edges. The replay buffer is read on read edges
and written on write edges in the same way.

The table below gives the edges of one request, counted from its
handshake H and its acceptance A. The checker does the same work two
edges later.

========  ==========  ==================================================
Edge      Register    Leader work before the edge
========  ==========  ==================================================
H         RQ          handshake into both port registers
A = H+1   RD (a\_)    hazard, full and credit checks on RQ, macro read
                      launched from RQ, tracker entry allocated
A+1       R0, b\_     read data captured in R0 beside each way
A+2       EC (c\_)    syndrome and correction of all ways, restore of a
                      slot's saved codeword
A+3       TC (d\_)    tag compare, hit way, victim way, entry of the
                      chosen way
A+4       OB (e\_)    protocol decision, new entry and old entry coded,
                      messages and record fields
A+5       lag 1       leader result in ``dir_lag``
A+6       lag 2       leader result beside the checker's OB register
A+7       commit      compare in the cycle before, then macro write,
                      replay record, slot status, queue or port register
A+8       port        first output taken when the port is ready
========  ==========  ==================================================

The first output therefore leaves at H+9. R0 loads at A+1 under a clock
gate opened by the read of the cycle before, and holds the read until the
next one. C0 in ``dir_lag`` loads at A+3 from R0, which at that edge still
holds the read of A+1. The tracker update that the plan places at commit
is made by each copy at its own A+7 from a short delay line, so a copy
needs no feedback from the comparator. A commit that does not happen
always comes with a flush, which resets the copy anyway.

The response lane registers its tracker decision at S1 = h+1, where h is
the response handshake, and delays the result through four registers to
h+5. The leader result then waits two cycles in ``dir_lag`` and commits at
h+8.

3. Stored word formats
======================

3.1 Directory entry
-------------------

Every SEC-DED code of the core is systematic. Data bit i sits at the i-th
Hamming position that is not a power of two, counting from position 3.
The check bits follow the data, and the overall parity is the top bit.
Without an address the all-zero word is a valid code word of all-zero
data. The directory, the replay record and the slot status add an address
term to the check bits, the XOR of the columns of the address bits that
are set, which is zero at address zero. The columns and the rule behind
them are given in the specification, section 2.2. The directory entry is
laid out as below.

=========  =============  ==================================================
Bits       Field          Content
=========  =============  ==================================================
[33:0]     tag            PA[51:18]
[36:34]    state          0 Invalid, 1 Shared, 2 Owned, other codes read as
                          Invalid and are never written
[44:37]    sharers        one bit per core, the owner's bit alone when Owned
[56:45]    address check  F = G x {way, set} of the entry's set and way
                          (specification, section 2.2)
[62:57]    check          Hamming check bits of the data, XOR the address
                          term of the set and way
[63]       parity         overall parity of bits [62:0]
=========  =============  ==================================================

The address of an entry is {way[3:0], set[8:0]}, with the set PA[17:9].
``dir_entry_address`` gives both the address term (``term``) and F
(``field``) of an address. An entry that becomes Invalid is written with
bits [44:0] zero and the address check of its set and way, coded at that set
and way, and initialization writes the same word (section 10).

3.2 Replay record
-----------------

A replay record is written at every lookup commit of a new request, into
the row of its slot in the four 32 by 46 macros. The record has 140 data
bits, padded with zeros to 156 and split into four words of 39 bits,
each coded as a (46,39) word. Word k holds record bits [39k+38:39k] and
sits in ``u_rec``\ k. Its address is {epoch, k[1:0], slot[4:0]}, where the
epoch is ``record_epoch`` of the slot after the inversion of the lookup
commit that writes the record. Bits [45:39] hold the check bits and parity
of the word at its own slot, macro and epoch. Initialization writes every
row with zero data at its own slot and macro and epoch 0 (section 10).
The record fields are listed below.

===========  ==========  ==================================================
Bits         Field       Content
===========  ==========  ==================================================
[2:0]        op          request opcode
[5:3]        core        requesting core
[15:6]       txn         transaction identifier
[61:16]      line        PA[51:6]
[125:62]     old word    the overwritten entry, corrected and coded again
[129:126]    way         the way written, which is the victim on a miss
[137:130]    targets     snoop targets sent
[138]        victim      the snoop was the victim's back-invalidate
[139]        L3          an L3 request was sent
[155:140]    zero        padding
===========  ==========  ==================================================

3.3 Slot status
---------------

The slot-status array holds 32 entries of 11 data bits in flops, each
coded as a (16,11) word at its slot and the slot's bit of
``status_epoch``, with bits [14:11] the check bits and bit [15] the
parity, and gated by its own clock gate. The fields are
listed below.

========  =============  ==================================================
Bits      Field          Content
========  =============  ==================================================
[7:0]     received       cores whose responses have committed
[8]       done           the completion has committed
[9]       mark           the request has been replayed after a mismatch
[10]      outstanding    the slot holds a request whose completion has not
                         been sent
========  =============  ==================================================

An entry is written at the lookup commit (outstanding, mark copied from
the ingress, done when the lookup itself builds the completion), at each
counted response commit, and by the mark test of a flush. It returns to
all-zero data in the cycle after its completion is taken at the ``cmp``
port, which retires the request. That clear is coded at ``sent_slot``,
the slot number of the completion, by the one term ``u_sent_address``, so
a clear that the slot decode steers into another entry is uncorrectable
there. Reset writes all-zero data coded at each entry's own index and
epoch 0. The lookup and response writes are coded at ``lookup_slot`` and
``answer_slot``, and the mark at the twin comparator's flush slot. When
two writes of one entry meet, the entry takes the first of the clear, the
lookup, the response and the mark.

The epochs ``record_epoch`` and ``status_epoch`` are 32-bit registers in
``dir_replay``, reset to zero. ``lookup_strobe``, the lookup commit
decoded by ``lookup_slot``, inverts the record epoch at a slot. The status
epoch of a slot inverts once in each cycle in which its entry is written,
by ``status_strobe``, the OR of ``lookup_strobe``, ``answer_strobe`` (the
counted response commit decoded by ``answer_slot``), ``clear_strobe``
(the sent completion decoded by ``sent_slot``) and ``mark_strobe`` (the
mark set by the flush, decoded by ``mark_slot``). Each strobe is decoded
apart from the entries' own enables, and is gated by its valid rather
than shifted from it, so an unknown slot field in simulation leaves the
epochs known. Every status write is coded at the inverted epoch of its
slot. For the mark, whose term comes from the read side
(``mark_term``, at the epoch of the twin comparator's flush slot), the
inversion adds the epoch column (``STATUS_EPOCH_COLUMN``) to the term.
``clear_collision``, a lookup commit and a clear of the same slot in one
cycle, joins the status failure as cause bit 4.

3.4 Retained events and queue words
-----------------------------------

The other coded stores are listed below. A single-bit error in any of
them is corrected where the word is read and pulses ``fault_ecc``.

=====================  ========  ==========================================
Store                  Code      Data
=====================  ========  ==========================================
retained request       (70,62)   ``req_data[61:0]``, coded from the port
                                 register one edge after the handshake
retained response      (14,8)    ``srsp_data[7:0]``
completion queue       (29,23)   ``cmp_data[17:0]`` and the slot
snoop queue            (72,64)   ``snp_data``
L3 request queue       (67,59)   ``l3_data[60:2]``
=====================  ========  ==========================================

4. Request lane
===============

4.1 Acceptance
--------------

In the cycle before a read edge the lane looks at the event presented by
the ingress. A new request is accepted when its set matches no busy
tracker entry, a tracker entry is free, each of the three output channels
has credit and quiesce is off. The lowest free entry becomes its slot. A
slot replay is always accepted and takes the slot that it names. A
blocked request stays in RQ and is presented again in the next frame. Its
blocked try still goes down both copies and is compared, because the
hazard decision is part of the result.

A concurrent assertion in ``dir_slice`` checks that a handshake is
followed one edge later by acceptance, or by a hazard, a full tracker, a
credit shortage, quiesce, a replay, the fatal state or a flush.

4.2 Credits
-----------

Each copy counts the credits that it has taken on each channel. A new
request takes one credit on every channel at acceptance, and its OB stage
gives back the snoop and L3 credits that its decision does not use. The
completion credit is held until the completion is taken at its port,
because every request produces exactly one completion. A slot replay
takes a completion credit only when its completion has not yet committed.
A credit returns when the port transfer happens, one cycle later for the
leader and three cycles later for the checker. The capacity of each
channel is its queue depth plus the port register, as listed below.

==========  ======  =========  =========
Channel     Queue   Credits    Counter
==========  ======  =========  =========
completion  32      33         6 bits
snoop       8       9          4 bits
L3 request  8       9          4 bits
==========  ======  =========  =========

A flush sets every counter of both copies to the number of words held in
the channel at that edge, which returns the credits of every discarded
event. The delayed credit returns in ``dir_lag`` are cleared by the same
flush, because the level already accounts for them.

4.3 EC and TC
-------------

EC decodes the ``WAYS`` words of R0, or of C0 in the checker. For a slot
replay the way that the record names is replaced by the saved codeword
before its decoder. The restore select is decoded one stage early, so the
EC path is R0, the 64-bit syndrome, the correction and the EC register.
The lowest way with an error gives the way and syndrome for
``ECC_LOG``.

Each decoder lane checks its word against the request's set and the
lane's way. The set term is formed from the RD register of the line
(``u_read_address``) and registered beside R0 as ``b_set_term``, six bits
in each copy. Lane w takes ``b_set_term`` XOR the constant column sum of
way w, so each Hamming row gains one registered input and no logic sits
between R0 and the syndrome beyond it. A wrong row, half or way gives an
uncorrectable word in the lane, which sets the uncorrectable bit of the
result. The checker forms its set term from its own line, two cycles
later, and decodes C0 with it.

TC compares the corrected address check of every lane with F of the line
of the C registers (``u_expected_address``) and the lane's way, a
constant of the lane (``g_field``). A difference in any lane is OR'ed into
``d_double``, the uncorrectable bit of the result, so the EC stage is
unchanged.

TC finds the hit way by tag compare on live entries (Shared or Owned).
The victim is the lowest non-live way, else the way at the round-robin
pointer of the copy. A slot replay takes the way of its record instead,
so it repeats a victim that the pointer chose before the replay. The
pointer advances on every eviction, including one made by a slot replay.
The hit, free and victim selects are one-hot, so the entry of the chosen
way comes out of one AND-OR level.

4.4 OB
------

OB applies the decision table of the interface document, section 5, to
the chosen entry. A read that misses takes the chosen way, and when that
way holds a live entry with holders it sends SnpInv to them with the
victim's line, whose set and slice bits equal the request's. OB codes
the new entry and codes the corrected old entry again for the record,
both at the request's set and the chosen way (``u_write_address``), and
both with F of that set and way in bits [56:45]. The D stage carries bits
[44:0] of the old entry only. The
old entry was read there, so a slot replay decodes the saved codeword
clean in the lane of its recorded way.

A slot replay recomputes everything but commits no message. Its tracker
entry takes the targets of its record and the received mask and done bit
of its slot status, so it waits only for what is still due.

5. Response lane
================

The response lane reads the tracker entry of the response's slot. A
response is counted when the entry is busy and waiting, the core is one
of its targets and the core has not answered yet. The lane then sets the
core's bit in the received mask at S1. The last expected response also
clears the waiting bit and builds the completion from the requester's
core and transaction and the grant and source that the lookup stored. A
response that is not counted is dropped, commits nothing but a
``DROPPED`` count and leaves the tracker as it was. The fields taken from
the tracker are forced to zero for a dropped response, so an unused entry
never reaches the comparator.

6. Tracker
==========

Each copy has 32 entries. The busy and waiting bits are in flops with a
synchronous reset. The other fields of an entry are behind one clock gate
per entry. The fields are listed below.

==========  =====  ===================================================
Field       Bits   Written
==========  =====  ===================================================
busy        1      set at acceptance, cleared when the completion is
                   taken at the port
waiting     1      set at the copy's own A+7 when snoops were sent,
                   cleared by the last response
set         9      at acceptance
core, txn   13     at acceptance
mark        1      at acceptance
targets     8      at A+7
received    8      at A+7, then by each counted response
grant       2      at A+7
source      2      at A+7
==========  =====  ===================================================

The set stays blocked until the completion has left the slice, so a
younger request to the set cannot send a snoop that overtakes the older
completion. The completion channel carries the slot with each word, and
the transfer at the port releases the entry in the leader one cycle later
and in the checker three cycles later. A release that meets a settle of
the same entry wins.

7. Comparator
=============

7.1 Results
-----------

The request-lane result of each copy is the 238-bit OB register, laid
out as below. Effects of a blocked event are zero.

===========  ==============  ==============================================
Bits         Field           Content
===========  ==============  ==============================================
[0]          valid           an event is present
[1]          replay          slot replay
[2]          accepted        hazard and credit decision
[7:3]        slot            allocated or replayed slot
[8]          mark            mark carried by the event
[9]          dir write       the directory is written
[13:10]      way             way written
[77:14]      new word        coded new entry
[78]         lookup          new request accepted, record and status written
[81:79]      op              request fields
[84:82]      core
[94:85]      txn
[140:95]     line
[204:141]    old word        coded old entry of the chosen way
[212:205]    targets         snoop targets
[213]        victim          back-invalidate of a victim
[214]        L3              L3 request sent
[215]        snoop           snoop sent
[217:216]    snoop op
[218]        completion      completion built at the lookup
[220:219]    grant
[222:221]    source
[223]        error
[224]        corrected       single-bit directory error in the read set
[225]        uncorrectable   uncorrectable directory word in the read set,
                             a double-bit error or a wrong address
[229:226]    error way
[236:230]    syndrome        overall parity and Hamming syndrome
[237]        advanced        the copy's ingress advanced past the event
===========  ==============  ==============================================

The response-lane result is 38 bits, laid out as below.

=========  ============  ===================================================
Bits       Field         Content
=========  ============  ===================================================
[0]        valid         a response is present
[5:1]      slot
[8:6]      core          responding core
[9]        busy          the slot held an outstanding request
[10]       counted       the response is counted, else dropped
[11]       last          the completion is built
[19:12]    received      new received mask
[20]       mark          mark of the slot
[23:21]    requester     completion core
[33:24]    txn
[35:34]    grant
[37:36]    source
=========  ============  ===================================================

7.2 Compare and commit
----------------------

In each cycle the comparator checks the leader's result from ``dir_lag``
against the checker's OB register, and likewise for the response lane.
Data bits are compared only when the leader's event is valid, and a
difference of the valid bits is itself a mismatch. The commit strobes
are the valid bit and the absence of a mismatch on either lane, of a
flush in progress, of the fatal state and of an uncorrectable directory
word. They drive the macro enables, the queue and port register loads,
the slot-status clock gates and the ingress pops. Write addresses and data
come from the registers of ``dir_lag``.

The twin comparator ``u_compare_twin`` reads the same results, fatal
state and injections. Its strobes, flush flags and, while a flush of that
kind is out, its flush fields are compared with the first comparator's
in ``dir_slice``, and the difference goes to the twin-check register in
``dir_replay``. The twin drives nothing else, so synthesis drops its
counter events and mismatch log.

The groups below are logged as a mask in ``MISMATCH_LOG`` bits [15:8].

=====  ===========================  ============================
Group  Content                      Result bits
=====  ===========================  ============================
0      control                      request [8:0], [237], and the
                                    checker's accepted bit against
                                    its advanced bit
1      directory write              request [77:9]
2      replay record                request [78], [204:141]
3      request fields               request [140:79]
4      snoop                        request [213:205], [217:215]
5      completion and L3 request    request [214], [223:218]
6      directory ECC                request [236:224]
7      response lane                all response bits
=====  ===========================  ============================

7.3 Fault injection
-------------------

The ``INJECT`` bits act at the points listed below. A one-shot bit acts
once and reports it on ``inject_done`` from a register, which also keeps
it from acting twice before the register unit clears it.

=====  =========================================================
Bit    Point of action
=====  =========================================================
0      checker request result, transaction bit 0, next valid event
1      the same on every valid event
2      directory write data bit 0 at the next commit
3      directory write data bits 0 and 1 at the next commit
4      checker accepted bit of every new-request event
5      checker slot bit 0 of the next accepted new request
6      bit 0 of copy B of the snoop port register at its next load
7      checker response core bit 0, next valid response
8      acceptance into both ingress copies, next new request
       presented
9      advance of the checker's ingress copy, next new request
       presented
10     request commit strobe of the twin comparator, next valid
       request result
11     event flag of the twin replay sequence, next slot replay
       event
=====  =========================================================

8. Replay
=========

8.1 Flush
---------

A mismatch is registered as the flush in the cycle after the compare.
The flush resets both pipeline copies, their trackers and credits and the
valid bits of ``dir_lag``, rewinds both ingress copies to their oldest
uncommitted event and starts the replay sequence. No event commits in the
flush cycle. A handshake in that cycle is retained and presented after
the replay like any other discarded event.

8.2 Marks
---------

In the flush cycle the event that mismatched is tested and marked. A new
request is marked in its retained word in both ingress copies, and the
mark travels with the request into the tracker and the slot status. A
response whose slot is not busy is marked in the ingress in the same way.
A slot replay, or a response to a busy slot, tests and sets the mark of
the slot in the slot-status array by read, decode, set and write. A mark
that is already set raises ``fault_fatal`` with cause bit 0. A counter of
flushes without a committed request or response raises cause bit 1 at
the 33rd.

8.3 Sequence
------------

After the flush ``fault_replay`` is high and both ready signals are low.
The sequencer visits slots 0 to 31, one per frame. In a read cycle it
reads the slot's record from the four macros, in the following write
cycle it decodes the record and the slot status, and in the next read
cycle it presents a slot replay event to both copies through the ingress
when the slot is outstanding. The replay ends nine cycles after the read
of slot 31, which is the commit edge of its event, and the ingress then
presents the discarded requests and responses again in their original
order before it opens its ports. The length of the whole sequence is
given in the specification, section 6.2, and does not depend on the
output channels.

The slots are visited in slot order, not in acceptance order. Set
conflicts keep one outstanding request per set, and a slot replay takes
its recorded way, so the order of slot replays changes no result.

A completion can leave its port while its slot is being replayed. The
slot status then returns to zero, and the sequencer keeps a mask of the
slots whose completion left during the replay and cancels their events,
so the tracker does not block a set for a completion already sent.

The twin sequence ``u_seq_twin`` holds the same registers and takes the
same inputs, including the decoded record and status of the slot that the
first sequence reads. Its registers are compared with the first
sequence's in every cycle, the unreset slots and event fields only while
their flag is set in either copy. A difference sets the twin-check
register, whose output is cause bit 6 and sets both fatal flags at the
next edge. Each fatal flag must equal the OR of the recorded causes.
Either flag sets the other again at the next edge, and the fatal net is
their OR, so an upset that clears one flag keeps the slice fatal and is
recorded as cause bit 7 or 8 (specification, section 10). Each flag is the
register ``flag_q`` of a kept ``dir_fatal_flag`` instance, ``u_fatal_a``
or ``u_fatal_b``, which takes the new and recorded cause bits and the
other flag and reduces them itself. The wires ``fatal_a_q`` and
``fatal_b_q`` carry the flags' outputs.

The first sequence and comparator select every entry of the replay
buffer, and the twins name the slot that it is decoded against. The
reads are listed below.

==================  ==========================  ===============================
Read                Select                      Expected slot
==================  ==========================  ===============================
record words        ``record_row``, which is    ``twin_pending_slot`` and the
                    ``scan_slot_q`` in a read   word index of the macro
                    cycle
status, scan        ``read_slot``, which is     ``twin_pending_slot``
                    ``pending_slot_q``
status, mark test   ``read_slot``, which is     ``twin_flush_req_slot`` or
                    ``flush_req_slot`` or       ``twin_flush_rsp_slot``, chosen
                    ``flush_rsp_slot``, chosen  by ``twin_flush`` and the
                    by ``flush`` and the first  twin's request flags
                    comparator's request flags
==================  ==========================  ===============================

``twin_pending_slot`` is ``pending_slot_q`` of ``u_seq_twin``, and the
twin flush fields come from ``u_compare_twin``. Each read is decoded at the
epoch of its expected slot, ``record_epoch`` for the record words and
``status_epoch`` for the status, selected by the same twin register. A fault on either select
reads as an uncorrectable word. The mark written back is coded at the same
twin flush slot and the inverted epoch of that slot.

9. Output channels
==================

Each channel of ``dir_outq`` is a ``dir_channel``: a queue of coded
words behind one clock gate per entry, two sets of head and tail
pointers, and a port register built from two ``dir_port_reg`` instances.
A commit loads the port register directly when the queue is empty and
the port is free, which gives the first output at A+8. Otherwise the
word is queued, and the head word is decoded and corrected as it moves to
the port register. The completion channel takes two words in one cycle,
the request lane's first. The two port register copies and the two
pointer sets are compared in every cycle. A difference, or an
uncorrectable head word, raises cause bit 5 one cycle later. In the fatal
state no port register is loaded, and a word already presented is still
taken.

10. Initialization and reset
============================

``dir_init`` starts one cycle after reset is released and writes one row
of every directory macro in each of 256 cycles. The word is an Invalid
entry of the macro's own set and way, bits [44:0] zero and F in bits
[56:45], coded at that set and way. Bits [44:0] are zero on the shared
write bus. ``u_init_enc`` codes the row's part of bits [63:45] once from
``u_init_address``, and each macro takes it XOR the constant word of its
half and way (``u_half0_enc``, ``u_half1_enc``) while initialization
runs. ``req_ready`` and ``srsp_ready`` stay low until it is done, and both
rise at the first read edge after it. Since release 1.3 ``u_init_twin``
counts beside it: the macros take the AND of both active flags, the
ports the AND of both done flags and the register ring their OR, and a
difference of the ten state bits is registered and joins cause bit 6.

The same enable (``init_en``) and the low five bits of the row count
(``init_row``) reach ``dir_replay``. There ``record_row``, the write data
and the write enable ``record_store`` of the four replay macros take the
values of initialization ahead of the lookup and the scan. The word of
macro k is zero data coded by ``g_rec[k].u_init_enc`` at the row's slot
(``u_record_init_address``), the word index k and epoch 0, so every record
row holds a word of epoch 0 when the port opens. Each row is written eight
times.

Every control flop of the core has a synchronous reset from ``u_rst_and``,
the AND of the synchronizers ``u_rst_sync`` and ``u_rst_sync_b``, so that
an upset in one of them resets nothing. The ring node takes its reset from
``u_ring_rst_and`` in the same way. The ready, valid and fault outputs are
also gated by that reset, which asserts at once, so they are low from the
first cycle of ``rst_n`` and not only from the next edge. The ready
outputs fall in the same way in the flush cycle, during a replay and in
the fatal state. Data registers have no reset, and their use is always
qualified by a valid bit. The slot-status array is written during reset,
through its clock gates, with all-zero data coded at each slot. The macros
are disabled while ``test_mode`` is high.

11. Clock gates
===============

The clock gates of the core are the ``clk_gate`` instances listed below.
Every ``test_enable`` is ``scan_en``.

=================================  =======  ================================
Registers                          Gates    Enable
=================================  =======  ================================
R0, one per way                    8        read in the cycle before
C0                                 1        R0 loaded in the cycle before
tracker entries, both copies       64       allocation, settle or response
slot-status entries                32       any write, or reset
retained words, four copies        48       coding of the word
queue entries                      48       push into the entry
fill-bus stages                    2        ``fill_in_valid`` of the stage
=================================  =======  ================================

12. Size and timing
===================

Synthesis of ``dir_slice`` at ``WAYS`` = 8 on the restricted slow-corner
libraries, with the team's synthesis script, gives 52,313 cells, of which
14,007 are registers, including the 20 macros, for release 1.4
(specification, section 2.6). Release 1.2 gives 50,467 cells and 13,923
registers and release 1.1 50,259 cells and 13,904 registers in the same
way. The table below gives the standard cells by unit from a run of
release 1.2's RTL that keeps every unit as its own hierarchy, which
totals 51,072 standard cells and the same registers; it was not made
again for release 1.4. The top level is flattened in the team's run, so these figures
do not add up to its total.

============================  =======
Unit                          Cells
============================  =======
``u_lead`` with tracker       12,988
``u_check`` with tracker      12,933
``u_outq``                    7,027
``u_ingress``                 4,444
``u_replay``                  4,184
``u_lag``                     2,836
``u_array``                   1,716
``u_regs``                    1,429
``u_fill_a``, ``u_fill_b``    1,158
``u_seq_twin``                684
``u_compare``                 582
``u_compare_twin``            465
``u_ring``                    394
``u_fatal_a``, ``u_fatal_b``  18
top and ``u_init``            214
============================  =======

The layout estimate of synthesis meets the 1,176 ps clock with 1 ps to
spare. The latest paths are the EC stage of both copies, from the restore
select to the syndrome register, the move of the L3 queue's head word into
its port register, and the replay flag to ``fault_replay``. The reset path
to the gated outputs, through ``u_rst_and``, keeps 7.8 ps. These figures
rest on the macros' typical-only timing and on
estimated wires, so they are estimates until the placed timing of the
flow replaces them.
