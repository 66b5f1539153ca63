.. ----------------------------------------------------------------------
.. handoff.rst  views of the routed slice for chip integration
.. ----------------------------------------------------------------------

=============================================
Mbarara-DIR directory slice: hand-off views
=============================================

1. Views
========

The routed slice is handed to chip integration as the set of files
below. All of them are written from the last database of the physical
flow (after filler insertion) and its DEF, so that they describe one and
the same layout. ``make views`` writes them to ``build/views/``.

=========================  ========  ========================================
File                       Format    Content
=========================  ========  ========================================
``dir_slice.gds``          GDS       layout merged with the cells and macros,
                                     a copy of the flow's final GDS
``dir_slice.lef``          LEF       outline, pins and obstructions
``dir_slice.v``            Verilog   routed netlist without filler cells
``dir_slice.spef``         SPEF      parasitics extracted from the routing
``dir_slice_SS.lib``       Liberty   timing model at the SS corner
``dir_slice_TT.lib``       Liberty   timing model at the TT corner
``dir_slice_FF.lib``       Liberty   timing model at the FF corner
``dir_slice_func.sdc``     SDC       functional mode constraints
``dir_slice_shift.sdc``    SDC       scan shift mode constraints
=========================  ========  ========================================

2. Build
========

The views are built by the router in four sessions, followed by checks
in fresh sessions of OpenROAD and OpenSTA. The sessions are listed
below.

===========  ==================================  ==========================
Session      Script                              Writes
===========  ==================================  ==========================
layout       ``flow/views.tcl``                  LEF, netlist, SPEF and
                                                 both SDC files
SS, TT, FF   ``flow/views_timing.tcl``           one Liberty model each
abstract     ``flow/views_check_lef.tcl``        check of the LEF
timing       ``flow/views_check_timing.tcl``     check of the Liberty,
                                                 SDC and SPEF files
===========  ==================================  ==========================

The layout session loads the routed database with the slow restricted
libraries and reads both mode files with the clock tree marked as built,
so that the clocks are propagated. Each timing session reads the routed
netlist and the SPEF file back, with the restricted libraries of its own
corner. The whole target took about two minutes at 4 threads, of which
the checks took one.

3. Abstract
===========

The abstract is a block of 252.72 by 159.84 um, the die of the routed
layout. Its contents by layer are given below.

==============  ====================================================
Layers          Content
==============  ====================================================
M1 to M7        one obstruction over the whole die, with the signal
                pins on M4 to M7 at the die edges
M8              the grid's via landings under the M9 straps, as
                obstructions
M9              VDD and VSS straps as supply pins, their ends as
                obstructions
implant layers  obstructions as drawn
==============  ====================================================

M1 to M7 are closed over the whole die, so the chip routes nothing
across the slice below M8. The M8 and M9 shapes are kept as drawn
because closing those layers would also cover the supply pins that the
chip's grid must land on.

4. Timing models
================

Each model is written in a session with only its own corner loaded. With
several corners loaded, the fast model takes values of the slow one,
which hides hold misses at the chip. The corners are listed below.

======  =========  ============  =========================================
Corner  Supply     Temperature   Libraries
======  =========  ============  =========================================
SS      0.63 V     100 C         restricted SS libraries, typical SRAMs
TT      0.70 V     25 C          restricted TT libraries, typical SRAMs
FF      0.77 V     0 C           restricted FF libraries, typical SRAMs
======  =========  ============  =========================================

The models are written in the functional mode, with ``test_mode`` and
``scan_en`` held low. The constraints come from
``constraints/dir_slice_views.sdc``, which reads the functional mode
file with its ``set_driving_cell`` lines skipped. A model writer can
count the clock port's driving cell into every arc, and the driving cell
of the mode file is a buffer of one corner, so the chip's own drive must
take its place. The router's writer gave equal models with and without
those lines in the recorded run, and the file guards against a writer
that does not. The clock-to-output arcs and the setup and hold checks of each
port include the slice's clock tree, counted from the ``clk`` or
``ring_clk`` pin.

5. Parasitics and netlist
=========================

The SPEF file holds one RC corner, the only one of the kit's extraction
rules, and serves all three timing corners. The kit's wire values give
M8 and M9 no resistance, so the session sets them to the values of the
extraction rules (8.4e-3 and 8.9e-3) before extraction. Every net with a
wire has an entry. The 1,379 drivers without one have no load and no
wire. They are 1,363 unused carry outputs of full adders and 16 buffers
whose outputs are unconnected.

The netlist is written from the same database as the SPEF file, so net
and instance names match. Filler cells are left out, while tap cells stay
in as cells without pins.

6. Constraints
==============

The two SDC files are written from the project's mode files after the
clock tree, with propagated clocks and the test pins held by case
analysis (low in ``func``, high in ``shift``). They keep the port drive
(``BUFx4_ASAP7_75t_R``) and the 5 fF output load of the mode files. Each
port delay is referenced to the clock pin of the register whose clock
arrives nearest to the mean arrival over the slice's registers, as found
at SS in the layout session (*Mbarara-DIR directory slice: integration
notes*, section 4).

7. Checks
=========

Every view is read back after it is written, and each check is first run
on broken copies of the views, on which it must fail. The checks are
listed below.

=================  =========  =============================================
Check              View       Rule
=================  =========  =============================================
lef_read           LEF        parses, with one block macro of the design
lef_size           LEF        equal to the DEF's die area
lef_pins           LEF        pins equal the netlist's ports, by name and
                              direction
lef_pin_edges      LEF        every signal pin touches the die edge
lef_supply         LEF        VDD and VSS pins, on M8 and M9 only
lef_obstructions   LEF        M1 to M7 closed over the whole die
liberty_SS/TT/FF   Liberty    reads without a warning, and its pins equal
                              the netlist's ports, by name and direction
sdc_func/shift     SDC        reads without a warning, with both clocks
spef               SPEF       no driver with loads left unannotated
=================  =========  =============================================

The broken copies lack the ``clk`` pin, a size, an M3 obstruction and the
ground pin in the LEF, rename one port in the SS model and the functional
SDC, and drop one net from the SPEF file.

8. Caveats
==========

- The SRAM macros have only a typical timing view, which all three models
  use with the 10% derate of the mode files.
- The router's model writer leaves out exceptions given with ``-to`` or
  ``-through``. The scan outputs are therefore modelled without their
  one-period bound and their hold exception, so the models are tighter
  than the slice at those ports.
- No model is written for the shift mode. The scan ports are timed at the
  chip from ``dir_slice_shift.sdc``.
- No check compares the arc values of the three corners. The run record
  compares a few of them by hand.
