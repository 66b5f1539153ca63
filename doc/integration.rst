.. ----------------------------------------------------------------------
.. integration.rst  notes for placing the slice in the chip
.. ----------------------------------------------------------------------

================================================
Mbarara-DIR directory slice: integration notes
================================================

1. Block
========

``dir_slice`` is one coherence directory slice of the eight-core cluster,
delivered as a hard block on ASAP7. The chip holds eight instances,
selected by PA[8:6]. Each is a flat block of about 48,000 cells and 20
macros in a core of 248.40 by 155.52 um, wider east to west, with signals
on M1 to M7 and its supply pins on M9 (M8 holds only via stacks). The
behaviour at the ports is specified in the interface document (*Mbarara-DIR directory slice:
interface*), and the design and its budgets in the specification
(*Mbarara-DIR directory slice: specification*). Both are cited below by
section.

2. Ports and edges
==================

Each interface leaves the block on one edge, as listed below. The pin
positions and layers are in the LEF view.

=====  ===============================================  =====
Edge   Interfaces                                       Pins
=====  ===============================================  =====
south  cluster requests, snoop responses, completions,  210
       snoops, ``clk``, ``rst_n``
north  L3 requests, faults, register ring, scan and     208
       ``test_mode``
west   fill bus in from the neighbour L3                289
east   fill bus out to the neighbour L3                 289
=====  ===============================================  =====

The neighbour L3's fill bus crosses the slice west to east through two
register stages, so the slices and the neighbour must be abutted or
routed so that the bus enters on the west and leaves on the east. Each
input goes first to a register, and each output comes from a register.

The fault outputs go to the safety island. ``fault_fatal`` and
``fault_replay`` are levels. ``fault_ecc`` is a one-cycle pulse on
``clk``, so a receiver on another clock must stretch or synchronize it, or
read the ``ECC_CORR`` counter instead.

3. Interconnect and cores
=========================

The interconnect must deliver to each core its completions and snoops of
one set in the order in which they left the slice. The slice sends no
snoop for a set before the set's earlier completion has transferred at
its port, so a core that receives a snoop already holds the completion of
its own earlier request to that set. An interconnect that lets a snoop
overtake that completion can ask a core to forward a line before the core
has the completion that made it the owner (interface document, section
6). Traffic of different sets, and the L3 requests, need no such order.

The cores must answer snoops independently of their own outstanding
requests and follow the other core rules of the interface document,
section 3.2.

4. Clocks
=========

The slice takes the two clocks below, which are asynchronous to each
other. All crossings between them are inside the slice.

============  ========  =======  =====================================
Clock         Function  Shift    Pin and tree
============  ========  =======  =====================================
``clk``       850 MHz   100 MHz  south pin, tree balanced over flops
                                 and macro clock pins
``ring_clk``  100 MHz   100 MHz  north pin, tree local to the central
                                 channel
============  ========  =======  =====================================

The port budgets count from the mean clock arrival at the slice's
registers. The chip's clock tree must therefore be balanced to the
insertion delay given in the slice's timing model, and the chip-level
paths to each port must fit the external delay of that port.

5. Resets
=========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released synchronously inside
the slice, and must be held low for at least 4 cycles of its clock with
the clock running (specification, section 8.2).

The ``clk`` domain loses the directory in a reset. A reset of ``rst_n``
alone is allowed only while no L2 cache holds a line of this slice and no
snoop response to it is pending (interface document, section 7). The
simplest way to meet this rule is to reset the whole cluster with the
slice. Where the slice is reset alone, the chip follows the steps below.

1. Stop new requests from the cores to this slice and flush its lines
   from the L2 caches. The WriteBack and Evict requests of the flush
   complete normally.
2. Set ``CONTROL`` bit 0 so that no further request is accepted.
3. Wait until ``STATUS`` shows the slice quiesced with zero outstanding
   slots, and until all output transfers have been taken.
4. Assert ``rst_n`` for at least 4 ``clk`` cycles.
5. Wait until ``STATUS`` bit 0 shows initialization done, 256 cycles
   after release. Until then ``req_ready`` and ``srsp_ready`` stay low.

During a ``clk`` reset and the initialization after it, ``req_ready`` and
``srsp_ready`` are low, so no request or response is taken. The register
ring keeps forwarding, and this node answers accesses with ``error`` while
``rst_n`` is low.

During a reset of ``ring_rst_n`` alone the node forwards nothing, and a
frame sent round the ring in that time is lost. The ring master must
therefore reset the ring together with its nodes, or time out and send the
frame again. The node takes frames from the third ``ring_clk`` edge after
``ring_rst_n`` rises.

The fill-bus stages have no reset, so they keep passing the neighbour's
fills while the slice is in reset. The neighbour must hold
``fill_in_valid`` low for at least two ``clk`` cycles during its reset
to empty them.

After ``fault_fatal`` the directory no longer matches the caches, so the
slice leaves the fatal state only through a reset under the rule above.

6. Scan
=======

Each flop is on one of 16 scan chains. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``ring_clk``. In shift both clocks run at 100 MHz,
``test_mode`` and ``scan_en`` are high, the clock gates are open and the
macros are disabled. ``scan_in`` and ``scan_out`` have a budget of 3 ns,
and ``scan_en`` needs a buffer tree at chip level as well as inside
the slice. ``test_mode`` is static and must be low in functional
operation, together with ``scan_en``. The chain order and lengths are
written with the routed database.

7. Hand-off views
=================

The Makefile builds the views below from a clean checkout, and the README
lists the commands.

=====================  ===========  ====================================
View                   Format       Content
=====================  ===========  ====================================
routed database        DEF          placed and routed block
layout                 GDS          block merged with the cells and
                                    macros
abstract               LEF          outline, pins and obstructions
netlist                Verilog      routed netlist
parasitics             SPEF         extracted from the routed block
timing model           Liberty      one view per corner
constraints            SDC          ``func`` and ``shift`` modes
cell libraries         Liberty      restricted libraries, with the
                                    script that builds them from the
                                    kit
=====================  ===========  ====================================

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
0 C). The macros have only a typical timing view, so each timing figure
on a path into or out of a macro is an estimate. The restricted libraries
remove cells from the installed kit and add none, so the kit's rule decks
apply to the GDS unchanged.

8. Budgets
==========

The external delays at the ports are given in the interface document,
section 2. The chip must meet them from its registers, and the slice
meets the internal budgets derived in the specification, section 13.3.
The minimum external delay is zero on all ports, so the chip may drive
the inputs directly from a register on the same clock. The fill bus takes
590 ps on each side of the slice, and the ring 4 ns at 100 MHz.

9. Power
========

The slice has one supply pair, VDD and VSS, with no power domains or
switches. The supply pins are the 24 VDD and 24 VSS vertical straps on
M9, and the chip grid connects to them from above or with its own M8
straps across them.

The static IR drop inside the slice is held within 3% of the supply on
each rail, measured from its supply pins, with 1.5 mW per directory macro
and 0.6 mW per replay macro (26.4 mW for the 20 macros). The drop in the
chip's grid down to those pins adds to it, so the chip budget must keep
a separate share for that part. The standard-cell power of the slice comes
from the workload run and is reported in the README with the measured
results.
