.. ----------------------------------------------------------------------
.. design_review.rst  review findings and their coverage
.. ----------------------------------------------------------------------

============================================
Mbarara-DIR directory slice: design review
============================================

1. Findings
===========

The plan was reviewed before design work by engineers who had no part in
it and were given only the requirements and the plan. Findings R1 to R9
came from that review and were fixed in the plan before the specification
was written. Findings R10 to R13 came from the review of the architecture
changes that followed. Each finding below was shown with a failing case,
and the last column names the testbench run, assertion, model or netlist
check that covers it. The runs are those of the testbench, and their
results are kept in the README and the run records.

====  ================================  ========  ========================================  ============================
ID    Failing case                      Severity  Fix or reason for none                    Covered by
====  ================================  ========  ========================================  ============================
R1    At one request per frame the      serious   The replay macros are written only at     assertion of one replay
      replay macros are written on                lookup commit and read only during a      macro access per cycle,
      every edge, and a snoop response            replay. Responses received and the        workload run with snoops,
      needs a third access to record              replayed mark are kept in a 32-entry      pipeline model
      its arrival.                                slot-status array with SEC-DED, and the
                                                  trackers hold the requester's core and
                                                  transaction.
R2    A response in flight is           serious   The ingress keeps every request and       replay run with responses in
      discarded by a mismatch on a                response until it commits and presents    flight, pipeline model
      younger request, and the set                the discarded ones again after the
      stays blocked waiting for a                 replay.
      response that is never resent.
R3    A replay that needs snoop credit  serious   Credit is taken at issue and returned     replay_blocked run, every
      while ``snp_ready`` is held low             when an event is discarded. Slot replays  output held not ready,
      and ``srsp_ready`` is low never             send nothing new, so a replay never       replay length at most 110
      ends.                                       waits for a queue.                        cycles
R4    An upset in the leader's tracker  serious   Nothing is written to the directory, the  replay run with ``INJECT``
      allocates a live slot, and its              replay buffer, the slot status or a       bit 5
      record is overwritten before the            queue before compare. Restores run
      checker decides. Restore writes             through both copies as slot events.
      were not compared.
R5    Different hazard decisions in     serious   The ingress marks events that hold no     fatal run with ``INJECT``
      the two copies for a request                slot, and a second mismatch on a marked   bit 4
      that holds no slot leave nothing            event is fatal. So are 33 replays in a
      to mark, so a persistent fault              row with no event committed.
      replays forever.
R6    A reset of this slice clears the  moderate  The fill-bus stages have no reset and     reset_clk run with fill
      fill-bus stages and loses the               are emptied by the neighbour's own        traffic and the two-cycle
      neighbour's fills.                          reset.                                    assertion
R7    With one response per frame,      moderate  Each copy has a response lane that takes  workload run,
      requests that snoop two sharers             one response per cycle.                   ``accepts_per_kcycle`` at
      are accepted at only 250 per                                                          least 500
      kcycle.
R8    A handshake on a read edge left   moderate  ``req_ready`` is high only before write   workload run,
      no spare stage in the ten-cycle             edges, so acceptance follows the          ``first_output_cycles`` at
      limit, and a queue decoder                  handshake by one edge, and the commit     most 10, assertion of
      before the L3 pins missed its               loads an empty queue's port register      acceptance one edge after
      budget.                                     directly. The limit counts from           the handshake
                                                  acceptance.
R9    Opcode, mask, slot and line fill  minor     A two-bit opcode, eight-bit mask, five-   interface document,
      61 bits of the snoop, and a                 bit slot, three-bit requester and 46-bit  forwarding cases in the
      forwarding owner also needs the             line address fill the 64 bits.            random runs
      requester's core.
R10   A reset of the ``clk`` domain     serious   A reset of the ``clk`` domain alone is    reset_clk and cases runs
      alone forgets lines that the L2             allowed only while no L2 cache holds a
      caches still own, and an old                line of the slice and no response is
      response held while                         pending. A response for a slot with no
      ``srsp_ready`` is low can be                outstanding request is dropped and
      taken for a reused slot after               counted.
      initialization.
R11   An upset in the shared request    serious   Each request and response is captured in  cases run, synthesized
      register passes the compare,                two port registers, one per copy, kept    netlist keeping both
      because both copies read the                apart through synthesis. Retained events  registers
      same corrupted value.                       are kept per copy with SEC-DED.
R12   Synthesis can merge the           serious   Each duplicate sits in a module instance  cases run with ``INJECT``
      duplicated port registers and               that synthesis keeps, and register        bit 6, netlist check
      remove their check.                         merging is turned off. ``INJECT`` bit 6
                                                  flips one copy and must raise
                                                  ``fault_fatal``.
R13   A second mismatch on one request  serious   Each request has one mark, copied to the  fatal and cases runs
      is not always fatal, because its            slot status at lookup commit. Response
      mark is lost when the event                 and slot-replay mismatches test and set
      moves from the ingress to a slot            the slot's mark.
      and marks are kept per response.
====  ================================  ========  ========================================  ============================

2. Checked without finding
==========================

The review also worked the following cases through the plan and found no
fault: the macro area of 11,508 um2 and the core of about 240 by 150 um,
the pin counts on all edges, the fill-bus timing on both sides of the
block, the R0 and C0 capture, the read and write phases in normal traffic,
hold out of the macros at the fast corner, static IR drop with one strap
per macro column, and the scan plan. The slow-corner estimates for the
hazard check (about 750 ps), EC (about 720 ps) and TC (about 650 ps) fit
the cycle. The commit path from the comparator to the macro enables was
estimated at 850 to 950 ps and is a budget to watch at the first placement.
