.. ----------------------------------------------------------------------
.. protocol_models.rst  protocol model checks of dir_slice
.. ----------------------------------------------------------------------

============================================
Mbarara-DIR directory slice: protocol models
============================================

1. Models
=========

The coherence protocol of the slice is checked by two Murphi models
before its RTL is written. The message model (``dir_messages.m``) takes
the decision table of the interface specification, section 5, as one
atomic lookup per request and checks the protocol between the cores, the
slice and the L3. The pipeline model (``dir_pipeline.m``) runs the lookup
pipeline cycle by cycle with its tracker, replay records, slot-status
array, output queues and credits, injects compare mismatches and checks
that replay keeps the behaviour of the message model. Both are built
from ``model/murphi/`` by ``make model`` (section 6).

The models hold the stores' contents as values, not as coded words at
addresses, and the fault they inject is a compare mismatch. The address
checks of the coded stores, the twin checks, the reset synchronizers
and the two fatal flags of release 1.2 change no message, decision or
replay order, so the models were not changed for them. Neither do the
epochs of the replay record and the slot status, the directory's address
check, the ring's parity and the second sent registers of release 1.4,
which only turn a faulty word into a fatal state. Those mechanisms are
checked by the forced upsets of ``make upset-sim`` on the RTL.

Each model is run at the smallest size at which requests collide. The
sizes are given in the table below.

=====================  ===========  ==========  =====================================
Run                    Cores        Lines       Other sizes
=====================  ===========  ==========  =====================================
dir_messages           3            2, one set  one way, versions 0 to 2
dir_pipeline           2            2, 2 sets   one way each, 2 slots, queues of 2,
                                                1 mismatch, no stores
dir_pipeline_victim    2            2, one set  one way, 2 slots, queues of 2,
                                                2 mismatches, versions 0 to 1
=====================  ===========  ==========  =====================================

2. Message model
================

2.1 Contents
------------

Every channel of section 2 of the interface specification is modelled
on its own: the request channel in arrival order, and per core a snoop
channel, a response channel, a completion channel and a data channel
that carries lines from the L3 or from a forwarding core. The L3 serves
each L3 request later, with the version that it holds at that time.
Each core keeps an I, S, E or M state and a version per line, has at
most one request outstanding, and keeps a line in its write-back buffer
from a WriteBack or Evict until that request completes. Data is a
version number. A store in E or M increments it and the last written
version is kept beside the model for the checks.

The slice holds one way of one set, so a request for the second line
evicts the first as a victim. A request to the set waits until the
completion of the previous one has been sent, which is the set-conflict
rule of the ordering section, and is then decided as in the decision
table. A message that the receiving state does not expect stops the
check with an error (a forwarding snoop to a core without a unique copy,
a completion without a request, a response from a core that was not a
target, a read by the recorded owner).

2.2 Left out
------------

The model leaves out a second outstanding request from one core, the
transaction identifier, reserved opcodes, error completions from faulty
cores (the read-by-owner row is treated as an error, because cores that
follow the specification never reach it) and anything below the message
level.

3. Pipeline model
=================

3.1 Contents
------------

One rule is the clock edge. It sends the heads of the output queues to
the ports, ages the events in the two lanes, compares and commits the
oldest, runs the replay sequence, issues into the lanes and takes the
request port. The request port is ready only before a read-phase edge,
and a request is accepted on the read-phase edge that follows unless it
is stalled. The directory entry is read at acceptance and written at the
commit. The only stalls are the ones of the plan: set conflict, full
tracker, missing output credit, initialization, replay and the fatal
state. There is no bypass.

The tables are modelled as in the plan. The tracker holds per slot its
state, its set and the responses still expected. The replay record is
written once at the lookup commit with the request, the overwritten
entry, the snoop targets and the L3 flag. The slot-status array holds the
responses received, the replayed mark and whether the completion has been
queued. Credit for a completion, a snoop and an L3 request is taken at
issue and returned for outputs that the event did not produce.

A mismatch is a nondeterministic choice at any compare, bounded per run.
The event in compare and every younger event are discarded and their
credits returned, the trackers are reset, and every outstanding slot is
replayed in commit order from its saved entry. The discarded requests
and responses are then presented again. A mismatch on an event that is
already marked is fatal. The leader and the checker compute the same
function, so only one copy is modelled and the mismatch stands for any
difference between them.

The cores, the L3 and the channels are those of the message model. The
environment can hold ``cmp_ready`` low for any number of cycles, and a
snoop or L3 request waits while its receiver is busy.

3.2 Cut down
------------

The first full run (commit seven cycles after acceptance, two mismatches,
stores) explored 28.7 million states and did not finish its progress
check within five minutes. The model was therefore cut down as listed
below.

- The commit is three cycles after acceptance instead of seven. Three is
  the least that keeps two requests of one set in flight together, and
  the extra stages only delay the commit.
- The two-set run has no stores, so it checks ownership, order and
  progress but not versions. Versions are checked by the victim run and
  by the message model.
- The two-set run injects one mismatch. The second mismatch and the
  fatal state are checked by the victim run.
- Initialization lasts one cycle instead of 256.

The model leaves out the ECC of every store, the register ring and the
INJECT register, the fill bus, the limit of 33 replays without progress
(each run injects at most two mismatches), the transaction identifier
and the split of a snoop word into two copies of the port register.

The model has one ingress, as it has one copy. A request is presented
again until it is accepted and then advances, so the ingress advance of
specification section 5.3 is the model's acceptance itself. A wrong
advance in one or both ingress copies is a difference between the
copies, which the nondeterministic mismatch at the compare already
stands for. The model therefore did not change with that section, and
the skip or repeat that the check prevents is tested on the RTL by
``INJECT`` bits 8 and 9 in the replay run.

4. Properties
=============

Both models check the properties in the table below after every step.
The progress property is checked from every reached state.

==========  ==========================================================
Property    Check
==========  ==========================================================
Ownership   A line in E or M is held by no other core (both models).
            A line held by a core is in its entry, or a snoop for it
            is on the way to that core (message model).
Data        Every line held by a core, and every line delivered to a
            core, has the last written version. The L3 holds the last
            version when no core holds the line modified.
Order       A request to a set is looked up only after the completion
            of the previous one has been sent. No snoop to a core leaves
            the slice while an earlier completion to that core for the
            same set is still queued. A requester gets its completion
            only after every response to its snoops. A completion is
            queued once per request.
Replay      A replayed slot decides as it did first. One slot per set.
            Credits match the queue contents and the events in flight.
            No response is dropped.
Progress    From every reached state the slice, the cores and every
            channel can reach the idle state (or the fatal state).
            A state with no enabled rule is a deadlock.
==========  ==========================================================

5. Findings and decisions
=========================

The models found the six problems below and the protocol was decided as
stated. Each decision is switched by a constant in the model, and
``make model`` undoes each one to show its counterexample (section 6).
The directed test for each is in ``tests/cases/protocol_cases.txt``.

====  ===============================================  ===========================================  =======
ID    Counterexample                                   Decision                                     Case
====  ===============================================  ===========================================  =======
P1    A core took a SnpSharedFwd before its own        The tracker entry is freed when the          M1
      unique completion, which sat in the other        completion has transferred at the port,
      channel, and had nothing to forward. In the      and the interconnect delivers to a core
      pipeline model the same happened at the port     its completions and snoops of one set in
      when the entry was freed at the commit of the    the order in which they left the slice.
      completion and ``cmp_ready`` was low.
P2    A unique line forwarded by a dirty owner was     A unique grant with data from a core is      M2
      installed clean, dropped by Evict, and a later   installed modified, because the owner did
      reader got the stale L3 version.                 not write it back.
P3    A core with its completion but not yet its       A core holds any snoop to a line whose       M3
      data got a forwarding snoop and forwarded a      read has completed until the data arrives.
      line that it did not hold.                       This waits only on the L3 or another core.
P4    A core that held a snoop until its own queued    A core answers snoops from its present       M4
      request to the line completed deadlocked with    state while its own request has not yet
      the slice, which blocked that request behind     completed.
      the snooping one.
P5    A replay of a slot whose completion was queued   The slot-status word keeps a completion-     R1
      but not yet sent (``cmp_ready`` low) queued the  queued bit. A slot with that bit set is
      completion a second time.                        restored and blocks its set again, but
                                                       sends nothing.
P6    After a replay, a request presented again        ``srsp_ready`` rises when the slot replays   R2
      waited on a set whose slot expected a response,  end. Discarded responses are presented
      and the response port stayed closed until all    again in their own order, not behind the
      discarded requests had been accepted.            discarded requests.
====  ===============================================  ===========================================  =======

The writer also had to decide the points below, which the models then
confirmed.

- A core writes the line to the L3 before it sends WriteBack, and it
  writes a modified line to the L3 before it answers SnpInv or
  SnpSharedFwd.
- The request in the request register at a mismatch goes back behind the
  discarded requests, so that requests are still accepted in arrival
  order (case R3).
- A WriteBack that meets a SnpSharedFwd leaves the writer in the sharer
  vector without a copy. This is safe, and the next invalidating request
  sends it one snoop that it answers as invalidated (case M6).
- The rows for a read by the recorded owner and for CleanUnique by the
  owner are never reached by cores that follow the interface. They are
  kept for faulty cores and tested directly (case M10).
- A replay of a slot repeats its victim, targets and L3 flag. The model
  asserts this for every replay.

6. Running the models
=====================

``make model`` runs the three configurations of section 1 and then each
counterexample. It is not part of CI. The models are translated by rumur
(Debian package ``rumur``) with four threads and deadlock detection on,
and the verifiers are compiled with ``-O2 -mcx16``. A run that ends in a
time-out of five minutes, a crash or a build error fails. A
counterexample run passes only when the verifier stops with the expected
error. Logs are kept in ``build/murphi/``.

The last run gave the results in the table below (wall time on four
threads, compile time not included). The whole target takes about six
minutes with compilation. The states explored before a counterexample
change from run to run with the order of the threads.

======================  =================  ========  ===============================
Run                     States             Time      Result
======================  =================  ========  ===============================
dir_messages            322,417            12 s      no error
dir_pipeline            2,758,241          75 s      no error
dir_pipeline_victim     1,355,403          44 s      no error
messages_p1             49                 0 s       forwarding snoop without a copy
messages_p2             8,646              0 s       L3 not current
messages_p3             60                 0 s       forwarding snoop without a copy
messages_p4             32,379             0 s       deadlock
pipeline_p1             385                0 s       snoop before earlier completion
pipeline_p5             2,377              0 s       completion queued twice
pipeline_p6             2,752,237          79 s      progress property violated
======================  =================  ========  ===============================
