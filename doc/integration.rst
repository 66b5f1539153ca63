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
selected by PA[8:6]. Each is a flat block of 72,550 placed cells (53,012
in synthesis, 14,265 registers) in the 850 MHz grade, and 71,626
(52,958 in synthesis) in the 950 MHz grade, and 20 macros on a
die of 252.72 by 159.84 um, wider east to west, with signals on M2 to M7
and its supply pins on M9 (M8 holds only via stacks). The behaviour at the
ports is specified in the interface document
(*Mbarara-DIR directory slice: interface*), and the design and its
budgets in the specification (*Mbarara-DIR directory slice:
specification*). Both are cited below by section.

The views come from ``make handoff`` and are described, with their
checks, in *Mbarara-DIR directory slice: hand-off set*. Figures in
sections 1, 1.6, 7, 8.2 and 9 come from release 1.6's sign-off runs of
both grades (``runs/release_1_6.rst``) and their views, those of section
1.5 from release 1.5's (``runs/grade_950.rst``), those of sections 1.4
and 4 from release 1.4's (``runs/respin_1_4.rst``) and its views, those of section 1.3 from
release 1.3's and those of section 1.2 from release 1.2's whole run
(``runs/respin_1_2.rst``, section 3). Figures elsewhere come from
release 1.1 unless they name release 1.0, and were not measured again
for later releases: their boundary is built by the same scripts, and
the model check of each release's own views holds its boundary timing
within the tolerance of section 8.1.

1.1 Release 1.1 against release 1.0
-----------------------------------

Release 1.1 is a functional ECO on release 1.0's routed database, so the
chip's integration of release 1.0 still holds. The pins, their shapes,
layers and order, the outline, the macro places, the power grid and its
connection to the chip's Pad straps are unchanged, and sign-off's frozen
check holds them against the release 1.0 DEF. The changes that the chip
sees are listed below.

==============================  ==============================================
Item                            Change in release 1.1
==============================  ==============================================
``FATAL_CAUSE``                 bit 6: a twin check of the comparator, the
                                replay sequence or the fatal flag failed
                                (interface document, section 4.3)
``INJECT``                      bits 10 and 11 test the two twin checks; each
                                must give ``fault_fatal`` with cause bit 6
                                alone (interface document, section 4.4)
``fault_fatal``                 also raised by the twin checks, at the second
                                edge after the upset (specification, section
                                5.4)
Scan chains                     230 more flops, chains of 920 or 921 flops and
                                new output polarities (section 7)
Timing model                    same pins and arcs, new figures from the ECO
                                layout (section 8)
Hold margins                    section 8.2
==============================  ==============================================

The safety island should run ``INJECT`` bits 10 and 11 once after each
reset of the chip, as it may for the other injections, so that a latent
fault in a twin check is found. Each leaves the slice in the fatal state,
which only a reset of the slice ends.

1.6 Release 1.6, both grades
----------------------------

Release 1.6 is the current release of both grades, built from one RTL.
It keeps release 1.4's outline, ports with the shape, layer and order of
their pins, macro places and orientations, M9 straps and feed points in
both grades, so either still drops into the same slot of the chip
floorplan. Placement, clock trees and routing are new, so every mask is
new in both grades. The changes that the chip sees are listed below.

==============================  ==============================================
Item                            Change in release 1.6
==============================  ==============================================
``srsp_ready``                  high in every cycle outside the times of
                                interface section 6, so the port takes one
                                snoop response per cycle; releases 1.4 and
                                1.5 took 7 in 9 cycles while responses waited
Throughput                      500 requests per kcycle at two snoop
                                responses per request (releases 1.4 and 1.5:
                                390)
After a replay                  ``srsp_ready`` rises at the latest in the
                                tenth cycle after ``fault_replay`` falls
Scan chains                     14,489 flops, chains of 959 or 960 flops with
                                new output polarities (section 7); test
                                patterns must be generated again
Masks                           every layer new in both grades
Outline, pins, pin order        release 1.4's, unchanged
Feed points                     release 1.4's 192 VDD and 168 VSS points
Timing models                   same pins and arcs, new figures (below)
==============================  ==============================================

The model check of each grade's views passes at SS, TT and FF at the
grade's period, and ``make models-against-1.4`` and ``make
models-850-against-1.4`` compare each port group's worst model slack with
release 1.4's models, built from its commit. The slacks count from the
clock pins, as the model check's reports do. The table below gives the
largest loss of the 54 groups at each corner; a negative change is a
loss.

======  ========================================  ========================================
Corner  950 MHz grade against release 1.4         850 MHz grade against release 1.4
======  ========================================  ========================================
SS      -117.8 ps, ``ring_out_valid`` setup side  -150.9 ps, ``req_data`` setup side
TT      -81.5 ps, ``req_data`` setup side         -103.8 ps, ``req_data`` setup side
FF      -77.5 ps, ``req_data`` setup side         -75.8 ps, ``req_data`` setup side
======  ========================================  ========================================

The hold side of ``ring_in_valid`` moved by 45 to 77 ps, to +1.5 ps at
FF in the 950 MHz grade and -0.8 ps in the 850 MHz grade, which puts it
with the other inputs' hold sides (``req_data`` -111.8 and -96.2 ps at
FF). Every port meets its budget at each grade's sign-off, and the chip
must time each grade with its own models: release 1.6's views stand for
neither release 1.4's nor release 1.5's.

The workload mix's power is 109.9 mW at 950 MHz, of which 84.4 mW is in
the macros, and 98.9 mW at 850 MHz, of which 75.9 mW (section 9). Both
rest on the macros' typical-only views and are estimates.

1.5 Release 1.5, the 950 MHz grade
----------------------------------

Release 1.5 is the 950 MHz grade of the slice. It has release 1.4's RTL,
so function, register map, scan chains and fault behaviour are
unchanged, and it keeps release 1.4's outline, ports with the shape,
layer and order of their pins, macro places and orientations, M9 straps
and feed points. Sign-off's ``frozen`` check holds ports, pins, pin order
and outline against release 1.4's DEF, and the floorplan check holds the
macros, straps and feed points, so either grade drops into the same slot
of the chip floorplan with the same supply connection. Placement, clock
trees and routing are new, so every mask is new, the base layers
included. The changes that the chip sees are listed below.

==============================  ==============================================
Item                            Change in release 1.5
==============================  ==============================================
``clk``                         1.0526 ns (950 MHz) at SS, 0.63 V, 100 C, with
                                35 ps of setup and 8 ps of hold uncertainty
                                as before; ``ring_clk`` and scan shift stay
                                at 100 MHz
Port budgets                    475 ps for requests, snoop responses,
                                completions and snoops, 573 ps for the L3
                                requests, 529 ps for the fill bus and the
                                fault outputs (the 850 MHz budgets scaled
                                with the period); ring 4 ns and scan 3 ns
                                unchanged (section 8.1)
Macro power                     1.68 mW per directory macro and 0.68 mW per
                                replay macro, scaled with the access rate
Masks                           every layer new
Outline, pins, pin order        release 1.4's, unchanged
Feed points                     release 1.4's 192 VDD and 168 VSS points
Timing model                    same pins and arcs, new figures (below)
==============================  ==============================================

The model check of release 1.5's views passes at SS, TT and FF at
1.0526 ns, and ``make models-against-1.4`` compares each port group's
worst model slack with release 1.4's 850 MHz models, built from release
1.4's commit. The slacks count from the clock pins, as the model check's
reports do, so the setup sides lose most of the 123.4 ps of period less
what the shorter external delays give back. The 33 of the 54 groups that
moved by 20 ps or more at SS or FF are listed below; a negative change
is a loss.

==================  ====  ==========  ==========  ==========  ==========
Port group          Side  1.4 SS      1.5 SS      1.4 FF      1.5 FF
==================  ====  ==========  ==========  ==========  ==========
cmp_data            max   +67.3       -30.8       +344.6      +259.1
cmp_data            min   +387.6      +410.8      +194.9      +210.6
cmp_ready           max   +357.2      +361.6      +474.1      +437.1
cmp_valid           max   -71.3       -87.4       +231.3      +196.2
fault_ecc           max   -97.7       -120.7      +187.8      +174.3
fault_ecc           min   +518.2      +454.5      +274.0      +241.4
fault_fatal         max   -55.5       -110.4      +218.5      +161.4
fault_fatal         min   +437.5      +475.3      +236.6      +254.4
fault_replay        max   -84.3       -107.5      +190.6      +162.8
fill_in_data        max   +560.5      +523.7      +572.2      +522.2
fill_in_valid       max   +604.9      +543.2      +592.5      +530.7
fill_out_data       max   +7.5        -71.7       +279.5      +208.4
fill_out_valid      max   +98.9       +37.7       +318.7      +258.1
l3_data             max   -82.0       -112.1      +206.0      +130.8
l3_data             min   +403.8      +367.1      +207.4      +195.0
l3_ready            max   +416.0      +393.1      +441.8      +397.8
l3_ready            min   -133.6      -156.7      -64.7       -74.9
l3_valid            min   +489.5      +462.9      +261.3      +256.2
req_data            max   +603.5      +529.7      +617.9      +544.6
req_data            min   -186.5      -215.4      -106.7      -116.5
req_ready           max   -97.2       -125.0      +234.2      +172.3
req_valid           max   +432.9      +362.8      +518.6      +446.7
ring_in_valid       max   +5037.2     +4848.0     +5513.0     +5411.2
ring_out_valid      max   +5552.6     +5398.1     +5760.7     +5687.9
ring_out_valid      min   +335.8      +475.8      +165.1      +234.3
snp_data            max   -79.6       -105.7      +245.7      +191.9
snp_data            min   +458.1      +417.2      +249.7      +231.7
snp_ready           max   +445.8      +418.1      +518.4      +467.9
snp_valid           max   -77.9       -86.3       +227.8      +196.8
snp_valid           min   +550.7      +486.7      +299.1      +268.7
srsp_data           max   +443.5      +423.3      +532.6      +490.3
srsp_ready          max   -98.3       -123.7      +233.7      +172.8
srsp_valid          max   +377.0      +396.8      +484.5      +458.4
==================  ====  ==========  ==========  ==========  ==========

Every port meets its budget at the block's sign-off at 950 MHz. The
largest loss is at the setup side of ``ring_in_valid`` (189.2 ps at SS,
still +4,848 ps on its 10 ns clock), and the hold sides of the inputs
moved by at most 29 ps. The chip must time each grade with its own
models: release 1.5's views do not stand for release 1.4's, nor the
reverse.

The workload's power at 950 MHz is 109.4 mW, of which 84.4 mW is in the
macros (release 1.4 at 850 MHz: 97.6 mW and 75.7 mW), from the workload
run at the grade's period (section 9). Both rest on the macros'
typical-only views and are estimates.

1.4 Release 1.4 against release 1.3
-----------------------------------

Release 1.4 is an all-layer change on release 1.3's frozen boundary.
The outline, the ports with the shape, layer and order of their pins,
the macro places and orientations, the power grid and its feed points
are unchanged; sign-off's ``frozen`` check holds ports, pins, pin order
and outline against release 1.3's DEF, and the floorplan check holds the
macro places, straps and feed points. Placement, clock trees and routing
are new, so every mask is new, the base layers included. The changes
that the chip sees are listed below.

==============================  ==============================================
Item                            Change in release 1.4
==============================  ==============================================
Register map                    unchanged: no new register and no new bit
``FATAL_CAUSE`` bit 2           also set when a corrected directory word's
                                address check differs from the row and way
                                read, which a wrong row with a latent
                                single-bit error gives (interface document,
                                section 7)
``FATAL_CAUSE`` bits 3 and 4    also set by a replay record or slot-status
                                word left from an earlier use of its slot,
                                which a lost or misdirected write leaves;
                                bit 4 also by a lookup commit and a clear of
                                one slot in one cycle
``FATAL_CAUSE`` bit 5           also set by a difference between the two
                                copies of a port's sent register
Register ring                   an access whose held write flag, address or
                                acting data bits fail their parity, or whose
                                read data fail theirs, is not performed and
                                is answered with ``error`` (interface
                                document, section 4.1)
Scrub                           none; a single-bit error in a directory
                                entry stays until its way is written, and
                                the address check catches a wrong-row read
                                that meets it
Initialization                  also writes the 32 rows of the four replay
                                macros, within the same 256 cycles
Scan chains                     16 chains, the ``clk`` chains of 942 or 943
                                flops with the 232 spare flops; only the
                                eight reset synchronizer flops are off them
                                (section 7)
Spare cells                     232 groups of 12 cells; the flop is a scan
                                flop on a chain with its data tied low
                                (floorplan document, section 7)
Masks                           every layer new
Timing model                    same pins and arcs, new figures (below)
Hold margins                    section 8.2
==============================  ==============================================

Software that writes ``CONTROL`` or ``INJECT`` and receives ``error``, or
a response whose echoed address or write flag differs from the request,
must read the register back before it repeats the write, because an
upset after the access acted can make a performed write answer with
``error``. A repeated write to ``INJECT`` arms a one-shot injection
again.

The model check of release 1.4's views passes at SS, TT and FF, and ``make
models-against-1.3`` compares each port group's worst model slack with
release 1.3's models, built from release 1.3's commit. The clock trees,
the port registers' leaves and every wire are new, so 32 of the 54 port
groups moved by 20 ps or more at SS or FF; they are listed below, and a
negative change is a loss.

==================  ====  ==========  ==========  ==========  ==========
Port group          Side  1.3 SS      1.4 SS      1.3 FF      1.4 FF
==================  ====  ==========  ==========  ==========  ==========
cmp_data            min   +413.5      +387.6      +208.5      +194.9
cmp_ready           max   +399.3      +357.2      +492.4      +474.1
cmp_valid           max   -34.5       -71.3       +258.5      +231.3
fault_ecc           max   -36.6       -97.7       +223.2      +187.8
fault_ecc           min   +485.1      +518.2      +260.2      +274.0
fault_fatal         max   -91.8       -55.5       +195.2      +218.5
fault_fatal         min   +463.2      +437.5      +266.7      +236.6
fault_replay        max   -56.4       -84.3       +208.3      +190.6
fault_replay        min   +444.1      +423.0      +249.1      +227.8
fill_in_data        max   +530.2      +560.5      +559.0      +572.2
fill_in_data        min   -130.6      -160.1      -90.1       -104.7
fill_in_valid       max   +539.2      +604.9      +563.3      +592.5
fill_in_valid       min   -151.6      -181.9      -89.9       -109.6
fill_out_valid      max   +78.5       +98.9       +311.8      +318.7
l3_data             max   -101.6      -82.0       +172.1      +206.0
l3_ready            max   +387.7      +416.0      +445.7      +441.8
l3_ready            min   -182.8      -133.6      -102.0      -64.7
l3_valid            max   -94.8       -126.5      +170.1      +149.1
req_data            max   +494.1      +603.5      +565.9      +617.9
req_data            min   -148.5      -186.5      -85.2       -106.7
req_valid           max   +390.6      +432.9      +487.5      +518.6
req_valid           min   -135.8      -184.5      -75.8       -99.3
ring_in_data        max   +5027.4     +5156.4     +5509.0     +5570.8
ring_in_valid       max   +4888.1     +5037.2     +5454.1     +5513.0
ring_in_valid       min   +6.8        +85.2       -3.0        +46.4
ring_node_id        max   +5058.7     +5165.2     +5532.3     +5576.6
ring_out_valid      max   +5411.4     +5552.6     +5700.0     +5760.7
ring_out_valid      min   +467.5      +335.8      +223.8      +165.1
snp_valid           max   -48.9       -77.9       +258.1      +227.8
snp_valid           min   +527.7      +550.7      +284.3      +299.1
srsp_data           max   +535.5      +443.5      +589.7      +532.6
srsp_valid          min   -146.5      -173.5      -85.8       -96.2
==================  ====  ==========  ==========  ==========  ==========

As in earlier releases, the slacks count from the clock pins, as the
model check's reports do, so they are not the slice's sign-off slacks,
and every port still meets its budget at the block's sign-off (section
8.1). The largest losses are at the hold side of ``ring_out_valid``
(131.7 ps at SS, still +335.8 ps), the setup side of ``srsp_data``
(92.0 ps, still +443.5 ps) and of ``fault_ecc`` (61.1 ps at SS). The
inputs' hold sides (``req_*``, ``srsp_valid``, ``fill_in_*``) lost 20 to
50 ps in this convention, because the port registers now sit at the mean
of the tree rather than early on it. The chip must time the slice with
release 1.4's models and not reuse release 1.3's figures.

1.3 Release 1.3 against release 1.2
-----------------------------------

Release 1.3 is a metal-only change on release 1.2's layout. Every cell,
filler and tap keeps its master and place, and the pins, outline and
power grid are unchanged; sign-off's ``frozen`` check holds the base
layers, ports, pins, pin order and outline against release 1.2's DEF. A
layer-by-layer comparison of the two GDS files (``make eco-masks``,
``scripts/gds_layers.py``) finds the masks below changed.

=================  ===========================================================
Masks              Release 1.3
=================  ===========================================================
changed            M2, M3, M4, M5, M6, M7 and V1, V2, V3, V4, V5, V6
unchanged          every base layer (well, fin, gate, active, selects,
                   LIG, LISD, V0), M1, V7, M8, V8, M9 and the pad and
                   boundary layers
=================  ===========================================================

The changes that the chip sees are listed below.

==============================  ==============================================
Item                            Change in release 1.3
==============================  ==============================================
``FATAL_CAUSE`` bit 6           also set by a difference between the
                                initialization controller and its twin, or
                                between the quiesce bit and its twin
                                (interface document, section 4.3)
``fault_fatal``                 can rise during the 256 cycles of
                                initialization after a reset, when the two
                                initialization controllers differ
                                (interface document, section 7)
``CONTROL[0]``                  reads the OR of the quiesce bit and its twin
Scan chains                     unchanged; 13 new non-scan flops, whose state
                                is unknown after a capture unless ``rst_n``
                                is held low (specification, section 9)
Spare cells                     114 of 2,496 taken, 2,382 left (floorplan
                                document, section 7.3)
Timing model                    same pins and arcs, new figures (below)
==============================  ==============================================

The model check of release 1.3's views passes at SS, TT and FF, and ``make
models-against-1.2`` compares each port group's worst model slack with
release 1.2's models, built from release 1.2's commit. All 54 port groups
moved by less than 4 ps at every corner, because the change rerouted 174
nets near the initialization controller, the quiesce flop and the fatal
causes and no boundary path. The groups that moved by 1 ps or more at
any corner are listed below; a negative change is a loss.

============  ====  ==========  ==========  ==========  ==========
Port group    Side  1.2 SS      1.3 SS      1.2 FF      1.3 FF
============  ====  ==========  ==========  ==========  ==========
cmp_valid     max   -32.7       -34.5       +259.3      +258.5
fault_ecc     max   -35.3       -36.6       +223.9      +223.3
fault_ecc     min   +483.8      +485.1      +260.1      +260.2
fault_fatal   max   -89.4       -91.8       +196.6      +195.2
l3_data       min   +420.0      +420.2      +223.8      +225.4
l3_valid      min   +481.1      +483.6      +268.4      +269.8
req_data      max   +497.8      +494.1      +565.6      +565.9
req_ready     max   -105.2      -106.9      +217.1      +216.3
snp_valid     min   +526.1      +527.7      +283.6      +284.3
srsp_ready    max   -106.9      -108.6      +216.6      +215.8
============  ====  ==========  ==========  ==========  ==========

As in release 1.2, the slacks count from the clock pins, as the model
check's reports do, so they are not the slice's sign-off slacks, and every
port still meets its budget at the block's sign-off (section 8.1).

Of the 2,496 spare cells of release 1.2, 2,382 are left for later
metal-only fixes, in every zone (floorplan document, section 7.3).

1.2 Release 1.2 against release 1.1
-----------------------------------

Release 1.2 is an all-layer re-spin on release 1.1's frozen floorplan.
The pins, their shapes, layers and order, the outline, the macro places
and orientations, the power grid and its feed points are unchanged, and
sign-off's frozen check holds them against release 1.1's DEF, so the
chip's integration of the abstract still holds. Placement, clock trees
and routing are new. The changes that the chip sees are listed below.

==============================  ==============================================
Item                            Change in release 1.2
==============================  ==============================================
``FATAL_CAUSE``                 9 bits. Bits 2, 3 and 4 are now also set by a
                                word read from a wrong row or entry of the
                                directory, the replay records or the slot
                                status; bit 5 also by a queue or retained word
                                read at a wrong position and by a difference
                                of the R0 load enable and its twin; bits 7
                                and 8 by a fatal flag set alone (interface
                                document, section 4.3)
``fault_fatal``                 the OR of two flags, so no single upset lowers
                                it once it has risen
Initialization                  every invalid entry is written with the code
                                of its own address, still 256 cycles
Resets                          each domain's reset passes two synchronizers
                                whose outputs are ANDed; the release can come
                                one cycle earlier than before, never later
Scan chains                     13,934 flops on 16 chains, the clk chains of
                                922 or 923 flops; the spare flops are on no
                                chain
Spare cells                     208 groups of 12 cells, prefix ``spare_``,
                                inputs tied low, outputs open (floorplan
                                document, section 7)
Timing model                    same pins and arcs, new figures (below)
Hold margins                    section 8.2
==============================  ==============================================

A metal-only fix takes its gates from the spare groups. A spare flop has
no reset pin on the approved list; a fix connects its clock to the
nearest leaf net of the clock tree and builds any reset from a spare gate
on its D input. Spare flops are tested functionally, not by scan.

The model check of release 1.2's views passes at SS, TT and FF, and ``make
models-against-1.1`` compares each port group's worst model slack with
release 1.1's models. The slacks count from the clock pins, as the model
check's reports do, so they are not the slice's sign-off slacks. The
groups whose worst slack moved by 20 ps or more at SS or FF are listed
below; a negative change is a loss.

==================  ====  ==========  ==========  ==========  ==========
Port group          Side  1.1 SS      1.2 SS      1.1 FF      1.2 FF
==================  ====  ==========  ==========  ==========  ==========
cmp_valid           max   -108.5      -32.7       +239.0      +259.3
fault_ecc           min   +578.4      +483.8      +297.1      +260.1
fill_in_data        max   +588.5      +530.0      +588.9      +558.9
fill_in_valid       max   +613.8      +539.1      +598.0      +563.2
l3_valid            max   -160.3      -94.5       +163.5      +170.2
req_data            max   +634.3      +497.8      +635.3      +565.6
req_valid           min   -207.4      -135.8      -119.6      -75.8
ring_in_valid       max   +5201.9     +4888.1     +5597.0     +5454.1
ring_in_valid       min   +52.0       +6.8        +15.8       -3.0
ring_out_valid      max   +5589.3     +5411.4     +5781.7     +5700.0
snp_data            max   -37.4       -94.1       +296.5      +254.0
srsp_data           max   +635.4      +535.7      +615.2      +589.9
srsp_ready          min   +547.2      +448.4      +281.9      +241.3
==================  ====  ==========  ==========  ==========  ==========

Every port still meets its budget at the block's sign-off (section 8.1).
``ring_in_valid`` lost 18.8 ps of model hold slack at FF and now reads
-3.0 ps in the model's convention, where the input delay counts from the
clock pin. The chip's ring flop drives it from ``ring_clk`` through the
ring wiring, and the chip should confirm its hold in flat timing.
``snp_data`` lost 56.6 ps of setup slack at SS in the same convention.

2. Edges, pins and fill bus
===========================

2.1 Edges
---------

Each interface leaves the block on one edge, as listed below. Spans are
measured along the edge from the west or south corner of the die.

=====  ===============================================  =====  ===============  ========
Edge   Interfaces                                       Pins   Span (um)        Layers
=====  ===============================================  =====  ===============  ========
south  cluster requests, snoop responses, completions,  210    76.4 to 176.3    M5, M7
       snoops, ``clk``, ``rst_n``
north  L3 requests, faults, register ring, scan,        208    96.4 to 156.3    M5, M7
       ``test_mode``
west   fill bus in from the neighbour                   289    49.8 to 69.0     M4, M6
east   fill bus out to the neighbour                    289    49.8 to 69.0     M4, M6
=====  ===============================================  =====  ===============  ========

The pins of an edge are not in bit order. The pin placer interleaves the
buses of an edge to shorten the wires inside the slice, so the chip must
take every position from the LEF view. The spans of the main groups in
the routed layout are given below.

=====================  =====  ===============
Pins                   Edge   Span (um)
=====================  =====  ===============
``req_*``              south  76.8 to 175.4
``srsp_*``             south  76.4 to 176.3
``cmp_*``              south  119.8 to 136.7
``snp_*``              south  122.4 to 149.3
``rst_n``, ``clk``     south  113.2, 120.5
``l3_*``               north  117.7 to 138.5
``ring_*``             north  113.4 to 123.9
``fault_*``            north  114.2 to 118.9
``scan_*``             north  96.4 to 156.3
``test_mode``          north  113.8
=====================  =====  ===============

2.2 Fill bus
------------

The neighbour's fill bus (``fill_in_valid`` and ``fill_in_data[287:0]``)
crosses the slice west to east through two register stages, one at each
end of a band from y = 49.7 to 69.1 um. A word that the slice samples
on ``fill_in`` at rising ``clk`` edge N is sampled from ``fill_out`` by
the neighbour at edge N + 2, exactly two cycles later, with no stall and
no reset. Every input goes first to a register and every output comes
from a register.

The bus enters on the west edge and leaves on the east edge, so an
instance may be placed R0 or MX but not MY or R180. Every bit, valid
included, leaves the east edge on the layer and at the height at which
it enters the west edge (M4 or M6). Neighbours can therefore abut, with
each ``fill_out`` pin touching its ``fill_in`` twin and no routing
channel between them.

Two models placed side by side, with ``fill_out`` driving ``fill_in``
over no wire and the same ``clk`` arrival at both pins, leave the slacks
below (hand-off build, propagated clock, OCV derate and uncertainty of
the mode files).

======  =============  ===========
Corner  Setup          Hold
======  =============  ===========
SS      +660.1 ps      +190.0 ps
TT      +823.2 ps      +121.0 ps
FF      +910.3 ps      +81.7 ps
======  =============  ===========

Any skew between the two ``clk`` pins, and any wire that the chip puts
between the instances, comes out of these margins. The fill-bus stages
are not reset, so the neighbour must hold ``fill_in_valid`` low for at
least two ``clk`` cycles during its reset to empty them (specification,
section 8.2).

3. Interconnect, cores and safety island
========================================

3.1 Ordering
------------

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

3.2 Fault outputs
-----------------

The fault outputs go to the safety island. Each comes from a register on
``clk`` and has the 590 ps output budget of section 8. The outputs are
listed below.

==================  =========================  ======================================
Port                Kind                       Meaning
==================  =========================  ======================================
``fault_fatal``     level, held until          second mismatch on one request, 33
                    ``rst_n``                  replays without a commit, an
                                               uncorrectable word, copies of a
                                               port register that differ, or a
                                               failed twin check
``fault_replay``    level                      a replay is running
``fault_ecc``       one ``clk`` cycle per      a store corrected a single-bit error
                    corrected error
==================  =========================  ======================================

A receiver on another clock must stretch or synchronize ``fault_ecc``,
or read the ``ECC_CORR`` counter over the register ring instead. All
three outputs are low while ``rst_n`` is low and during the 256 cycles of
initialization after it. After ``fault_fatal`` the directory no longer
matches the caches, so the slice leaves the fatal state only through a
reset under the rule of section 5.

4. Clocks
=========

The slice takes the two clocks below, which are asynchronous to each
other. All crossings between them are inside the slice.

============  ========  =======  ======================================
Clock         Function  Shift    Pin and tree
============  ========  =======  ======================================
``clk``       850 MHz   100 MHz  south pin, tree balanced over flops
                                 and SRAM clock pins
``ring_clk``  100 MHz   100 MHz  north pin, tree local to the central
                                 channel
============  ========  =======  ======================================

The port budgets count from the mean clock arrival at the slice's
registers, not from the clock pin. The chip's tree must therefore reach
each ``clk`` pin early by the insertion delay below, so that the port
registers are clocked with the chip's registers that talk to them. The
arrivals of release 1.4's release run are listed below, counted from the
clock pin with the mode file's drive (``BUFx4_ASAP7_75t_R``) on it.

======  ================  ====================  =================
Corner  ``clk`` mean      ``clk`` port          ``ring_clk`` mean
        arrival           registers, spread     arrival
======  ================  ====================  =================
SS      272.9 ps          within 13.3 ps        103.9 ps
TT      192.4 ps          within 11.2 ps        72.8 ps
FF      148.2 ps          within 11.4 ps        56.4 ps
======  ================  ====================  =================

The port registers of each group hang on short leaves of their own near
their pins (floorplan document, section 9), and the 93 ``ring_clk`` port
registers lie within 2.1 ps of their mean. The clock-pin slew at TT is at
most 41.9 ps. The timing models carry the whole tree as their clock tree
paths, from the earliest register to the latest SRAM clock pin, as
listed below for release 1.0's hand-off build (zero slew at the clock
pin); they were not listed again for later releases, whose models pass
the same check (section 8.1).

======  ====================  ====================
Corner  ``clk`` tree          ``ring_clk`` tree
======  ====================  ====================
SS      219.2 to 332.6 ps     58.6 to 70.4 ps
TT      157.0 to 238.9 ps     42.7 to 51.4 ps
FF      119.7 to 185.6 ps     33.8 to 41.1 ps
======  ====================  ====================

The latest ``clk`` sinks are SRAM clock pins, whose delay rests on the
typical-only SRAM view and is an estimate.

5. Resets
=========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released synchronously inside
the slice, and must be held low for at least 4 cycles of its clock with
the clock running (specification, section 8.2). Each reset may be used
alone, under the rules below.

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
``srsp_ready`` are low, so no request or response is taken, and the
valid and fault outputs are low from the first cycle of the reset. The
register ring keeps forwarding, and this node answers accesses with
``error`` while ``rst_n`` is low. A snoop response that arrives after
the reset for a slot with no outstanding request is dropped and counted
in ``DROPPED``.

During a reset of ``ring_rst_n`` alone the node forwards nothing, and
``ring_out_valid`` is low from the first ``ring_clk`` edge at which
``ring_rst_n`` is low, so a frame sent round the ring in that time is
lost. The ring master must therefore reset the ring together with its
nodes, or time out and send the frame again. The directory keeps
working, and an access already passed to the ``clk`` domain completes
there with its response dropped. The node takes frames from the third
``ring_clk`` edge after ``ring_rst_n`` rises.

The resets have no clocked budget. Each is bounded to one ``clk`` period
from the pin to every reset synchronizer, without clock latency, and the
timing models cannot carry that bound (hand-off set, section 4). In test
mode both resets bypass their synchronizers, so the tester drives every
reset of a domain from the pin.

6. Register ring
================

The register ring is a chain of nodes on ``ring_clk`` at 100 MHz. Each
slice is one node. ``ring_out_*`` of one node drives ``ring_in_*`` of the
next, and ``ring_node_id[4:0]`` is tied to a number of its own on each
instance. The ring master sends one frame and waits for it to come back
before it sends the next (interface document, section 4.1).

A frame for this node crosses into the ``clk`` domain by a four-phase
request and acknowledge handshake through two-flop synchronizers, with
address, write flag and data held stable until the acknowledge. An
access takes at most 8 ``ring_clk`` cycles at 850 MHz on ``clk``
(interface document, section 4.2). The crossing is wholly inside the
slice, and the chip sees only ``ring_clk`` ports.

Since release 1.4 the node forms a parity bit over the write flag, the
address and the write data bits that act (bits 11 to 0), and the
registers check it in the cycle in which the access acts. The registers
form a parity bit over the read data, which the node checks when it sends
the response. A mismatch answers the access with ``error`` and performs
nothing (interface document, section 4.1). Section 1.4 gives the rule
for repeating a write.

The ring ports have 4 ns budgets on ``ring_clk``. Two models with
``ring_out`` driving ``ring_in`` over no wire leave a setup slack of
8,733.7 ps at SS and a hold slack of +130.9 ps at FF (hand-off build).
The models' hold arcs at ``ring_in_*`` and ``ring_node_id`` are up to
30.3 ps tighter than the block, which is on the safe side.

7. Test mode and scan
=====================

``test_mode`` is static, and is low in functional operation together
with ``scan_en``. In shift both clocks run at 100 MHz, ``test_mode`` and
``scan_en`` are high, the clock gates are open, the macros are disabled
and the resets bypass their synchronizers. ``scan_en`` needs a buffer
tree at chip level as well as inside the slice.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, all on the north
edge. Each scan flop has only an inverted output, so a chain inverts its
data when the inversions along it are odd. The chains of release 1.6, as
the scan stitch wrote them and the scan shift simulation of each grade's
routed netlist traced them, are listed below. Both grades have the same
chains.

==============================  ==========  ======  ==========
Chains                          Clock       Flops   Output
==============================  ==========  ======  ==========
0, 1, 3, 4, 6, 7, 9, 10, 12,    ``clk``     959     inverted
13
2, 5, 8, 11, 14                 ``clk``     960     true
15                              ring_clk    99      inverted
==============================  ==========  ======  ==========

The chains hold 14,489 flops: every register of the RTL but the eight
flops of the four reset synchronizers, among them the twins of the
initialization controller and of the quiesce bit, and the 232 spare
flops, which load 0 in functional operation. The 203 clock gates are on
no chain. In functional mode each ``scan_out`` is held low by an AND gate
with ``test_mode``. A metal-only fix that takes a spare flop leaves the
chains, their lengths and their order as they are (floorplan document,
section 7.2).

No timing model is written for the shift mode. The chip times shift on
the slice's netlist and SPEF file with ``dir_slice_shift.sdc``, in which
the scan ports have 3 ns budgets at the 10 ns period, counted from the
mean clock arrival like the functional ports.

8. Timing at the chip
=====================

8.1 Budgets
-----------

The external delays at the ports are given in the interface document,
section 2. The chip must meet them from its registers, and the slice
meets the internal budgets derived in the specification, section 13.3.
The minimum external delay is zero on all ports, so the chip may drive
the inputs directly from a register on the same clock. The fill bus takes
590 ps on each side of the slice at 850 MHz and 529 ps at 950 MHz, and
the ring 4 ns at 100 MHz in both grades.

The timing models agree with the block's own timing of every port within
2 ps where the model is the more generous, and within 35 ps where it is
the stricter (hand-off set, section 4). ``rst_n``, ``ring_rst_n`` and
the scan ports are timed from the netlist and SPEF file.

8.2 Hold margins
----------------

Release 1.6's runs left the hold margins below at FF, the binding
corner, in both grades, with releases 1.5 to 1.0 beside them. Shift hold
at SS is +34.2 ps at 950 MHz and +22.7 ps at 850 MHz (release 1.5:
+26.9 ps, release 1.4: +27.4 ps).

==========  =========  =========  =========  =========  =========  =========  =========  =========
Mode        1.6, 950   1.6, 850   1.5        1.4        1.3        1.2        1.1        1.0
==========  =========  =========  =========  =========  =========  =========  =========  =========
``func``    +11.0 ps   +8.4 ps    +12.0 ps   +10.6 ps   +10.5 ps   +9.4 ps    +10.2 ps   +10.5 ps
``shift``   +11.0 ps   +8.4 ps    +12.0 ps   +10.6 ps   +10.5 ps   +9.4 ps    +8.4 ps    +8.3 ps
==========  =========  =========  =========  =========  =========  =========  =========  =========

The worst path of the 950 MHz grade runs from a pipeline register of the
leader to the scan input of a retained request word, and that of the
850 MHz grade from one tracker entry's set field to the scan input of
another's.
Every margin is at least the 6 ps that each grade's sign-off
configuration keeps as a goal. Each path lies between two registers
inside the slice, so flat timing at the chip moves it only through the
clock's arrival at ``clk``.

Flat timing of the chip can read hold a few picoseconds worse than the
slice alone, because the clock reaches the ``clk`` pin with the chip's
own slew and derates, and the common clock path now starts in the chip.
The functional path starts at an input port, so its margin also depends
on the drive of that port, which the mode files take as
``BUFx4_ASAP7_75t_R``. With no drive on the input and clock pins (zero
slew) the functional margin of release 1.0 fell from +10.5 to +5.4 ps at
FF (release 1.0's hand-off build). That was not measured again for
release 1.1. The chip team must therefore time each instance flat at FF
in both modes, with its netlist, its SPEF file and the chip's drivers,
before the chip signs off. A miss at ``fill_in_valid``, ``l3_ready`` or
``scan_in`` can be repaired with a delay in the chip's wiring to the
pin, within the port's setup budget. A miss inside
the slice needs a hold buffer in the slice and a new sign-off run of
it.

8.3 Estimates
-------------

The SRAM macros have only a typical timing and power view, so the figures
below are estimates.

- the timing of every path into or out of a macro, and in release 1.1
  the worst setup path ends at the write data of replay macro 0
- the latest ``clk`` sinks of the clock trees of section 4
- the static IR drop and the power of section 9

No port of the slice is timed through a macro, so the boundary arcs of
the timing models do not rest on the SRAM views.

9. Power
========

The slice has one supply pair, VDD and VSS, with no power domains or
switches. Its supply pins are the 24 VDD and 24 VSS vertical straps on
M9, 1.6 um wide, which run from y = 2.15 um to y = 157.69 um. Their x
positions are those of the LEF abstract. M8 holds only the landings of
the slice's via stacks, so the chip must not route M8 or M9 over the
slice.

The chip feeds the slice from above, with horizontal straps on the Pad
layer across the whole slice, joined to every M9 strap of the same net
by V9 cuts at each crossing. The straps below are the feed that the
slice's IR figure assumes. Coordinates are from the slice's origin.

=====  ===========  =======================  ============  ============
Net    Layer        Strap centers (y)        Strap width   Crossings
=====  ===========  =======================  ============  ============
VDD    Pad, V9      10 um + 20 um x k,       4.0 um        192
                    k = 0 to 7
VSS    Pad, V9      20 um + 20 um x k,       4.0 um        168
                    k = 0 to 6
=====  ===========  =======================  ============  ============

These straps keep 6 um between neighbours and cover 40% of the slice,
inside the Pad layer's spacing and density rules. A denser chip grid
lowers the drop, and a sparser one or one at other heights raises it
beyond the figure below.

The static IR drop inside the slice of release 1.6's 950 MHz grade is
1.97% on VDD and 1.88% on VSS (13.8 and 13.2 mV), against the
specification's 3% per rail, with each crossing held at the supply. It is
taken at the workload mix's power of 109.9 mW at 950 MHz, with 1.68 mW
added to each directory macro and 0.68 mW to each replay macro (850 MHz
grade: 1.76% and 1.71% at 98.9 mW, with 1.5 and 0.6 mW). Both rest on the
SRAMs' typical-only views, so they are estimates. The drop in the chip's grid down to the crossings adds to it,
so the chip's budget must keep the remaining share for its own grid and
bumps.
