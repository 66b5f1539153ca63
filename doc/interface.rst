.. ----------------------------------------------------------------------
.. interface.rst  ports, message formats and registers of dir_slice
.. ----------------------------------------------------------------------

========================================
Mbarara-DIR directory slice: interface
========================================

1. Overview
===========

The directory slice ``dir_slice`` tracks the private L2 lines of eight
cores for one eighth of physical memory. It receives coherence requests
from the cluster interconnect, sends snoops to the cores that hold a line,
collects their responses, sends misses to the L3 and returns one completion
for every request. No cache data passes through the slice. This document
gives every port, every message bit, every register and the outcome of
every case in which two transfers meet on one address or resource. It is
written to be verified from.

Physical addresses have 52 bits and lines have 64 bytes. The line address
is PA[51:6]. The table below gives the address fields that the slice uses.

============  ==========  ===============================================
Field         Bits        Use
============  ==========  ===============================================
Slice select  PA[8:6]     decoded by the interconnect, carried but not
                          stored in the directory
Half          PA[17]      selects one of the two macros of a way
Row           PA[16:9]    macro row
Set           PA[17:9]    half and row together, 512 sets
Tag           PA[51:18]   34 bits, stored
============  ==========  ===============================================

2. Ports
========

Every channel uses valid and ready. A transfer happens on a rising edge of
``clk`` at which both are high. A sender must hold valid and the data
stable until the transfer, and must not wait for ready before raising
valid. The slice never makes its own valid wait for a ready. The table
below lists the ports. Budgets are the delays outside the block, counted
from the mean clock arrival at the registers, and are given for the 850
MHz grade. The 950 MHz grade scales those of ``clk`` with the period: 475
ps where the table gives 530 ps, 573 ps for 640 ps and 529 ps for 590 ps
(specification, section 13.3). The ring and scan budgets are the same in
both grades.

=========================  ====  =====  =========  ========  =====================================
Port                       Dir   Edge   Clock      Budget    Function
=========================  ====  =====  =========  ========  =====================================
``clk``                    in    south             -         main clock, 850 or 950 MHz
``rst_n``                  in    south  async      -         main reset, active low
``req_valid``              in    south  clk        530 ps    request valid
``req_data[79:0]``         in    south  clk        530 ps    request, section 3.1
``req_ready``              out   south  clk        530 ps    request ready
``srsp_valid``             in    south  clk        530 ps    snoop response valid
``srsp_data[23:0]``        in    south  clk        530 ps    snoop response, section 3.3
``srsp_ready``             out   south  clk        530 ps    snoop response ready
``cmp_valid``              out   south  clk        530 ps    completion valid
``cmp_data[31:0]``         out   south  clk        530 ps    completion, section 3.4
``cmp_ready``              in    south  clk        530 ps    completion ready
``snp_valid``              out   south  clk        530 ps    snoop valid
``snp_data[63:0]``         out   south  clk        530 ps    snoop, section 3.2
``snp_ready``              in    south  clk        530 ps    snoop ready
``l3_valid``               out   north  clk        640 ps    L3 request valid
``l3_data[63:0]``          out   north  clk        640 ps    L3 request, section 3.5
``l3_ready``               in    north  clk        640 ps    L3 request ready
``fill_in_valid``          in    west   clk        590 ps    neighbour fill bus in
``fill_in_data[287:0]``    in    west   clk        590 ps    neighbour fill bus in
``fill_out_valid``         out   east   clk        590 ps    fill bus out, two cycles later
``fill_out_data[287:0]``   out   east   clk        590 ps    fill bus out, two cycles later
``fault_fatal``            out   north  clk        590 ps    fatal fault, held until ``rst_n``
``fault_replay``           out   north  clk        590 ps    high while a replay runs
``fault_ecc``              out   north  clk        590 ps    one-cycle pulse, corrected error
``ring_clk``               in    north             -         register ring clock, 100 MHz
``ring_rst_n``             in    north  async      -         register ring reset, active low
``ring_in_valid``          in    north  ring_clk   4 ns      ring frame valid in
``ring_in_data[47:0]``     in    north  ring_clk   4 ns      ring frame in, section 4.1
``ring_out_valid``         out   north  ring_clk   4 ns      ring frame valid out
``ring_out_data[47:0]``    out   north  ring_clk   4 ns      ring frame out
``ring_node_id[4:0]``      in    north  ring_clk   4 ns      static node number on the ring
``test_mode``              in    north  static     -         test mode, low in function
``scan_en``                in    north  both       3 ns      scan shift enable
``scan_in[15:0]``          in    north  both       3 ns      scan chain inputs
``scan_out[15:0]``         out   north  both       3 ns      scan chain outputs
=========================  ====  =====  =========  ========  =====================================

``scan_out`` is driven low in the RTL. The chains are stitched after
placement, and chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``. ``test_mode`` and ``scan_en`` must be low in functional
operation.

3. Message formats
==================

Every reserved bit is sent as zero and ignored on receipt. Core numbers are
0 to 7.

3.1 Request
-----------

The request channel carries one request per transfer, in the format below.

==========  =====  ===============================================
Bits        Name   Meaning
==========  =====  ===============================================
[2:0]       op     opcode, table below
[5:3]       core   requesting core
[15:6]      txn    transaction identifier, returned in the completion
[61:16]     line   line address PA[51:6]
[79:62]     -      reserved
==========  =====  ===============================================

The opcodes are listed below.

=====  ============  ==================================================
Code   Name          Meaning
=====  ============  ==================================================
0      ReadShared    read for a shared copy
1      ReadUnique    read for a unique copy
2      CleanUnique   upgrade a shared copy to unique, no data
3      WriteBack     the owner wrote its dirty line back to the L3
4      Evict         a clean copy was dropped
5-7    -             reserved, answered by an error completion
=====  ============  ==================================================

3.2 Snoop
---------

A snoop can address several cores at once through its target mask. A
forwarding snoop has exactly one target.

==========  =======  =================================================
Bits        Name     Meaning
==========  =======  =================================================
[1:0]       op       0 SnpShared, 1 SnpInv, 2 SnpSharedFwd, 3 SnpInvFwd
[9:2]       targets  one bit per core that must act and respond
[14:10]     slot     tracker slot of the request, echoed in responses
[17:15]     reqcore  requesting core, the receiver of forwarded data
[63:18]     line     line address PA[51:6]
==========  =======  =================================================

A core that receives SnpShared or SnpSharedFwd keeps a shared copy and, if
it owns the line dirty, writes it back to the L3. The forwarding forms
also send the line to ``reqcore``. SnpInv and SnpInvFwd invalidate the
copy, with a write-back of dirty data for SnpInv and a forward to
``reqcore`` for SnpInvFwd. A core that has sent a WriteBack or an Evict
for the line and not yet received its completion still answers from its
write-back buffer, forwarding data where asked.

Each core must also follow the rules below, on which the protocol models
rely for correct data and for progress.

- A core finishes writing a dirty line to the L3 before it sends
  WriteBack for the line, and before it sends the response to a snoop
  that made it write the line back.
- A core installs a line that it receives with a unique grant and data
  from a core (completion source 2) as modified, because the forwarding
  owner may have held it dirty and did not write it back.
- A core that has received the completion of its read but not yet the
  data holds every snoop to that line until the data arrives. The data
  comes from the L3 or from a forwarding core, so this wait never depends
  on the slice.
- A core answers snoops from its present state while its own request to
  the same line has not completed, because the slice can hold that request
  behind the request that snooped.

3.3 Snoop response
------------------

Each target sends exactly one response for each snoop.

==========  =====  ===================================================
Bits        Name   Meaning
==========  =====  ===================================================
[2:0]       core   responding core
[7:3]       slot   slot from the snoop
[9:8]       kind   0 invalidated, 1 kept shared, 2 forwarded and
                   invalidated, 3 forwarded and kept shared
[23:10]     -      reserved
==========  =====  ===================================================

The slice counts responses per slot and core and does not read the
kind, because every decision was taken at the lookup. A response whose slot holds no outstanding request,
or whose core was not a target of that slot's snoop, or whose core has
already answered, is dropped and counted in ``DROPPED`` (section 4.3).

3.4 Completion
--------------

Every request receives exactly one completion.

==========  =======  =================================================
Bits        Name     Meaning
==========  =======  =================================================
[2:0]       core     destination core, the requester
[12:3]      txn      transaction identifier of the request
[14:13]     grant    0 invalid, 1 shared, 2 unique
[16:15]     source   0 no data, 1 data from the L3, 2 data from a core
[17]        error    reserved opcode or a request that the directory
                     state contradicts, table in section 5
[31:18]     -        reserved
==========  =======  =================================================

3.5 L3 request
--------------

The L3 request asks the L3 to send the line to a core.

==========  =====  ===================================================
Bits        Name   Meaning
==========  =====  ===================================================
[1:0]       op     0 read, 1 to 3 reserved
[47:2]      line   line address PA[51:6]
[50:48]     core   core that receives the data
[60:51]     txn    transaction identifier of the request
[63:61]     -      reserved
==========  =====  ===================================================

4. Register ring
================

4.1 Frame
---------

The ring is a chain of nodes on ``ring_clk``. The ring master sends one
frame and waits for it to come back before it sends the next. A frame
whose node field differs from ``ring_node_id`` is forwarded unchanged
one ``ring_clk`` cycle later. A frame addressed to the node is held until
the register access completes in the ``clk`` domain, then sent on with
``response`` set, read data in ``data`` and ``error`` set for an access
that failed.

==========  ========  ================================================
Bits        Name      Meaning
==========  ========  ================================================
[4:0]       node      destination node
[5]         write     1 write, 0 read
[6]         response  set by the node that answered
[7]         error     set with ``response`` when the access failed
[15:8]      addr      register address
[47:16]     data      write data, or read data in the response
==========  ========  ================================================

A frame that arrives with ``response`` already set is forwarded unchanged
whatever its node field.

The node answers a frame that it cannot serve one ``ring_clk`` cycle
later, with ``response`` and ``error`` set and the other fields unchanged.
This happens while the ``clk`` domain is in reset or initializing, and for
up to three ``ring_clk`` cycles after initialization is done, while the
ring node synchronizes its end. It also happens when a second frame for the
node arrives while one is held, and when the ``clk`` domain enters reset
during the access. A normal answer carries ``ring_node_id`` in the node
field, the write flag and address echoed, and the read data, or the write
data echoed for a write. A write answered with ``error`` echoes its write
data as well. Writes to read-only registers are ignored without an
error.

The node forms an even parity bit over the write flag, the address and
data bits [11:0] of the frame when it takes it, and the ``clk`` domain
checks the held fields against it in the cycle in which the access acts.
Data bits [31:12] act on no register and are not covered. An access that
fails the check is not performed, so no register is written and no
counter is cleared. It is answered with ``error``, as an access to an
unlisted address is, and a read returns zero data. The read data carry
a parity bit of their own from the ``clk`` domain to the response, and a
response whose read data fail it is sent with ``error``. Neither check
raises a fault output or records a ``FATAL_CAUSE`` bit.

The echoed write flag and address are not covered once the access has
acted. An upset of the node's held write flag or address after that point
changes the echo, and an upset of the write flag can also answer a
performed write with ``error``, because the node then takes the access
for a read and checks the write data against the read-data parity bit. A
response whose echoed write flag or address differs from the request
therefore says nothing about whether the access was performed, whatever
its ``error`` bit. Software must compare the echo of every response with
its request, and must read ``CONTROL`` or ``INJECT`` back before it
repeats a write that was answered with ``error`` or with a differing
echo, because a repeated write of ``INJECT`` can arm again a one-shot
injection that has already acted. The other writable registers are the
counters, whose clear can be repeated, and a read has no side effect and
may be repeated at once.

4.2 Access timing
-----------------

The ring node passes each access to the ``clk`` domain by a four-phase
request and acknowledge handshake through two-flop synchronizers. The
address, write flag, data and their parity bit are held stable from the
request until the acknowledge, and the read data and their parity bit
while the acknowledge is high. An access takes at most 8 ``ring_clk``
cycles with ``clk`` at 850 MHz or faster.

4.3 Register map
----------------

All registers are 32 bits wide. Unused bits read as zero and writes to
them are ignored. An access to an address not listed returns ``error``.
The registers are listed below.

=======  =============  ======  ==========================================
Addr     Name           Access  Content
=======  =============  ======  ==========================================
0x00     ID             RO      [15:0] 0x4D44, [19:16] number of ways
0x01     STATUS         RO      [0] initialization done, [1] replay
                                running, [2] fatal, [3] quiesced, set
                                while CONTROL bit 0 is set and no slot
                                is outstanding, [9:4] outstanding slots
0x02     CONTROL        RW      [0] quiesce: no request is accepted
0x03     INJECT         RW      fault injection, section 4.4
0x04     MISMATCHES     RC      compare mismatches
0x05     REPLAYS        RC      replays completed
0x06     ECC_CORR       RC      corrected single-bit errors, all stores
0x07     ECC_UNCORR     RC      uncorrectable errors, all stores
0x08     DROPPED        RC      dropped snoop responses
0x09     ECC_LOG        RO      last corrected directory error:
                                [8:0] set, [12:9] way, [19:13]
                                syndrome, [31] valid
0x0A     MISMATCH_LOG   RO      last mismatch: [4:0] slot, [6:5] event
                                kind (0 request, 1 response, 2 slot
                                replay), [15:8] mask of compare
                                groups, [31] valid
0x0B     FATAL_CAUSE    RO      [0] second mismatch, [1] replay without
                                progress, [2] uncorrectable directory
                                word, [3] uncorrectable replay record,
                                [4] uncorrectable slot status, or a
                                lookup and a clear of one slot in one
                                cycle, [5] port register, sent
                                register, queue, handshake or frame
                                check, [6] twin check of the comparator,
                                the replay sequence, the fatal flags,
                                the initialization controller or the
                                quiesce bit,
                                [7] fatal flag A set without flag B,
                                [8] fatal flag B set without flag A
=======  =============  ======  ==========================================

RC registers count up and saturate at all ones. A write of any value
clears them, and a clear wins over an event in the same cycle. A write to
INJECT wins over a one-shot bit clearing itself in the same cycle.

4.4 Fault injection
-------------------

Writes to INJECT arm the injections below. One-shot bits clear themselves
when they act. The persistent bits stay set until written to zero.

=====  ==========  ====================================================
Bit    Kind        Action
=====  ==========  ====================================================
0      one-shot    invert one bit of the checker's next request-lane
                   result
1      persistent  invert one bit of every checker request-lane result
2      one-shot    flip data bit 0 of the next directory write
3      one-shot    flip data bits 0 and 1 of the next directory write
4      persistent  invert the checker's hazard result bit at the
                   comparator for every request
5      one-shot    invert one bit of the checker's next allocation
                   decision
6      one-shot    flip one bit of one copy of the snoop port register
                   the next time it loads
7      one-shot    invert one bit of the checker's next response-lane
                   result
8      one-shot    invert the acceptance decision where it enters the
                   ingress, for both copies, at the next new request
                   presented without a mark
9      one-shot    invert the advance of the checker's ingress copy at
                   the next new request presented without a mark
10     one-shot    invert the twin comparator's request commit strobe
                   at the next request-lane result
11     one-shot    drop the twin replay sequence's next slot replay
                   event
=====  ==========  ====================================================

5. Directory states and decisions
=================================

The directory keeps each line as Invalid, Shared (a sharer vector) or
Owned (exactly one owner, which holds it exclusive or modified). The
entry word is described in the specification. The decisions below are
made on the entry of the requested line, or on Invalid when the line
misses. "Others" are the sharers other than the requester.

============  ===================  ===========================  ==================  ===============  =========
Request       Entry before         Snoop sent                   Entry after         Completion       L3 read
============  ===================  ===========================  ==================  ===============  =========
ReadShared    Invalid              none                         Owned by requester  unique, L3       yes
ReadShared    Shared               none                         Shared, plus req.   shared, L3       yes
ReadShared    Owned by other       SnpSharedFwd to owner        Shared, owner+req.  shared, core     no
ReadUnique    Invalid              none                         Owned by requester  unique, L3       yes
ReadUnique    Shared               SnpInv to others             Owned by requester  unique, L3       yes
ReadUnique    Owned by other       SnpInvFwd to owner           Owned by requester  unique, core     no
CleanUnique   Shared, req. in it   SnpInv to others             Owned by requester  unique, none     no
CleanUnique   other cases          as ReadUnique                as ReadUnique       as ReadUnique    as RU
WriteBack     Owned by requester   none                         Invalid             invalid, none    no
WriteBack     other                none                         unchanged           invalid, none    no
Evict         Shared, req. in it   none                         Shared less req.,   invalid, none    no
                                                                Invalid if empty
Evict         Owned by requester   none                         Invalid             invalid, none    no
Evict         other                none                         unchanged           invalid, none    no
any read      Owned by requester   none                         unchanged           unique, none,    no
                                                                                    error
reserved      any                  none                         unchanged           invalid, none,   no
                                                                                    error
============  ===================  ===========================  ==================  ===============  =========

CleanUnique from Owned by the requester completes as unique with no data
and without the error bit. A miss takes the lowest Invalid way of its
set. In a full set it takes the way at the round-robin
pointer, and sends SnpInv with the victim's line address to every sharer
or the owner of the victim. Each copy of the pipeline keeps one pointer
for all sets. The pointer is 0 after reset and after step 1 of a replay (specification,
section 6.2), and moves to the next way, modulo ``WAYS``, at every
eviction, slot replays included. A request without snoops builds its
completion at its lookup, and any other request when the last response to
its snoop has been received. The request retires when its completion
transfers at the completion port, and only then is the set free for the
next request.

The rows for a read by the recorded owner and for CleanUnique by the
owner are never reached by cores that follow section 3.2. They are kept
for faulty cores.

6. Ordering and shared resources
================================

The table below gives the outcome wherever two transfers can meet on one
address or resource.

=====================================  =========================================================
Case                                   Outcome
=====================================  =========================================================
two requests to one set                The younger waits in the request register until the
                                       older's completion has transferred at the completion
                                       port, and is then looked up. Requests are accepted in
                                       arrival order, so a blocked request also holds back
                                       later requests to other sets.
two requests to one line from one      Served in arrival order.
core
request and snoop response in one      Both are taken, in the same cycle if both are ready.
cycle
two completions in one cycle (lookup   Both enter the completion queue, and the request lane's
and response lane)                     completion leaves first.
snoop, completion and L3 request of    Independent channels, with no order between them at the
one request                            ports.
snoop and completion of one request    The completion is built only after every response to the
                                       snoop, so a core sees its snoop before the requester's
                                       completion can exist.
completion and a later snoop of one    The slice sends no snoop for a set before the set's
set to one core                        earlier completion has transferred. The interconnect must
                                       deliver to each core its completions and snoops of one
                                       set in the order in which they left the slice.
replay against outputs already sent    Outputs committed before a mismatch still leave. A
                                       replayed request sends no snoop to a core that already
                                       received one and no second L3 request. A completion that
                                       committed before the mismatch is not queued again, and
                                       its set stays blocked until it has transferred. A
                                       completion is never sent twice.
requests across a replay               The discarded requests, and the request that was in the
                                       request register at the mismatch, are presented again in
                                       arrival order ahead of any new request.
responses across a replay              Responses already taken are kept and counted once. The
                                       discarded ones are presented again in their own order
                                       after the replay and do not wait for the requests.
WriteBack against a snoop to the       The snoop is answered from the write-back buffer. The
same line                              WriteBack then finds another owner or a Shared entry and
                                       completes as invalid without changing the entry. A writer
                                       left in a sharer vector without a copy answers the next
                                       SnpInv as invalidated.
fill bus                               Independent of everything else, exactly two cycles.
register access against traffic        A write to CONTROL or INJECT acts on events that are
                                       issued after it takes effect. The order against events
                                       already in the pipeline is free.
=====================================  =========================================================

``req_ready`` is high at most in every second cycle, because the slice
takes one request per two-cycle frame. It is also low while a request
waits in the request register to be accepted and while ``CONTROL`` bit 0
(quiesce) is set. Both ``req_ready`` and ``srsp_ready`` are low during a
reset and the initialization after it (section 7), in the cycle after a
compare mismatch, while ``fault_replay`` is high and in the fatal state.
After a replay each of them rises once the discarded transfers of its own
port have been presented again. This is at most about 10 cycles after
``fault_replay`` falls, unless a request presented again is blocked,
which keeps ``req_ready`` low until that request is accepted.

7. Resets
=========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released synchronously inside
the slice, through two synchronizers whose outputs must both assert. An
upset inside the slice's reset synchronizers therefore neither resets the
slice nor lowers ``fault_fatal``.

From the first cycle in which ``rst_n`` is low, without waiting for a
``clk`` edge, until the end of the 256 cycles of directory initialization
that follow its release, ``req_ready`` and ``srsp_ready`` are low and
``cmp_valid``, ``snp_valid``, ``l3_valid``, ``fault_replay`` and
``fault_ecc`` are low. ``fault_fatal`` is low while ``rst_n`` is low. It
can rise during initialization, when the two initialization controllers
differ (specification section 5.4), and the ready signals then stay low. Both ready signals then rise in the same cycle. The fill bus
keeps passing data. The ring node keeps forwarding frames, and answers
accesses to its own registers with ``error``.

While ``ring_rst_n`` is low the ring node forwards nothing, and
``ring_out_valid`` is low from the first ``ring_clk`` edge at which
``ring_rst_n`` is low. The directory keeps working. An access that
was already passed to the ``clk`` domain completes there, and its
response is dropped.

Initialization writes every directory entry as Invalid. An entry's check
bits hold the code of its own set and way, and data bits [56:45] hold its
address check, F of that set and way (specification section 2.2). An
Invalid entry is therefore zero in data bits [44:0] with that address
check and those check bits, not the all-zero word. Initialization also
writes every row of the replay macros with all-zero data coded at its
slot and epoch 0, and reset writes every slot-status entry in the same
way.

A clean word read at another set or way, and a word whose corrected
address check differs from that of the expected set and way, are reported
as uncorrectable (``FATAL_CAUSE`` bit 2). Every wrong directory address of
up to six differing bits is reported, also when the word holds a
single-bit error, and no clean word of another address passes. Of the
524,224 reads of a wrong address with a single-bit error, 134 pass, all
with seven or more differing bits. The replay records and slot-status
entries are checked against their slot and its epoch in the same way (bits
3 and 4). A stale record or status word, which a lost or misdirected write
leaves behind, is therefore reported with bit 3 or 4 when the slot is next
read. In these two stores a wrong address of one to three bits is always
detected on a clean word, some addresses of four or more differing bits
alias, and a wrong or stale word that also holds a single-bit error is
taken for a corrected word. The specification gives the rates and the
exceptions (sections 2.4 and 5.5).

A reset of the ``clk`` domain alone empties the directory. The slice
does not know which lines the L2 caches still hold, so the integration
must keep ``rst_n`` low until every L2 cache holds none of this slice's
lines and no snoop response to this slice is pending, for example by
resetting the whole cluster. A response that arrives after the reset for
a slot with no outstanding request is dropped and counted.

8. Faults
=========

``fault_fatal`` is raised by a second compare mismatch on one request,
by 33 replays in a row that commit no event, by an uncorrectable word in
the directory, the replay buffer or the slot-status array, and by a
difference between the two copies of a port register or of a sent
register, a queue word that fails its check or a difference between the R0 load enable and its
twin, and by a difference between the comparator, the replay
sequence or the initialization controller and its twin, between a
fatal flag and the recorded
causes or between the two fatal flags. A clean word read at a wrong
address counts as uncorrectable, with the exceptions given in section 7.
``fault_fatal`` is the OR of two flags, each of which sets the other
again, so an upset of one flag does not lower it. It stays high until
``rst_n``. In the fatal state
the slice accepts no request or response and loads no new output; a
transfer already presented on an output port still completes.

``fault_replay`` is high while a replay runs. ``fault_ecc`` is high for
one cycle in every cycle in which any store corrected a single-bit error,
and ECC_CORR counts those cycles. The specification, section 2.1, states
when a corrected directory read counts.
