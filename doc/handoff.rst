.. ----------------------------------------------------------------------
.. handoff.rst  hand-off set of the routed slice
.. ----------------------------------------------------------------------

=============================================
Mbarara-DIR directory slice: hand-off set
=============================================

1. Set
======

The routed slice is handed to chip integration as one folder for each
grade, written from a clean checkout: ``build/handoff/`` by ``make
handoff`` for the 950 MHz grade and ``build/grade-850/build/handoff/`` by
``make grade-850-handoff`` for the 850 MHz grade. Every file in a folder
describes the same layout, for release 1.6 the last database of the
grade's flow (stage ``12_finish``, after filler insertion). The target builds the views with
``make views`` and their checks first, and reruns no stage of the flow
whose inputs are unchanged.

The folder holds the files below.

==============================  ========  ===========================================
File                            Format    Content
==============================  ========  ===========================================
``dir_slice.odb``               database  routed database of the router
``dir_slice.def``               DEF       routed database, placement and wiring
``dir_slice.gds``               GDS       layout merged with the cells' layouts
``dir_slice.lef``               LEF       abstract with pins, obstructions and
                                          supply pins
``dir_slice.v``                 Verilog   routed netlist without filler cells
``dir_slice.spef``              SPEF      parasitics of the routed nets
``dir_slice_SS.lib``            Liberty   timing model, functional mode, SS
``dir_slice_TT.lib``            Liberty   timing model, functional mode, TT
``dir_slice_FF.lib``            Liberty   timing model, functional mode, FF
``dir_slice_func.sdc``          SDC       functional mode constraints
``dir_slice_shift.sdc``         SDC       scan shift mode constraints
``libs/*.lib``                  Liberty   restricted cell libraries, 42 files
``libs/approved_cells.txt``     text      approved cell list
``libs/physical_cells.txt``     text      taps, fillers and decaps of the list
``libs/removed_cells.txt``      text      kit cells removed, with the reason
``libs/restricted_libs.tcl``    Tcl       script that builds the restricted
                                          libraries from the kit
``checks/arcs_*.rpt``           text      model against the block, per port
``checks/views.txt``            text      results of the view checks
``MANIFEST.txt``                text      every file with its sha256, the commit,
                                          the tree state and the signing run
==============================  ========  ===========================================

The manifest names the commit that ran ``make handoff`` and whether the
checkout held uncommitted changes. It reads the verdict and main figures
of the last sign-off run from ``build/signoff/dir_slice/report.json``,
says whether that run was a release run (``--release``), and fails on a
report that does not say so, and it compares the files that run read with the present ones. When no report
is present, the manifest states that no sign-off run stands behind the
set.

2. Views and their checks
=========================

Each view is written from the routed database in a session of the
router and read back in a fresh session of OpenROAD or OpenSTA. The
table below gives the source of each view and what it is checked
against.

==============  =======================================  =========================================
View            Built by                                 Checked against
==============  =======================================  =========================================
database, DEF   flow stage 12 (fillers, final DEF)       the sign-off run, which judged this DEF
GDS             KLayout merge of the final DEF with      the sign-off drc and lvs checks of the
                the cells' GDS (``make gds``)            signing run, on a merge of the same DEF
abstract        ``flow/views.tcl``, abstract writer,     die area of the DEF, ports of the
                M1 to M7 closed over the die             netlist, pin edges, supply pins on M9
netlist, SPEF   ``flow/views.tcl``, one extraction       every driver with loads annotated
timing models   ``flow/views_timing.tcl``, one session   pins of the netlist, and the block's own
                per corner                               port timing (section 4)
constraints     ``flow/views.tcl``, written from both    read back with both clocks and without a
                mode files after the tree                warning
libraries       ``scripts/restricted_libs.tcl``          the cell check of the netlists
                                                         (``make check-cells``)
==============  =======================================  =========================================

Every check first runs on broken copies of the views and must fail
there. The copies lack the ``clk`` pin, the die size, an M3 obstruction
and the ground pin in the abstract, rename one port in the SS model and
the functional SDC, drop one net from the SPEF file, and move the
clock-to-output tables of ``l3_valid`` 50 ps earlier in the FF model.

The GDS is merged again whenever the final DEF or the merge script is
newer than it. Up to release 1.3 the merged file carried the date of the
merge, so a new merge differed in its bytes from the GDS that the
signing run read, even where the DEF was the same file, and the sets of
release 1.0 (commit fec2d36), release 1.1 (commit bae5186), release 1.2
and release 1.3 needed no new merge. Since release 1.4 the merge writes
no time stamps, so the same DEF always gives the same GDS (md5
8238b8162416201e3eb1df188bbdf0ac for release 1.6 at 950 MHz and
a865ea9f10467a7cf17476e4bd77c7ad at 850 MHz), and the manifest shows
that it is the file that the signing run judged. The timing models of
each grade are written and checked at its own period, from its own
constraints (``dir_slice_850_views.sdc`` names 850 MHz for the model
constraints). Release 1.4's models are built from its commit and
compared with each grade's (``make models-against-1.4`` and ``make
models-850-against-1.4``).

3. Timing models
================

Each model is written in a session with only its own corner loaded. With
several corners loaded, the fast model takes the slow corner's
clock-to-output and minimum period and hides hold misses at the chip.
The corners are listed below.

======  =========  ============  =========================================
Corner  Supply     Temperature   Libraries
======  =========  ============  =========================================
SS      0.63 V     100 C         restricted SS libraries, typical SRAMs
TT      0.70 V     25 C          restricted TT libraries, typical SRAMs
FF      0.77 V     0 C           restricted FF libraries, typical SRAMs
======  =========  ============  =========================================

The models are written in the functional mode with ``test_mode`` and
``scan_en`` held low, from ``constraints/dir_slice_views.sdc``. That file
reads the functional mode file with its ``set_driving_cell`` lines
skipped, because a model writer counts the clock port's driving cell
into every arc. The constraints written back from it hold no
``set_driving_cell``, against 474 lines from the mode file itself. The
arcs count from the ``clk`` and ``ring_clk`` pins and include the
slice's clock tree. They are written without the OCV derate, which the
chip's timing applies to them as to any cell.

No model is written for the shift mode. Scan shift is timed at the chip
on the netlist and SPEF file with ``dir_slice_shift.sdc``, in which both
clocks run at 100 MHz and the scan ports have 3 ns budgets.

4. Models against the block
===========================

``flow/views_check_arcs.tcl`` compares each model with the block's own
timing of the same ports. One OpenSTA session per corner times the
routed netlist with the SPEF file and the restricted libraries of that
corner, and a second times one instance of the model. Both read the
views' constraints with port delays counted from the clock pins, as the
chip counts them. The check compares the worst setup and hold slack at
every port and fails on a port that is timed on one side only.

The model may show at most 2 ps more slack than the block at any port,
which covers the interpolation of its tables, and at most 35 ps less.
The ports below are not compared, because the model cannot carry their
constraints.

==========================  ==========================================
Ports                       Constraint in the functional mode
==========================  ==========================================
``clk``, ``ring_clk``       clocks
``test_mode``, ``scan_en``  held low by case analysis
``rst_n``, ``ring_rst_n``   one period, without clock latency
``scan_in[15:0]``           one period, without clock latency
==========================  ==========================================

A model counts the capture clock's latency into such a bound, so it
shows these ports looser than the block by up to that latency. Their timing at the chip is taken from the netlist and
SPEF file.

The results of the hand-off builds of release 1.6's two signed layouts
are given below. A negative gap means that the model shows less slack
than the block.

======  ========  ===================  ===================  ==================================
Corner  Compared  Gap, 950 MHz         Gap, 850 MHz         Largest gaps
======  ========  ===================  ===================  ==================================
SS      1,810     -30.13 to +1.55 ps   -32.45 to +0.73 ps   ``ring_node_id`` hold,
                                                            ``srsp_valid`` and ``l3_valid``
                                                            setup
TT      1,810     -21.03 to +0.39 ps   -23.45 to +0.22 ps   ``ring_node_id`` hold
FF      1,810     -15.23 to +0.19 ps   -15.24 to +0.23 ps   ``ring_node_id`` hold,
                                                            ``ring_out_data`` setup
======  ========  ===================  ===================  ==================================

Every gap lies within the check's bounds, and the largest are on the safe
side, at the hold arcs of the ring ports. On the FF copy whose
``l3_valid`` arcs were moved by 50 ps, the check of the 950 MHz grade
failed with the lines below.

::

    FAIL  arcs_FF    1810 port slacks, model -47.51 to +50.72 ps of the block
          (l3_valid min; l3_valid max); 2 outside: l3_valid max: block 146.72 ps,
          model 197.43 ps; l3_valid min: block 218.59 ps, model 171.08 ps

5. Parasitics, netlist and constraints
======================================

The kit has one set of extraction rules, so the SPEF file holds one RC
corner and serves all three timing corners, as it does in sign-off. The
kit's wire values give M8 and M9 no resistance, so the layout session
sets them to the values of the extraction rules (8.4e-3 and 8.9e-3)
before extraction. Every net with a wire has an entry. The 1,363 drivers
without one on the signing layout have no load and no wire.

The netlist is written from the same database as the SPEF file, so net
and instance names match. Filler cells are left out, while tap cells
stay in as cells without pins.

The two SDC files are written from the project's mode files after the
clock tree, with propagated clocks and the test pins held by case
analysis (low in ``func``, high in ``shift``). They keep the port drive
(``BUFx4_ASAP7_75t_R``) and the 5 fF output load of the mode files, so
they time the slice alone as sign-off does. Each port delay is referenced
to the clock pin of the register whose clock arrives nearest to the mean
arrival over the slice's registers, as found at SS in the layout session.

6. Restricted libraries
=======================

``scripts/restricted_libs.tcl`` cuts the kit's Liberty files to the
approved cells and writes the approved list. It removes every cell with
a fractional drive, every cell with more than six inputs and every SLVT
sequential cell, and a cell removed at one corner is removed at all of
them. No SLVT sequential library is written, because none of its cells
is left. The set holds the 42 libraries of the LVT, RVT and SLVT
flavors at the three corners. The cells' LEF and GDS views are the kit's
own, so the kit's rule decks apply to the GDS unchanged.

7. Estimates and omissions
==========================

The SRAM macros have only a typical timing and power view, which all
three corners use with the 10% derate of the mode files. The figures
below rest on it and are estimates.

- the latest clock tree path of each model, which ends at an SRAM clock
  pin (332.6 ps at SS on the signing layout)
- the timing of every path into or out of an SRAM, although none of the
  worst setup and hold paths of the signing run ends at one
- the static IR drop and the power given in the README

Each view leaves out what is listed below.

- The models leave out path exceptions given with ``-to`` or
  ``-through``, and model the ports of section 4 without their bounds.
- The models hold no shift mode and no power.
- The abstract closes M1 to M7 over the whole die and keeps the M8 via
  landings and the M9 straps as drawn. It carries no antenna values.
- The SPEF file holds no coupling corner other than the kit's one.
- The GDS holds the SRAMs as their LEF views, because the SRAM models
  have no layout.
