.. ----------------------------------------------------------------------
.. design_review.rst  review findings and their coverage
.. ----------------------------------------------------------------------

============================================
Mbarara-DIR directory slice: design review
============================================

1. Findings
===========

The plan was reviewed before design work in a review that was given only
the requirements and the plan. Findings R1 to R9 came from that review and were fixed in the plan before the specification
was written. Findings R10 to R13 came from the review of the architecture
changes that followed. Findings P1 to P6 are the counterexamples of the
protocol models, and the specification lists the rules that close them in
section 7. Finding R14 was found in the RTL. Its fix changed the
architecture and was reviewed again in the same way, by a reviewer who
was given only the requirements, the specification and the change. That
review gave findings R15 to R19. Release 1.1 closes R16 with a change
after release, which had the same review and gave findings R20 to R25.
Release 1.2, an all-layer re-spin, closes R20 and R22 and finding R26,
which a reading of the specification found: the directory code did not
cover the set. Its change had the same review, which gave findings R27
to R37, and the upset bench written for it gave R38. Release 1.3, a
metal-only change on release 1.2's layout, closes R32 and finding R39,
the initialization controller's done flag. Its review was given the
requirements, the specification and the change. It worked R39 first and
then every register outside the two copies that nothing compares, and
gave R40 to R49. The upset bench written for it gave R50. Release 1.4,
an all-layer change on release 1.3's frozen boundary, closes R33, R34
and R41. Its review was given the requirements, the specification and
the change, worked those three first and then the places where the new
logic meets the rest, and gave R51 to R55. The upset bench written for
it gave R56. Release 1.5, the 950 MHz grade, changes no RTL, and the
review of release 1.4's records gave R57. Release 1.6 closes R58, the
rate of the response port, and R59, the load at which the throughput
was measured. Its review was given the requirements, the specification
and the change, and gave R60 to R65.

Each finding below was shown with a failing case. The column "Covered by"
names the testbench run, protocol case, assertion, model run or netlist
check that covers it. The protocol cases are those of
``tests/cases/protocol_cases.txt``, run by the testbench's cases run, and
the model runs are those of the protocol models document. The results of
the testbench runs are kept in the README and the run records.

====  ==============================  ========  ======================================  ==========================  ======
ID    Failing case                    Severity  Fix or reason for none                  Covered by                  Status
====  ==============================  ========  ======================================  ==========================  ======
R1    At one request per frame the    serious   The replay macros are written only at   assertion of one replay     fixed
      replay macros are written on              lookup commit and read only during a    macro access per cycle,
      every edge, and a snoop                   replay. Responses received and the      workload run with snoops,
      response needs a third access             replayed mark are kept in a 32-entry    pipeline model
      to record its arrival.                    slot-status array with SEC-DED, and
                                                the trackers hold the requester's core
                                                and transaction.
R2    A response in flight is         serious   The ingress keeps every request and     replay run with responses   fixed
      discarded by a mismatch on a              response until it commits and presents  in flight, pipeline model
      younger request, and the set              the discarded ones again after the
      stays blocked waiting for a               replay.
      response that is never resent.
R3    A replay that needs snoop       serious   Credit is taken at issue and returned   replay_blocked run, every   fixed
      credit while ``snp_ready`` is             when an event is discarded. Slot        output held not ready,
      held low and ``srsp_ready`` is            replays send nothing new, so a replay   replay length at most 110
      low never ends.                           never waits for a queue.                cycles
R4    An upset in the leader's        serious   Nothing is written to the directory,    replay run with ``INJECT``  fixed
      tracker allocates a live slot,            the replay buffer, the slot status or   bit 5
      and its record is overwritten             a queue before compare. Restores run
      before the checker decides.               through both copies as slot events.
      Restore writes were not
      compared.
R5    Different hazard decisions in   serious   The ingress marks events that hold no   fatal run with ``INJECT``   fixed
      the two copies for a request              slot, and a second mismatch on a        bit 4
      that holds no slot leave                  marked event is fatal. So are 33
      nothing to mark, so a                     replays in a row with no event
      persistent fault replays                  committed.
      forever.
R6    A reset of this slice clears    moderate  The fill-bus stages have no reset and   reset_clk run with fill     fixed
      the fill-bus stages and loses             are emptied by the neighbour's own      traffic and the two-cycle
      the neighbour's fills.                    reset.                                  assertion
R7    With one response per frame,    moderate  Each copy has a response lane that      workload run,               fixed
      requests that snoop two                   takes one response per cycle.           ``accepts_per_kcycle`` at
      sharers are accepted at only                                                      least 500
      250 per kcycle.
R8    A handshake on a read edge      moderate  ``req_ready`` is high only before       workload run,               fixed
      left no spare stage in the                write edges, so acceptance follows the  ``first_output_cycles`` at
      ten-cycle limit, and a queue              handshake by one edge, and the commit   most 10, assertion of
      decoder before the L3 pins                loads an empty queue's port register    acceptance one edge after
      missed its budget.                        directly. The limit counts from         the handshake
                                                acceptance.
R9    Opcode, mask, slot and line     minor     A two-bit opcode, eight-bit mask,       interface document,         fixed
      fill 61 bits of the snoop, and            five-bit slot, three-bit requester and  forwarding cases in the
      a forwarding owner also needs             46-bit line address fill the 64 bits.   random runs
      the requester's core.
R10   A reset of the ``clk`` domain   serious   A reset of the ``clk`` domain alone is  reset_clk and cases runs    fixed
      alone forgets lines that the              allowed only while no L2 cache holds a
      L2 caches still own, and an               line of the slice and no response is
      old response held while                   pending. A response for a slot with no
      ``srsp_ready`` is low can be              outstanding request is dropped and
      taken for a reused slot after             counted.
      initialization.
R11   An upset in the shared request  serious   Each request and response is captured   cases run, synthesized      fixed
      register passes the compare,              in two port registers, one per copy,    netlist keeping both
      because both copies read the              kept apart through synthesis. Retained  registers
      same corrupted value.                     events are kept per copy with SEC-DED.
R12   Synthesis can merge the         serious   Each duplicate sits in a module         cases run with ``INJECT``   fixed
      duplicated port registers and             instance that synthesis keeps, and      bit 6, netlist check
      remove their check.                       register merging is turned off.
                                                ``INJECT`` bit 6 flips one copy and
                                                must raise ``fault_fatal``.
R13   A second mismatch on one        serious   Each request has one mark, copied to    fatal and cases runs        fixed
      request is not always fatal,              the slot status at lookup commit.
      because its mark is lost when             Response and slot-replay mismatches
      the event moves from the                  test and set the slot's mark.
      ingress to a slot and marks
      are kept per response.
R14   Both ingress copies advance on  serious   Each copy advances and reloads from     replay run with ``INJECT``  fixed
      the leader's acceptance                   its own pointers and carries its        bits 8 and 9, each on an
      decision. An upset on that                advance into its result. The            accepted and on a blocked
      shared signal skips a request             comparator holds the checker's own      request
      or presents it twice in both              acceptance against that advance
      copies alike, and the compare             (specification, section 5.3).
      sees no difference.
R15   The port handshake still        serious   Each copy forms its own take from both  ``make upset-sim``, cases   fixed
      pushes both copies. An upset              ready judgements. Each port's           1 to 3 and 5
      on the ready gate lets a new              handshake is registered beside each
      word overwrite a waiting                  copy's take, and a difference is fatal
      request in both port                      with cause bit 5.
      registers, and a lost push
      drops a request from both.
R16   A slot replay event lost by an  serious   Release 1.1: the comparator and the     ``make upset-sim``, cases   fixed
      upset reaches both copies                 replay sequence have twins whose        10 to 32 (27 lost event,
      alike. The slot's tracker                 strobes, flush and state are compared   28 to 30 altered event);
      entry is not rebuilt, and a               in every cycle, and a difference is     fatal run with ``INJECT``
      later request overwrites its              fatal with cause bit 6 (specification,  bits 10 and 11
      record and status.                        section 5.4).
R17   An upset of the frame flop      serious   A second frame flop is compared with    ``make upset-sim``, case 4  fixed
      lets both copies take a word              the first in every cycle, and a
      in a read cycle, or commits a             difference is fatal with cause bit 5.
      lookup on a read edge.
R18   ``INJECT`` bit 8 or 9 armed     minor     The injections wait for a request that  review case only, no run    fixed
      during a replay acts on the               carries no mark.                        arms the bits during a
      marked request presented                                                          replay
      again, and gives a fatal
      fault in place of one replay.
R19   The ring run expected           moderate  The ring run checks the ten-bit         ring and replay runs        fixed
      ``INJECT`` bits 8 and 9 to                register, and the replay run covers
      read as zero, and no run                  both bits. Section 7.1 of the
      covered them. The                         microarchitecture document and this
      microarchitecture document                table were corrected.
      still gave a 237-bit result.
P1    A core took a SnpSharedFwd      serious   The tracker entry is freed only when    protocol case M1 in the     fixed
      before its own unique                     the completion has transferred at the   cases run, model runs
      completion, which still waited            port. The interconnect delivers to      messages_p1 and
      at a completion port held not             each core its completions and snoops    pipeline_p1
      ready, and had nothing to                 of one set in the order in which they
      forward.                                  left the slice.
P2    A unique line forwarded by a    serious   A core installs a unique line with      protocol case M2 in the     fixed
      dirty owner was installed                 data from a core as modified.           cases run, model run
      clean and dropped by Evict,                                                       messages_p2
      and a later reader got the
      stale L3 data.
P3    A core that had its completion  serious   A core holds every snoop to such a      protocol case M3 in the     fixed
      but not yet its data got a                line until the data arrives, which      cases run, model run
      forwarding snoop and forwarded            waits only on the L3 or another core.   messages_p3
      a line that it did not hold.
P4    A core that held a snoop until  serious   A core answers snoops from its present  protocol case M4 in the     fixed
      its own waiting request to the            state while its own request waits.      cases run, model run
      line completed deadlocked with                                                    messages_p4
      the slice, which held that
      request behind the snooping
      one.
P5    A replay of a slot whose        serious   The slot status records a committed     protocol case R1 in the     fixed
      completion was queued but not             completion, and the slot replay then    cases run, model run
      yet sent, with ``cmp_ready``              blocks the set again but builds no      pipeline_p5
      low, queued the completion a              completion. A completion that leaves
      second time.                              during the replay cancels its slot's
                                                event.
P6    After a replay, a request       serious   Discarded responses are presented       protocol cases R2 and R3    fixed
      presented again waited on a               again in their own order, and the       in the cases run, model
      set whose slot expected a                 response port opens once they have      run pipeline_p6
      response, and the response                been, whatever the requests do
      port stayed closed until every            (section 2). The request in the
      discarded request had been                request register at the mismatch goes
      accepted.                                 back behind the discarded requests.
R20   A wrong row read from a replay  serious   Release 1.2 folds the slot and word     make upset-sim, cases 37    fixed
      macro, or a transient on the              index into the record code and the      to 42 (silently wrong on
      row address or the status read            slot into the status code, checked      release 1.1)
      multiplexer, gives both                   against the twins' slots
      sequences the same wrong                  (specification, section 2). A wrong
      record or a status without its            row or entry reads uncorrectable and
      outstanding bit. The slot is              is fatal with cause bit 3 or 4.
      then replayed wrongly or not
      at all.
R21   A lost flush lets younger       moderate  The specification claimed one cycle.    ``make upset-sim``, cases   fixed
      events commit for two cycles              It now states that the strobes of two   10 to 32, each fatal at
      after the twin difference,                cycles can commit before the fatal      the second edge after the
      because the comparators stop              state (section 5.4). The fatal net      upset
      on the fatal flag alone.                  keeps its release 1.0 function,
                                                because a change there reaches most
                                                registers of the slice and cannot be
                                                made as an ECO. Every such case ends
                                                fatal with cause bit 6.
R22   An upset that clears the fatal  moderate  Release 1.2 has two fatal flags in      make upset-sim, cases 43    fixed
      flag reopens the slice for two            instances of their own, each set again  and 44 (fault_fatal falls
      cycles, and commits resume.               by the other; the fatal net and         on release 1.1)
                                                fault_fatal are their OR, and a flag
                                                set alone records cause bit 7 or 8
                                                (specification, section 10).
R23   ``INJECT`` bits 10 and 11       moderate  Every other term is covered by a        ``make upset-sim``, cases   fixed
      reach 2 of the 23 twin-check              forced upset in the simulation of the   10 to 33
      terms, so the bench cannot                RTL (specification, section 11).
      catch a lost term.
R24   The twin check has no timing    minor     Budget added (specification, section    sign-off slack of release   fixed
      budget, and its cone starts at            13.4). The twin comparator is placed    1.1
      the 552 result bits of the                beside the first.
      commit path.
R25   Documents did not list the      minor     Interface section 8, specification      review case only            fixed
      twin check among the fatal                sections 3, 5.4, 5.5 and 11 and the
      causes, nor all that stays                microarchitecture document were
      single.                                   corrected.
R26   A fault on the shared row       serious   The set (9 bits) and the way (4 bits)   make upset-sim, cases 34    fixed
      address, a macro's own decode             are folded into the entry code with     to 36 (silently wrong on
      or the half select returns a              odd-weight columns outside the parity   release 1.1)
      clean directory entry of                  row; the set term is registered from
      another set to both copies                the request a stage ahead
      alike (the checker takes the              (specification, section 2). A wrong
      leader's read data), so a tag             address of 1 to 3 bits is always
      can hit on another line's                 uncorrectable and fatal with cause bit
      entry or a present line reads             2; 127 of 8,191 address differences
      as a miss; wrong snoops,                  alias.
      completions or an overwritten
      entry of another set follow.
      Section 5.5 did not list it.
R27   The output queues decode        serious   Each entry is coded at its write        make upset-sim, case 46     fixed
      without an address: a select              position and lap and checked against a  (completion queue) and 52
      fault in a queue's read                   second pointer copy; an uncorrectable   (snoop queue)
      multiplexer sends another                 word is never presented and is fatal
      entry, clean, through both                with cause bit 5. The ingress's
      port register copies, so a                retained words get the same code.
      completion is sent twice and
      another never.
R28   The slot-status clear after a   serious   The clear is coded at the slot sent; a  make upset-sim, case 47     fixed
      completion was coded at the               clear that lands elsewhere reads
      entry that it lands in, so a              uncorrectable at the next scan (cause
      clear in the wrong entry left             bit 4). A lost clear stays single
      a clean free word and the                 (section 5.5).
      slot's response was lost at
      the next replay.
R29   One register both selected the  serious   Every status and record read is         make upset-sim, cases 17,   fixed
      scan's status read and named              checked against the twins' slots,       20, 25 and 50
      its expected slot, so its                 while the select comes from the first
      upset moved both and a slot               copies (specification, section 2.3).
      was skipped silently.                     The review's case, a flip of the scan
                                                slot register, is already caught on
                                                release 1.1 by the twin sequence (case
                                                50), so the fix narrows the time to
                                                detection rather than closing a silent
                                                loss.
R30   One upset in the clk-domain     serious   Each domain has two reset               make upset-sim, case 48     fixed
      reset synchronizer cleared                synchronizers whose outputs are ANDed,  (fatal state) and 49 (in
      both fatal flags and the                  so one upset resets nothing; the        traffic)
      causes and re-initialized the             release is at most one cycle earlier
      directory.                                (specification, section 8.2).
R31   The two fatal flags had the     moderate  Each flag is an instance of its own     make upset-sim, cases 43,   fixed
      same next-state logic, which              module, kept as its own hierarchy in    44 and 51 on the flag
      synthesis could share, so one             the netlist, with its own next-state    registers; netlist
      transient on it could clear               logic.                                  instances
      both.                                                                             u_replay.u_fatal_a and
                                                                                        u_replay.u_fatal_b
R32   An upset of the initialization  moderate  Release 1.3: the controller's twin      make upset-sim, cases 56    fixed
      row counter leaves rows with              compares the count in every cycle and   and 63 (56 silently wrong
      power-up contents in all 16               the slice is fatal before the port      on release 1.2)
      macros, some of which read                opens (R39).
      later as corrected entries.
R33   A lost or misdirected replay-   moderate  Release 1.4: a per-slot epoch, one      make upset-sim, cases 72    fixed
      record write leaves a clean               more address bit of the record code,    to 74 (silently wrong on
      record of a retired request,              inverts at each record write, and one   release 1.3)
      which a later replay commits.             of the status code inverts at each
      A lost slot-status clear                  lookup commit and clear. A stale
      leaves a retired slot                     record or status word then reads
      outstanding.                              uncorrectable (causes 3 and 4,
                                                specification sections 2.2 and 5.5).
R34   A latent single-bit error in a  moderate  Release 1.4: the 12 unused bits hold    make upset-sim, cases 75    fixed
      word plus a single-bit wrong-             an address check of the set and way,    and 76 (silently wrong on
      row read decodes as corrected,            written on every directory write and    release 1.3); aliasing
      at the wrong address.                     checked after correction in the TC      generator
                                                stage. One to six differing address
                                                bits with one error are now
                                                uncorrectable (cause 2, specification
                                                sections 2.1, 2.3 and 2.4). No scrub
                                                is built.
R35   The specification claimed that  moderate  Corrected (section 2.6). The EC         scripts/stage_slack.tcl on  fixed
      the address term adds no logic            stage's worst setup slack at SS was     the release layouts
      depth after the macro data                measured on the routed layouts of both
      arrives; it adds one XOR level            releases.
      in the worst case.
R36   Cost figures did not add up,    minor     Re-measured from synthesis and          review case only            fixed
      and the microarchitecture                 corrected.
      document's unit table was not
      updated.
R37   The interface and               minor     Interface sections 7 and 8 and          review case only            fixed
      specification overstated the              specification sections 2.3 and 5.5
      address check's coverage (no              corrected.
      aliasing, no single-error
      interaction, expected address
      apart from every select).
R38   An upset that drops the R0      serious   The R0 load enable has a twin register  make upset-sim, case 45     fixed
      load enable for one cycle                 compared in every cycle; a difference   (silently wrong on release
      leaves the previous read of               is fatal with cause bit 5               1.1)
      the same set in R0, clean at              (specification, section 4.2).
      the request's address, and
      both copies take it: a present
      line reads as a miss and the
      slice sends a wrong L3
      request.
R39   An upset that clears the        serious   A twin of the controller (section 5.4)  make upset-sim, cases 53    fixed
      initialization done flag in               with its own count and flags, compared  to 64 (53 to 60 silently
      operation closes the request              in every cycle. The directory is        wrong on release 1.2)
      port and raises the enable:               written only while both enables are
      every row of all 16 macros is             set and the port opens only while both
      written Invalid over 256                  done flags are, and a difference is
      cycles and the port reopens               fatal with cause bit 6 at the second
      with no fault. A request to a             edge. Spare cells, metal only.
      line held modified then reads
      the L3. An enable set in
      operation writes rows in the
      same way.
R40   An upset of ``CONTROL[0]``      serious   A twin of the quiesce flop loads the    make upset-sim, cases 67    fixed
      (quiesce) holds the request               same next state. Either flop holds the  to 70
      port for good with no fault,              ports, and a difference is fatal with
      or clears a quiesce that                  cause bit 6. Spare cells, metal only.
      software holds to drain before
      a reset.
R41   An upset of the ring node's     moderate  Release 1.4: a parity bit over the      make upset-sim, cases 77    fixed
      held address or write flag                held write flag, address and acting     to 88 (silently wrong on
      turns an access into another,             data bits is checked in the cycle the   release 1.3)
      for example a write to INJECT             access acts, and one over the read
      into a write of CONTROL.                  data when the response leaves. A
                                                mismatch drops the access and answers
                                                it with error (interface document,
                                                section 4.1).
R42   The fill-bus stages' valid      moderate  None: the fill bus is the neighbouring  review case only            open
      flops are single: an upset                L3's, which codes and checks its own
      repeats or drops a fill with              fills. Listed in section 5.5.
      no fault.
R43   A transient on ``scan_en`` or   moderate  None: both are static chip-level pins   review case only            open
      ``test_mode`` in functional               in functional operation, outside the
      operation loads scan data or              single-upset model. Listed in section
      disables the macros for one               5.5.
      edge, with no fault.
R44   The twins turn harmless upsets  moderate  Accepted: listed in section 5.5 as an   make upset-sim, case 64     open
      into a fatal state (a row                 availability cost.
      count after initialization,
      either compare register).
R45   The 13 non-scan flops are       moderate  Release 1.3 stated the constraint       make scan-sim on the        fixed
      unknown after a scan capture,             (rst_n low through shift and capture).  routed netlist
      which reaches the enables and             Release 1.4 builds the twins as scan
      cause bit 6.                              flops on the chains, so only the eight
                                                reset-synchronizer flops stay off them
                                                (specification, section 9).
R46   After an upset of one done      moderate  The ring's ready and                    make upset-sim, case 71     fixed
      flag the AND keeps the ring               ``STATUS.init_done`` take the OR of
      answering with error for 257              the done flags. Spare cells, metal
      cycles, so FATAL_CAUSE cannot             only.
      be read in the fatal state.
R47   The interface said that the     minor     Interface section 7 corrected.          review case only            fixed
      fault outputs stay low until
      initialization ends, but a
      count upset is fatal during
      it.
R48   Specification sections 3, 2.6,  minor     Corrected.                              review case only            fixed
      5.4 and 10 did not name the
      twin or its cause.
R49   The RTL change is made in       moderate  None needed: release 1.2's RTL and      make release-1.2 (md5 of    answered
      ``rtl/`` rather than as a                 scripts stay at the commit that make    its DEF)
      patch applied to a copy.                  release-1.2 rebuilds, and rtl/ states
                                                release 1.3 as the spares build it.
                                                Its synthesis serves only as the
                                                reference of equivalence.
R50   After a count upset during      minor     Accepted: the rows are written Invalid  make upset-sim, cases 56    open
      initialization the slice is               at their own address in a slice that    and 63
      fatal, but the enable stays on            has served no request, and the reset
      until the first count ends, so            that leaves the fatal state writes
      rows are written in the fatal             them again. Listed in sections 5.5 and
      state.                                    10.
R51   After a reset of the clk        moderate  The directory initialization after      make upset-sim, case 89     fixed
      domain alone the record epochs            each reset also writes every replay-    (silently wrong before the
      restart at 0, while the replay            macro row at epoch 0, so a lost first   fix and on release 1.3)
      macros keep records of epoch              write reads uncorrectable (cause 3).
      1. A lost first record write              Power-up contents no longer pass by
      of such a slot reads clean,               chance.
      and a replay commits the old
      record.
R52   A lost slot-status write of a   moderate  The status epoch inverts in every       make upset-sim, case 90     fixed
      response commit or a mark was             cycle in which the entry is written,    (silently wrong before the
      not caught, because only                  and the winning write is coded at the   fix and on release 1.3)
      lookup commits and clears                 new epoch. A lookup commit and a clear
      moved the status epoch. A                 of one slot in one cycle is fatal with
      replay then waits for a                   cause 4.
      response already received, and
      the set hangs with no fault.
R53   An upset of the node's held     minor     Interface section 4.1: a response       review case only            fixed
      write flag after a write acted            whose echo differs from the request
      makes the performed write                 does not tell whether the access was
      answer with error, and                    performed, so software reads CONTROL
      software that repeats it re-              or INJECT back before it repeats a
      arms a one-shot injection.                write. Listed in section 5.5.
R54   The register count of the cost  minor     Re-measured from synthesis              synthesis report            fixed
      table left out the four ring              (specification, section 2.6).
      parity flops.
R55   The interface document still    minor     Interface section 7 corrected.          review case only            fixed
      described the Invalid entry as
      all-zero data and the aliasing
      of release 1.3.
R56   The completion port's sent      moderate  A second sent register pair is loaded   make upset-sim, cases 92    fixed
      registers, which free the                 from port copy B and compared in every  and 93 (silently wrong
      tracker entry and clear the               cycle; a difference is fatal with       before the fix and on
      slot status of a completion               cause 5, like a port register           release 1.3)
      that left, were single. An                difference.
      upset of the slot field frees
      and clears another slot, and
      the completion's own set hangs
      with no fault.
R57   The floorplan-utilization       minor     Every row of ``signoff/pending`` now    review case only            fixed
      row of ``signoff/pending``                quotes the figures of the run that it
      gave the first layout's                   names; the row names release 1.5's
      placed utilization (58.8%),               whole run.
      where the README and the run
      record gave the final
      layout's (58.4%).
R58   The response port took 7 snoop  serious   Response stores of 16 words with a      workload run: response      fixed
      responses in 9 cycles while               ready limit of 15 and a (14,8) code     burst and second rate
      responses waited: the 8-word              (specification, sections 4.3, 4.4 and   window (fail on release
      response store's ready limit              5.2).                                   1.5's RTL)
      of 7 was two words short of
      the 9-cycle round trip. At two
      responses per request the
      slice accepted 390 requests
      per kcycle.
R59   The throughput figure was       moderate  The workload run measures the figure    workload run, second rate   fixed
      measured on the workload mix              over a window of ReadUnique to lines    window
      at about 1.1 responses per                of two sharers and prints the
      request, lighter than the                 responses per request beside it
      condition of two that the                 (specification, section 13.6).
      specification states.
R60   The round-trip table gave 9     minor     Specification section 4.4 corrected,    review case only            fixed
      cycles for the snoop and L3               with the round trip defined from edge
      credits, which are taken again            to edge.
      10 cycles after acceptance.
R61   Section 2 of this document      minor     At most nine responses are retained at  replay run; review          fixed
      bounded the replay's reopening            a flush, so srsp_ready rises at the     simulation
      by an 8-word store, which no              latest in the tenth cycle after
      longer holds.                             fault_replay falls (section 2).
R62   The integration notes and the   moderate  Both give release 1.6's counts of each  scan shift simulation of    fixed
      floorplan document gave the               grade's stitched chains.                each grade
      new clock-gate count beside
      the chain figures of release
      1.4.
R63   The coverage limits gave 27%    minor     Specification section 5.5 corrected.    review case only            fixed
      to 47% of random words
      decoding as clean or
      corrected, where the (14,8)
      code passes 23%.
R64   In dir_ingress the response     minor     None in this release: the names change  review case only            open
      store's widths, columns and               no logic, and a change of the RTL text
      limit are written for 16                  would need new layouts of both grades.
      words, so RESPONSE_INDEX reads            A change of depth must change the
      like a parameter that it is               widths with it.
      not.
R65   The response ready limit never  minor     Stated as a guard in specification      review case only            fixed
      acts in fault-free traffic (at            section 4.3.
      most 8 retained before a
      take), so no test can catch a
      change of it.
====  ==============================  ========  ======================================  ==========================  ======

2. Replay order of the RTL against P6
=====================================

The pipeline model opens the response port when the slot replays end. The
RTL opens it a little later, once the discarded responses have been
presented again. The question is whether a request presented again can
then wait on a set whose slot needs a response while ``srsp_ready`` is
low, which is the case of the P6 counterexample.

The RTL's order cannot deadlock in this case. Each port of the ingress
reopens on its own retained events alone. ``srsp_ready`` waits only for
the discarded responses to be presented again, one per cycle on a response
lane that never stalls, and for room among the retained responses, which
their commits free a few cycles later. No term of its condition depends on
the request port. At most nine responses are retained at a flush, the
ones taken in the eight cycles before the mismatch and in its cycle, so
``srsp_ready`` rises at the latest in the tenth cycle after
``fault_replay`` falls, and earlier when fewer were retained, whether or
not a request presented again is blocked. A
blocked request keeps only ``req_ready`` low, as it does in normal
operation. The responses that its set waits for are then taken, and the
request is accepted once the older completion has transferred. A further
mismatch in this time starts a new replay, which the marks and the limit
of 33 replays bound.

Protocol case R2 drives the counterexample on the RTL. Its CleanUnique is
blocked behind the ReadUnique presented again while the two snoop
responses are due, and the case ends in a drain time-out if the response
port stays closed. The model does not contain the later opening, so it is
checked on the RTL alone, by this case.

3. Checked without finding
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
