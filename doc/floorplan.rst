.. ----------------------------------------------------------------------
.. floorplan.rst  floorplan, power grid and scan of dir_slice
.. ----------------------------------------------------------------------

======================================
Mbarara-DIR directory slice: floorplan
======================================

1. Outline
==========

The slice is a rectangle 1.6 times wider east to west than it is tall.
The directory macros stand in two rows along the north edge, the two
pipeline copies share the south, and the neighbour's fill bus crosses the
die in a band between them. The core is sized so that standard cells and
macros fill 52% of it, counting every flop at the area of its scan twin,
since the swap follows before placement. The outline was derived from the
synthesized netlist of 48,231 cells and is now frozen in
``flow/settings.tcl``.

The derivation is given in the table below.

=================================  ===============  ===========================
Quantity                           Value            Rule
=================================  ===============  ===========================
Standard-cell area, scan twins     8,576 um2        synthesized netlist
Macro area                         11,508 um2       16 x 702.2 + 4 x 68.1 um2
Core area needed                   38,624 um2       (cells + macros) / 0.52
Core height                        155.52 um        sqrt(area / 1.6), on 2.16 um
Core width                         248.40 um        area / height, on 0.432 um
Core area                          38,631 um2       utilization 51.99%
Core margin                        2.16 um          every side
Die                                252.72 x 159.84  40,395 um2
=================================  ===============  ===========================

The netlist of release 1.0 had 8,594 um2 of cells with their scan
twins, which filled the frozen core to 52.04%, that of release 1.2
filled it to 52.7%, release 1.3's RTL synthesized whole fills it to
53.0%, release 1.4's to 53.4%, and the same RTL synthesized at 950 MHz
for release 1.5 to 53.6%. Release 1.6's RTL, with its larger response
stores, fills it to 53.9% at 950 MHz and 53.8% at 850 MHz. The floorplan
check holds this starting utilization, taken from the floorplan without
the spare cells, within one point of 52%, so releases 1.4 to 1.6 miss it
by 0.4 to 0.9 points. The
outline stays, because the chip integrates it, and the miss stands in
``signoff/pending``; the placed design routes and meets timing. The
check reports the placed utilization as sign-off counts it (cells, taps
and macros), with the spare cells' share given apart.

Releases 1.2 to 1.6 keep the boundary of release 1.1, whose
abstract the chip integrates for both speed grades: the outline, the ports with the shape, layer and order of
their pins, the macro places and orientations, and the power grid with
its feed points. Placement, clock trees and routing are built anew, and
only the placement regions follow the netlist. Two tables, generated
by ``scripts/frozen_boundary.tcl`` (``make frozen-references``) from the
final DEF of release 1.4, which has the boundary of release 1.1 unchanged,
hold the boundary, as listed below.

===============================  =============================================
Table                            Contents
===============================  =============================================
``flow/frozen/pins.txt``         every pin shape of every port, supplies
                                 included, with direction and use
``flow/frozen/floorplan.txt``    place and orientation of the 20 macros, and
                                 the supply stripes on M5 to M9 of both nets
===============================  =============================================

The floorplan stage takes the pins from the first table, and the
floorplan check compares the layout with both.

The height grid of 2.16 um is the least common multiple of the row
height (0.27 um) and the M4 pitch (0.048 um), so macros placed on it have
their pins on M4 tracks. The width grid of 0.432 um is a multiple of the
site width and of the M5 pitch.

2. Macros
=========

The 16 directory macros (``fakeram_256x64``, 16.72 x 42.0 um) have all
their pins on the west edge. Each way is one column, with half 0 above
half 1, and the columns are paired face to face: the even way of a pair
is mirrored (``MY``) so that its pins face east, and the odd way keeps its
pins west. Ways 0 to 3 form the west group and ways 4 to 7 the east group.
The floorplan script finds every macro by master and instance name, so a
different ``WAYS`` moves the columns without an edit.

The table below lists the placed columns.

=====  ===========  ===========  ======  ================
Way    West edge    East edge    Orient  Pins face
=====  ===========  ===========  ======  ================
0      27.216       43.936       MY      channel 0
1      51.840       68.560       R0      channel 0
2      70.848       87.568       MY      channel 1
3      95.472       112.192      R0      channel 1
4      140.400      157.120      MY      channel 2
5      165.024      181.744      R0      channel 2
6      184.032      200.752      MY      channel 3
7      208.656      225.376      R0      channel 3
=====  ===========  ===========  ======  ================

Half 0 stands at y = 114.48 um and half 1 at y = 71.28 um. Every macro has
a halo of 1.08 um, in which the rows are cut. These are the places and
orientations of release 1.1, and the floorplan check fails on any macro
that differs from the frozen table.

The four replay macros (``fakeram_32x46``, 6.08 x 11.2 um) stand in one
column at the east side of the central channel, at x = 131.76 um, from
y = 71.28 um upwards at a pitch of 12.96 um. Their pins face west into the
channel, where the ring node and the L3 queue are placed.

3. Channels and band
====================

The widths between the macros follow from what each gap must hold, as
the table below shows.

===================  ========  =================================================
Gap                  Width     Holds
===================  ========  =================================================
Pin channel          7.90 um   R0 capture flops and half multiplexer of two ways
                               (130 cells a pair), the macro pins' escape on M4
Back-to-back gap     2.29 um   two halos, no rows
Central channel      28.21 um  replay column (6.08 um), ring node, registers and
                               L3 queue (700 um2 of cells at 55%), north routes
Side strip           25.1 um   shared logic, rows wide enough for taps
Fill-bus band        19.44 um  288 fill wires on M6 (18.4 um at the M6 pitch),
                               stage A at the west end, stage B at the east end
===================  ========  =================================================

The band runs from y = 49.68 to 69.12 um. During global placement a
partial blockage holds the band to a cell density of 30%, because the
empty band region alone let the shared logic between the south and the
central channel fill it to 43% at placement and 50% once routed on the
netlist of release 1.2. The partial blockage is removed before
legalization, since the placement check reports the fixed taps beneath
it, and a soft blockage then lets only repair buffers into the band. The
floorplan check holds the cell density in the band below 40%.

4. Placement regions
====================

Registers join a region by instance name. A combinational cell joins a
region when every register in its fan-out belongs to that region, which
the script finds by walking back from the registers' inputs to other
registers, macros and ports. All regions are inclusive, so that repair
and clock buffers may stand in them.

The table below lists the regions.

=========  ================================  ===============================  ==============
Region     Members                           Box (um)                         Cells
=========  ================================  ===============================  ==============
lead       ``u_lead``, its fan-in cones      2.16 to 84.67, y 2.16 to 49.68   13,678
check      ``u_check``, its fan-in cones     169.34 to 250.56, y as lead      13,351
fill_a     ``u_fill_a``                      2.16 to 20.30, the band          290
fill_b     ``u_fill_b``                      232.42 to 250.56, the band       290
ring       ``u_ring``, ``u_regs``,           central channel west of and      4,015
           ``u_outq.u_l3``                   above the replay column
channel0   ``u_array.g_way[0]`` and ``[1]``  pin channel 0                    130
=========  ================================  ===============================  ==============

Channels 1 to 3 follow channel 0. Each copy's width is its cell area
divided by the region density (0.55) and by the height of the south,
which gives 82.5 um for the leader and 81.2 um for the checker. The
fill stages are sized at a density of 30%. Their ends of the band are
clocked about 90 ps after the tree's mean arrival, against which the
fill inputs are timed, so every input needs hold buffers beside its
flop. The
shared logic of ingress, compare, replay sequence and output queues takes
the 85 um between them, next to the south pins.

5. Pins
=======

Every port takes the layer and rectangle of its pin in release 1.1 from
the frozen pin table, so its edge and its order along the edge no longer
depend on the netlist. The floorplan stage fails on a port that the
table lacks, on an entry without a port and on a port whose direction
changed. The pins are fixed. The table below gives the edges, which the
floorplan check also holds the ports to by name.

=====  ====================================================  ==============  ========
Edge   Ports                                                 Span (um)       Layers
=====  ====================================================  ==============  ========
South  ``req_*``, ``srsp_*``, ``cmp_*``, ``snp_*``,          76.4 to 176.3   M5, M7
       ``clk``, ``rst_n``
North  ``l3_*``, ``ring_*``, ``fault_*``, ``scan_*``,        96.4 to 156.3   M5, M7
       ``test_mode``
West   ``fill_in_*``                                         49.8 to 68.9    M4, M6
East   ``fill_out_*``                                        49.8 to 68.9    M4, M6
=====  ====================================================  ==============  ========

The fill bus abuts the next slice, so each ``fill_out_*`` pin must lie
on the layer and at the height of its ``fill_in_*`` twin. The table
keeps that rule, and the floorplan stage fails if it does not.

The supply pins are the M9 straps, which the grid stage builds. A new
port of release 1.2 needs an entry of its own in the table, which is a
change of the chip's abstract.

6. Power grid
=============

Signals and clocks route on M2 to M7, and M8 and M9 carry only supply.
The grid is built from the following parts.

=============  ======  ====================  ======================================
Part           Layer   Width, spacing        Placement
=============  ======  ====================  ======================================
Rails          M1, M2  0.018 um              every row edge
Straps         M9      1.6 um, 1.2 um        one VDD and VSS pair centered on every
                                             macro column and pin channel, further
                                             pairs at a pitch of at most 10.8 um
                                             and at least 2.4 um apart (24 pairs)
Block pins     M9      as the straps         every M9 strap
Rail stacks    V2-V8   up to 4 cuts, 0.17    every rail under every strap
                       um cut pitch
Macro stacks   V4-V8   up to 4 cuts, 0.17    every M4 supply pin under a strap
                       um cut pitch
=============  ======  ====================  ======================================

The pin channels are 5.74 um wide between the halos, so a pair of 4.4 um
lies over their rows only when it is centered on them. The central
channel and the side strips take their pairs from the regular pitch.
The grid builder leaves out a strap that lies about 2 um or less from
the next pair, so a gap between column pairs of 12.3 um gets no fill
pair, and the macro columns keep a pitch of 12.3 um. The spacing of
1.2 um within a pair keeps to the 1.0 um that M9 requires between wide
wires.

The macros' own grid has a halo of 0.54 um, half the rows' halo, because
the grid builder places no stack inside it. The rail along the rows'
edge under the macros then keeps its stacks. The channel of 0.38 um
between the replay column and way 4 is too narrow for a strap, so the
grid builder removes its slivers of rows, with their tap and end cells.

A stack's M7 pad spans its cut columns across M7's direction. M7 allows
at most 640 nm there, and no width that is an even multiple of its
32 nm minimum width. At a cut pitch of 0.34 um the four columns gave
1.07 um pads, which broke the upper bound under every strap, and at
0.16 um the pads of two and four columns (192 and 512 nm) broke the
multiple rule. The cut pitch across is therefore 0.17 um, which gives
pads of 202, 372 and 542 nm.

The chip feeds the slice from above. Its grid crosses the slice with
horizontal straps on the Pad layer, VDD and VSS alternately, and joins
each M9 strap of the same net through V9 cuts at every crossing. The
slice therefore builds no M8 straps, and M8 holds only the landings of
the stacks. An M8 strap across the rows would block the stacks of the
other net on every rail beneath it for the whole width of the slice,
and over the macros it blocked them on three of every five supply pins.
The Pad straps meet the layer's own rules (2 um spacing, 3 um between
wide straps, 20% to 80% density in each 100 um window). The integration
notes give the pitch and offsets that the chip grid must meet.

The sign-off drop analysis takes the same feed. Each crossing of a Pad
strap with an M9 strap of its net is one feed point, 192 for VDD and
168 for VSS, listed in the sign-off configuration. The list is written
by ``scripts/power_sources.tcl`` from the layout, and ``make
power-sources`` checks that it still matches the M9 straps. The floorplan
check also compares every stripe on M5 to M9 of both nets with release
1.1's, which keeps the straps and so the feed points.

The static drop limit is 3% of 0.7 V per rail (21 mV), at the workload's
power with 1.5 mW added to each directory macro and 0.6 mW to each
replay macro. The M8 and M9 resistances of 8.4 and 8.9 mohm per square
are set in the flow, because the kit's values are zero. The sign-off
analysis uses its own layer values.

7. Spare cells
==============

Groups of spare cells stand over the rows, so that a later metal-only fix
finds a gate, a multiplexer and a register close to any logic. The
floorplan stage places them after the taps and pins, and they are fixed
from there on. The gates are marked dont_touch, so that global and
detailed placement, repair, the tree and the fillers leave them as they
are. The flop is a scan flop on a chain, clocked by the tree like every
other register.

Each group holds the cells below, all from the approved list and abutted
in one row. Every instance is named ``spare_<group>_<role>``.

======  ==============================  ============================================
Role    Cell                            Use
======  ==============================  ============================================
tie     ``TIELOx1_ASAP7_75t_R``         holds every gate input and the flop's data
                                        at 0
inv0,   ``INVx1_ASAP7_75t_R``           inverters, one of them the select
inv1                                    complement of the multiplexer
nand0,  ``NAND2x1_ASAP7_75t_R``         two-input gates
nand1
nor0,   ``NOR2x1_ASAP7_75t_R``          two-input gates
nor1
mux     ``AO22x1_ASAP7_75t_R``          two-input multiplexer with an inverter on
                                        its select, as the list has no mux cell
aoi     ``AOI21x1_ASAP7_75t_R``         complex gate
oai     ``OAI21x1_ASAP7_75t_R``         complex gate
buf     ``BUFx2_ASAP7_75t_R``           buffer
flop    ``SDFHx1_ASAP7_75t_R``          scan flop with QN only, no reset
======  ==============================  ============================================

A group is 4.752 um wide and one row high, 1.283 um2. Every gate input and
the flop's D are on the group's own net ``spare_<group>_low`` from its tie
cell, and every gate output is left open. A gate input must not sit on a
rail directly, and the flow ties its other constants through tie cells as
well. One tie serves the whole group (22 pins) because a fix only cuts the
pins that it reuses off that net. The cells are of the RVT flavor, like
most of the logic.

The flop's CLK is on ``clk`` and its SE on ``scan_en`` from the floorplan
on. The tree builder therefore takes it as a sink of the nearest leaf,
and the stitch puts it on a chain by its place, like every other flop
(section 8). It is the only spare cell without dont_touch, because the
tree builder stops at a dont_touch sink. Its QN drives the next flop's SI,
and in functional operation it loads 0 at every clock edge.

7.1 Grid
--------

The groups are dense in the south of the die, in the band between the
two copies' regions, where the comparators stand, and in the central
channel, and sparser in the side strips and pin channels. The band's
ends, over the fill stages, have no groups.
Each zone is cut into as many columns and rows as keep its pitch at most
the nominal one, and each group stands near the middle of its share, on
the nearest free span of its row or of a row up to two rows away, clear of
taps, end caps and other groups. The rows already stop at the macro halos.
The zones are taken from the frozen floorplan alone, so the grid does not
change with the netlist.

The farthest point of a zone then lies at most half a column pitch plus
half a row pitch from the middle of a group. The dense pitch aims at
about 10 um for that distance. Its 10.8 um across divides the core width
into 23 whole columns and is a multiple of the macro grid, and its
8.64 um up is 32 rows and a multiple of the placement grid, which gives
9.7 um. At the router's wire estimate of 0.173 fF/um, that wire adds
1.7 fF to the net that a fix taps, about three inverter inputs. The
sparse pitch doubles both, for 19.4 um where the logic is thin.

The zones are given in the table below.

=========================  ================================  ==============  =========  ======
Zone                       Box (um)                          Nominal pitch   Columns    Groups
                                                             (um)            x rows
=========================  ================================  ==============  =========  ======
South, both copies and     2.16 to 250.56, y 2.16 to 49.68   10.8 x 8.64     23 x 6     138
the shared logic
Band between the copies,   86.40 to 167.62,                  10.8 x 8.64     8 x 3      24
the comparators            y 49.68 to 69.12
Central channel beside     113.44 to 130.68,                 10.8 x 8.64     2 x 11     22
the replay column          y 70.20 to 157.68
Central channel above      130.68 to 139.28,                 10.8 x 8.64     1 x 4      4
the replay column          y 123.12 to 157.68
West strip                 2.16 to 26.14, y 69.12 to 157.68  21.6 x 17.28    2 x 6      12
East strip                 226.46 to 250.56, y as west       21.6 x 17.28    2 x 6      12
Pin channels 0 to 3        5.74 wide, y 71.28 to 156.48      21.6 x 17.28    1 x 5      20
=========================  ================================  ==============  =========  ======

The 232 groups hold 2,784 cells and 297.7 um2, which is 0.77% of the
core and 2.7% of the placed cell area.

The routed layout of release 1.4 bears the dense zones out for every
unit. The table below gives, by unit, how far the cells lie from the
middle of the nearest group (Manhattan distance).

==========================================  ======  ======  ======================
Unit                                        Cells   Mean    Farthest
==========================================  ======  ======  ======================
Leader and checker pipelines (south)        25,843  4.7 um  9.8 um
Ring node and registers (central channel)   383     4.3 um  11.3 um
L3 queue (central channel)                  684     4.0 um  8.0 um
Comparator and its twin (band)              493     6.5 um  27.7 um
Replay unit (mostly south)                  1,510   6.9 um  24.0 um
Compare lag stages                          1,414   7.0 um  28.2 um
Completion and snoop queues                 1,781   7.1 um  26.0 um
==========================================  ======  ======  ======================

Both comparators are placed in the fill-bus band, between the south and
the central channel, which is why the band between the copies' regions
has a zone of its own. Without it their cells lay 14 um on average and up
to 26 um from a group. The farthest cells of a unit stand at the edges
of the sparse zones or at the band's ends.

The floorplan check computes the grid from the layout again and needs
one complete group for each point, each fixed inside its zone, every
gate input and the flop's D on its own tie net, every gate output open,
the flop clocked from a ``clk`` leaf and the flop on a ``clk`` chain with
SE on ``scan_en``.

7.2 Metal-only fixes
--------------------

A fix connects a spare flop as follows.

- Data: D comes off the tie net and onto the fix's logic. No scan flop of
  the kit has a reset pin, so a reset is built on D with spare gates of
  the same group. A NAND2 of the data and the local synchronized
  ``rst_n``, followed by an inverter, clears the flop at the first clock
  edge of the reset, which lasts several cycles.
- Clock: nothing to connect. CLK is already on the nearest leaf of the
  tree, whose load and timing have counted the pin from the start.
- Output: the flop has QN only, so a fix that needs Q adds a spare
  inverter. The fix's loads join the QN net, which keeps driving the next
  flop's SI.
- Scan: SE, SI and the chain stay as they are. The flop shifts with its
  chain and captures the fix's data, so full scan holds and the chain
  lengths and order, which the test program and the ``scan_out`` gates
  rely on, do not change.

7.3 Release 1.4
---------------

Release 1.4 is placed anew on the same grid. The twins of the
initialization controller and of the quiesce flop, which release 1.3
built from 114 spare cells, are ordinary registers of the RTL now, so
all 232 groups, with their 2,784 cells and 232 flops, are free.

7.4 Release 1.5
---------------

The 950 MHz grade places the same 232 groups again on the same grid,
fixed before global placement, and every spare flop is again a scan flop
on a ``clk`` chain with its data tied low (floorplan check,
``spare_groups`` to ``spare_chains``). None was used, so all are free.

7.5 Release 1.6
---------------

Both grades of release 1.6 place the same 232 groups again on the same
grid, each on a ``clk`` chain, and none is used.

8. Scan chains
==============

After the floorplan every ``DFFHQNx*`` flop is rebuilt as the ``SDFHx*``
flop of the same drive and threshold voltage, with SE on ``scan_en``. The
spare flops are placed as ``SDFHx1`` flops with SE on ``scan_en`` already
(section 7). Both flops have only QN, so the chains invert at every
stage. After the first global placement the flops of each clock domain
are split into strips across the die by their x position. A chain runs
south down the west half of its strip and north up the east half, so that
both of its ends lie near the scan ports on the north edge. A chain that
would end on the first stage of a synchronizer has that flop moved to its
head. The tie cell on each ``scan_out`` port is replaced by an ``AND2x2``
of the chain's last QN with ``test_mode`` and a buffer behind it, so the
port is 0 in functional mode and carries the chain in test mode. Most
chains end on a data register without reset, which would otherwise leave
the port unknown after reset.

In shift mode the first and last flop of each chain are the registers at
the scan ports, which sign-off holds near the mean clock arrival like the
functional port registers. Each end of a chain therefore takes the flop
nearest it that is clocked straight from the port and is no spare flop.
Ends on spare flops, which stand alone on the sparse grid, and on gated
flops had come up to 35 ps after the mean.

The chains are given in the table below.

======  ==========  ===========  =====================
Chains  Clock       Flops each   Spare flops, in all
======  ==========  ===========  =====================
0-14    clk         959 or 960   232
15      ring_clk    99           0
======  ==========  ===========  =====================

The eight flops of the four reset synchronizers have asynchronous resets
and stay off the chains, as do the 203 clock gates. Every other flop is on
a chain, 14,489 in all in release 1.6, with the twins of the
initialization controller and of the quiesce flop and the 232 spare
flops. Placement repair gives
``scan_en`` a buffer tree with a fan-out of at most 24.

9. Clock trees
==============

Both trees are built from the ports, with ``BUFx12f`` at the root and
``BUFx12f``, ``BUFx8`` and ``BUFx4f`` below it, and estimated on M5. The
``ring_clk`` tree stays inside the central channel with its registers.

Cells of no placement group are legalized outside every region. Every
tree buffer whose loads all lie in one group therefore joins that
group, leaves first and the levels above them after, and a leaf driver
more than 15 um from the middle of its registers is moved there before
legalization. Without this, the leaf drivers of the L3 port registers
in the central channel were pushed up to 90 um along their rows.

The macros' clock pins are taken off the clock net while the tree is
built, so that the tree builder does not clock them ahead of the
registers on a tree of their own. Each macro then gets a ``BUFx12f`` of
its own beside the nearest free register leaf driver, fed from the net
that feeds that driver, so that the macro is clocked about with the
registers. A leaf qualifies only if the tree reaches it from the
macro's own clock net through buffers alone, because a leaf behind a
clock gate would gate the macro. The registers beside the macros are
mostly gated, so the chosen leaves lie 17 to 106 um from the clock pins.
A macro whose buffer lies more than 30 um from its clock pin after
legalization gets a ``BUFx8`` at the pin as well (15 of the 20). A
clock buffer placed inside a region joins that region's group, so that
it stays where it was placed.

The built trees are given in the table below. The first three columns
are the flow's placement estimates at SS after the tree, read on the
layout of commit c509f1b, and the last two are the sign-off figures of
the routed layout of release 1.0.

==========  ==============  ===========  ==============  ==============
Clock       Latency,        Skew,        Mean arrival,   Clock-pin slew,
            estimate        estimate     SS, routed      TT, routed
==========  ==============  ===========  ==============  ==============
clk         216 to 386 ps   170 ps       269 ps          32.2 ps
ring_clk    93 to 113 ps    20 ps        92 ps           below 32.2 ps
==========  ==============  ===========  ==============  ==============

The latest sinks of ``clk`` are the macros behind pin buffers, which are
clocked up to 130 ps after the earliest registers on the estimates. The
later macro clock costs the read paths and gives the same time to the
write paths, and setup and hold repair take it into account.

9.1 Port registers
------------------

Port budgets count from the mean arrival of ``clk``, and sign-off holds
the registers on port paths near it, the chain ends in shift mode
included. The tree builder alone put the L3 port registers 36 ps after
the mean, on leaves of 25 to 30 sinks fed from its latest branch, one of
them 55 um tall across the L3 pin group. After the macro buffers, the
tree stage therefore gives every port register further than 12 ps from
the mean on its estimates a branch of its own, as follows.

- The port registers are those that a port of a group reaches, or that
  reach one, in the groups below. A register behind a clock gate moves
  with its gate.
- Nearby registers of a group that are early, or late, together take
  leaves of at most 16 registers within 20 um, under one buffer where
  there are several, so that the net above gains one load.
- That net is one above the registers in the tree or one of the six
  nearest of the same tree, and a relay buffer halfway to it can add a
  level. The net and the buffer sizes are picked so that the largest
  offset of all port registers falls, or else their time beyond 12 ps.
- No other port register may end beyond 12 ps, or beyond its own offset,
  by more than 4 ps, unless the moved registers end as far. The leaves'
  clock pins stay under 45 ps of slew at SS, and the feeding net's loads
  gain at most 10 ps.
- Five passes run, each from the mean as it then stands, and each
  branch's buffers join the placement group of their loads.

The port groups and their registers' offsets from the mean are given in
the table below, on the estimates at SS after the tree stage of release
1.4.

========  ==============================  =========  ================  ================
Group     Ports                           Registers  Before (ps)       After (ps)
========  ==============================  =========  ================  ================
cluster   ``req_*``, ``srsp_*``,          1,379      -22.8 to +23.8    -14.6 to +14.8
          ``cmp_*``, ``snp_*``
l3        ``l3_*``                        141        -18.1 to +25.6    -11.4 to +8.2
fill      ``fill_in_*``, ``fill_out_*``   578        -11.4 to +14.2    -9.6 to +10.5
fault     ``fault_*``                     6          -15.8 to +15.0    -8.1 to +1.9
scan      ``scan_in*``, ``scan_out*``     30         -20.5 to +18.8    -10.2 to +10.9
========  ==============================  =========  ================  ================

The tree stage added 28 branches with 61 buffers. On the routed layout
the port registers lie within 16.7 ps of the mean at SS, and the chain
ends within 14.7 ps in shift mode.

10. Flow stages
===============

Each stage is one script that reads the previous stage's database and
writes its own, with a DEF beside it. A stage reruns only when the
content of its script, the settings sections that it reads, its input
database or the router changes. The table below gives the stages and
their run times on 8 threads for release 1.3's RTL synthesized whole.
The port
register branches (section 9.1) take most of the tree stage's time.

====  ===================  ====================================================  ======
No.   Script               Work                                                  Time
====  ===================  ====================================================  ======
1     floorplan.tcl        outline, macros, regions, band, taps, pins, spare     1 s
                           cells
2     power_grid.tcl       rails, straps, stacks, grid connectivity              1 s
3     scan_swap.tcl        scan flops                                            1 s
4     global_place.tcl     timing-driven global placement                        9 s
5     scan_stitch.tcl      chains by location                                    1 s
6     place_repair.tcl     band blockage, port buffers, repair, detailed         3 s
                           placement
7     clock_tree.tcl       trees, macro clock pins, port register branches       106 s
8     clock_repair.tcl     setup and hold repair at both corners, function       14 s
9     shift_repair.tcl     hold repair at both corners, scan shift               3 s
10    global_route.tcl     global routing, repair on routed estimates            19 s
11    detail_route.tcl     detailed routing on M2 to M7                          13 s
12    finish.tcl           fillers, final DEF and netlist                        3 s
====  ===================  ====================================================  ======

Global routing stops on any overflow, and detailed routing refuses to
start when the setup slack on the routed estimates is worse than
-60 ps, about 5% of the period.

The GDS is then merged from the final DEF and the cells' layouts in
25 s. The SRAM models have no layout, so their LEF views stand in for
them.

11. Results and open items
==========================

The table below gives the slack after each stage that reports it, for
the layout of release 1.0 (commit fec2d36). The flow's figures are its
own estimates at both corners, and the last row is the sign-off run.

=============================  ============  ==========  ==========
Stage                          Setup WNS     Setup TNS   Hold WNS
=============================  ============  ==========  ==========
Global placement, no repair    -287 ps       -36.5 ns    not timed
Placement repair               -644 ps       -12.3 ns    not timed
Clock tree and repair          +19.0 ps      0           +14.2 ps
Shift repair                   +372 ps       0           +15.0 ps
Global route and repair        +42.3 ps      0           +14.4 ps
Sign-off, routed, extracted    +65.0 ps      0           +8.3 ps
=============================  ============  ==========  ==========

Placement repair is judged with ideal clocks before the tree, so its
setup figure is not comparable with the later rows. The worst path at
sign-off runs from a head pointer of the snoop queue through the queue
entry's SEC-DED check into the snoop port register. Hold repair adds
about 6,750 buffers in all, most of them on scan paths, on the fill-bus
inputs and into the macros, and takes the placed utilization from 54%
to 55.9%. The global-route stage repairs hold twice, the second time
after the first round's buffers are routed, because their own wires took
back up to 25 ps. Every data port gets a buffer in placement repair.

Detailed routing ends with no violation of the router's rules. The
whole sign-off run passes on the final layout, in both modes and at
every corner. Figures that involve the SRAMs rest on their typical-only
model and are estimates.

The open items are listed below.

=====================================  ==================================================
Item                                   State
=====================================  ==================================================
Static IR drop, 3% per rail            met with the grid of section 6 at 1.75% on VDD
                                       and 1.68% on VSS, fed at the crossings of the
                                       chip's Pad straps, an estimate that rests on the
                                       SRAMs' Liberty power and the added macro figures
Band blockage                          partial (30%) during global placement only,
                                       soft after it, for the reasons in section 3
M8 straps                              not built, the chip feeds the M9 straps from its
                                       Pad straps (section 6)
Hold buffers                           about 6,750, most on scan and fill-bus inputs
Antennas, DRC and LVS of the GDS       not run by the flow; the sign-off run passes
                                       drc on a sample of the die's windows and traces
                                       metal to the pins for lvs
=====================================  ==================================================
