.. ----------------------------------------------------------------------
.. views.rst  builds of the hand-off views
.. ----------------------------------------------------------------------

======================
Hand-off view builds
======================

1. Run
======

The views were built by ``make views`` at 4 threads from a copy of the
flow's last routed database, its DEF and netlist, taken after the flow's
run that followed commit 7c2f786. The copy was marked as current on the
command line, so make rebuilt no stage of the flow. The GDS of the flow
folder predated its DEF, so the GDS was merged again from the copied DEF
before the run. The run passed in 127 s. Its steps are listed below.

==========================  ========
Step                        Time
==========================  ========
layout session              15 s
SS model                    12 s
TT model                    12 s
FF model                    13 s
checks, broken and real     62 s
==========================  ========

The remaining 13 s went to the GDS copy and the stamp of the restricted
libraries.

2. Checks
=========

Every check failed on the broken copies, and passed on the views::

    FAIL  lef_size         300.000 x 159.840 um, DEF die 252.720 x 159.840 um
    FAIL  lef_pins         995 of 996 ports; missing clk, extra VSS
    FAIL  lef_pin_edges    289 signal pins off the die edge: ...
    FAIL  lef_supply       supply pins VDD M9
    FAIL  liberty_SS       995 of 996 ports; missing l3_ready, extra l3_readx
    FAIL  sdc_func         clocks {clk ring_clk}; Warning 366: ... port 'l3_readx' not found.
    FAIL  spef             1 unannotated drivers with loads {u_fill_b.data_q\[0\]$_DFF_P_/QN}, ...

    PASS  lef_pins         996 of 996 ports
    PASS  lef_supply       supply pins VDD M9 VSS M9
    PASS  lef_obstructions layers not closed over the die: none
    PASS  liberty_FF       996 of 996 ports
    PASS  spef             0 unannotated drivers with loads, 1379 without loads

The first run of the SPEF check failed on the views themselves, with 16
unannotated buffer outputs. Those outputs are connected to no net, so the
check now counts a driver without a net among those without loads. A
port fault in the SS model was also reported a second time while the TT
and FF models were read, as a difference against the SS model. The check
now leaves out those comparisons between models and compares each model
with the netlist alone.

3. Corners and drive
====================

To see the two traps of the timing models, the FF model was also written
from a session with both SS and FF loaded, and from the functional mode
file with its driving cell. The values below are the first table entry
of each arc, in ps.

=============================  ========  ========  ========  ==========  ==========
Arc                            SS        TT        FF        FF, two     FF, with
                                                             corners     drive
=============================  ========  ========  ========  ==========  ==========
``clk`` to ``l3_valid`` rise   536.34    378.14    289.04    289.04      289.04
``req_valid`` setup, rise      250.60    172.20    131.35    131.35      131.35
``req_valid`` hold, rise       122.68    82.07     60.26     60.26       60.26
``clk`` minimum period         846.81    568.85    416.73    846.81      416.73
=============================  ========  ========  ========  ==========  ==========

With two corners loaded, the FF model took the SS minimum period of
``clk``, while its arcs kept their own values. With the driving cell the
model was equal to the one without it in every line but its library
name. The corners are in the expected order on every arc compared.

4. Timing of the layout
=======================

The model sessions also reported the worst slack of the routed layout
with its extracted parasitics, in the functional mode. The results are
listed below.

======  ============  ===========
Corner  Setup (ps)    Hold (ps)
======  ============  ===========
SS      -26.21        19.54
TT      193.84        15.11
FF      266.42        9.59
======  ============  ===========

Seven SS setup endpoints miss, all at data registers of the L3 request
ports (``u_outq.u_l3.u_port_a`` and ``u_port_b``), for a total of -79.2
ps. The SS model therefore describes a layout that misses its own clock,
and the views must be built again from the flow's next routed database.

5. Not checked
==============

- The GDS is copied and not read back.
- The arc values of the corners are compared by hand above, for four
  arcs only.
- The integration notes, section 9, described supply pins on M8 and M9
  at this build, while the grid has its supply pins on M9 only. The LEF
  follows the layout, and the notes have since been corrected.

6. Rebuild on the layout of commit c509f1b
==========================================

The views were built again by ``make views`` at 8 threads on the
layout of commit c509f1b (final DEF md5 bb1981c6), then the signing
layout, with one session for each corner. All twelve checks passed, and
the broken views failed as before. The worst slack that the model sessions reported in
the functional mode, with the views' own constraints, is listed below.

======  ============  ===========
Corner  Setup (ps)    Hold (ps)
======  ============  ===========
SS      50.25         13.00
TT      226.63        13.32
FF      279.93        10.95
======  ============  ===========

The views' constraints have no driving cell on the inputs, so these
figures differ from the sign-off run's by a few picoseconds. The arc
table of section 3 was not measured again.

7. Hand-off set on the layout of commit c509f1b
===============================================

``make handoff`` was run twice at the default 8 threads on a copy of the
build that was signing at the time (the flow of commit c509f1b, final
DEF md5 bb1981c6). The first call passed in 5 min 58 s. The second, at
commit 394f246, only redid the model checks after their report had
gained a header line, and passed in 4 min 34 s.

``make -n handoff`` listed all twelve flow stages, because every stage
stamp depends on a forced target and a dry run cannot see that a stamp
keeps its content. The hash of each stamp was therefore computed from
the commands that make printed. The twelve stage stamps and the library
stamp equal the stored ones. The synthesis stamp differed, because
``tools/tools.mk`` is an input of synthesis and had gained the names of
the equivalence targets. Synthesis of the same inputs in a scratch folder
gave a netlist equal to the built one (sha256 ``4ee9f86e722b``), so the
run went ahead. It synthesized again with that same netlist, ran no flow
stage (every stage database kept its date), merged the GDS again because
the merge script was newer after the checkout, and rebuilt the views
because their scripts were newer. Its steps are listed below.

===============================  ========
Step                             Time
===============================  ========
synthesis, same netlist          25 s
GDS merge                        30 s
layout session                   10 s
SS, TT, FF models                8, 10, 8 s
block port timing, per corner    64 to 69 s
checks, broken and real          63 s
===============================  ========

The model of each corner was compared with the block's own port timing
(*Mbarara-DIR directory slice: hand-off set*, section 4). The results
are given below, with the gap taken as model slack less block slack.

======  ========  ============  ============  ===================================
Corner  Compared  Least gap     Largest gap   Ports
======  ========  ============  ============  ===================================
SS      1,810     -30.19 ps     +1.30 ps      ``ring_node_id[2]`` hold,
                                              ``snp_valid`` setup
TT      1,810     -21.26 ps     +0.58 ps      ``ring_node_id[2]`` hold,
                                              ``snp_valid`` setup
FF      1,810     -15.64 ps     +0.33 ps      ``ring_node_id[2]`` hold,
                                              ``ring_out_data[19]`` setup
======  ========  ============  ============  ===================================

The limits are +2 ps and -35 ps. Before they were set, the ports under a
one-period bound without clock latency were compared as well, and the
models showed them 69 to 247 ps looser than the block at SS (``rst_n``
+247 ps, ``ring_rst_n`` +177 ps, ``scan_in`` +69 to +236 ps). With the
OCV derate taken off the model's arcs, the median gap grew from -0.2 ps
to +21 ps, so the arcs are written without it. The FF copy of the model
with the ``l3_valid`` arcs moved by 50 ps failed::

    FAIL  arcs_FF    1810 port slacks, model -47.55 to +52.05 ps of the block
          (l3_valid min; l3_valid max); 2 outside: l3_valid max: block 169.14 ps,
          model 221.19 ps; l3_valid min: block 267.83 ps, model 220.28 ps

The constraints read for the models write back without any
``set_driving_cell``, against 474 such lines from the functional mode
file. The model sessions reported the same worst slacks as in section 6.

For the integration notes, two models of one corner were also joined in
a scratch netlist, ``fill_out`` and ``ring_out`` of one driving
``fill_in`` and ``ring_in`` of the other over no wire, with the mode
file's uncertainty and cell derate and one corner per session. The
slacks are listed below.

======  ===========  ===========  ==============  ===========
Corner  Fill setup   Fill hold    Ring setup      Ring hold
======  ===========  ===========  ==============  ===========
SS      +620.2 ps    +218.0 ps    +8,458.0 ps     +268.0 ps
TT      +794.8 ps    +139.2 ps    +8,957.7 ps     +179.0 ps
FF      +889.1 ps    +94.6 ps     +9,236.0 ps     +129.3 ps
======  ===========  ===========  ==============  ===========

The manifest of the set began as below.

::

    commit     394f24652c7362d5fe6405bcdafc0564a1eab3cf
    report     build/signoff/dir_slice/report.json
    verdict    SIGNOFF PASS, 28 checks passed, failed: none, not applicable:
               frozen, antenna, rebuilt, levels, faults, record
    layout     build/flow/final.def of the run equals dir_slice.def
    input      build/flow/final.gds differs from the file the run read
    inputs     32 of 33 files the run read are unchanged

The GDS of the set is a new merge of the signing DEF, and no drc or lvs
check ran on it. The model check compares the worst slack
of each port at zero input slew and a 5 fF load, not every entry of the
arc tables. The pairs of models were joined with no wire and with equal
clock arrival at both clock pins.

8. Hand-off set on the signing layout
=====================================

``make handoff`` was run at the default 8 threads in the clean checkout
in which ``make signoff`` had built and signed the layout of commit
fec2d36 (final DEF md5 1b79b98f, SIGNOFF PASS). The checkout then stood
at a later commit that records the figures of that sign-off run and
changes no other file, so the manifest names that commit. The build ran
no synthesis and no flow stage. It copied the flow's GDS, wrote the
abstract, netlist, SPEF file and both SDC files in one layout session,
wrote one timing model per corner, timed the block's own ports at each
corner, ran the checks on the broken copies and on the views, and copied
the set. It passed, with exit status 0, in about 6.5 min. Its steps are
listed below, with times from the logs and from the dates of the files.

===============================  ============
Step                             Time
===============================  ============
layout session                   10 s
SS, TT, FF models                7, 8, 9 s
block port timing, per corner    90 to 97 s
checks, broken and real          77 s
set copy and manifest            7 s
===============================  ============

After the fix of the model sessions' read order (commit 27304e0), the
same checkout was brought to commit e94cf22 and ``make handoff`` rebuilt
the views and the set from the same layout. Its manifest began as below,
and every check of the views passed again with the model check's gaps
unchanged.

::

    commit     e94cf22fb71f3a9a9f41a67cf85d51f99ffa25d9
    tree       clean

    report     build/signoff/dir_slice/report.json
    verdict    SIGNOFF PASS, 29 checks passed, failed: none, not applicable:
               frozen, antenna, rebuilt, levels, record
    figures    setup_slack_ns 0.065038, hold_slack_ns 0.008321,
               hold_slack_func_FF_ns 0.010483, hold_slack_shift_FF_ns 0.008321,
               clock_arrival_clk_func_SS_ns 0.2689, port_skew_ns 0.0273125,
               clock_slew_ps 32.214, die_area_um2 40394.8, placed_cells 61711,
               drc_violations 0, ir_drop_pct 1.74857, power_mw 94.4219
    layout     build/flow/final.def of the run equals dir_slice.def
    layout     build/flow/final.gds of the run equals dir_slice.gds
    inputs     35 of 35 files the run read are unchanged

Unlike the set of section 7, this set holds the GDS that the signing run
read, so the run's drc and lvs checks cover it. All 15 checks passed on
the views (six on the abstract, six on the Liberty, SDC and SPEF files
and one model check per corner), and every broken copy failed as
required. The SPEF check found no unannotated driver with a load and
1,363 drivers without one.

The model of each corner was compared with the block's own port timing
(*Mbarara-DIR directory slice: hand-off set*, section 4), over 1,810
port slacks at each corner. The gaps are listed below next to those of
section 7, taken as model slack less block slack.

======  ==================  ==================  ==================================
Corner  c509f1b             fec2d36             Ports of the fec2d36 gaps
======  ==================  ==================  ==================================
SS      -30.19 to +1.30 ps  -30.32 to +0.66 ps  ``ring_node_id[4]`` hold,
                                                ``ring_out_data[22]`` setup
TT      -21.26 to +0.58 ps  -21.46 to +0.35 ps  ``ring_node_id[2]`` hold,
                                                ``ring_out_data[16]`` setup
FF      -15.64 to +0.33 ps  -15.57 to +0.20 ps  ``ring_node_id[2]`` hold,
                                                ``ring_out_data[16]`` setup
======  ==================  ==================  ==================================

The FF copy of the model with the ``l3_valid`` arcs moved by 50 ps
failed::

    FAIL  arcs_FF    1810 port slacks, model -47.40 to +51.95 ps of the block
          (l3_valid min; l3_valid max); 2 outside: l3_valid max: block 168.40 ps,
          model 220.35 ps; l3_valid min: block 251.50 ps, model 204.11 ps

The ports that the check leaves out were timed once at SS in a separate
session, on the netlist with its SPEF file and on one model instance,
both with the views' constraints and propagated clocks. The model showed
them 61 to 253 ps looser than the block (``rst_n`` +245.2 ps,
``ring_rst_n`` +168.7 ps, ``scan_in`` +60.7 to +253.3 ps).

The model sessions printed the worst slacks below in the functional
mode, with the views' own constraints. The first build of this layout
(commit b1103c4) read the constraints before the SPEF file, so the mode
file picked the reference register of the port delays from a clock tree
without wires, and every input delay started 8.5 ps early. Its FF
session printed hold at -3.04 ps for the path from ``l3_ready`` to
``u_outq.u_l3.sent_q``, which holds +10.5 ps in the signing run. The
sessions now read the SPEF file first (commit 27304e0), and the rebuild
of commit e94cf22 printed the figures below. They are still not sign-off
figures, because the views' constraints leave out the driving cells of
the ports, which sign-off's mode files set (with them the FF hold path
above read +9.1 ps in a separate session). The models and their check
do not depend on this, because the model arcs and the check's port
delays count from the clock pins.

======  ============  ===========
Corner  Setup (ps)    Hold (ps)
======  ============  ===========
SS      53.81         5.43
TT      219.35        11.59
FF      292.64        5.20
======  ============  ===========

For the integration notes, two models of one corner were joined in a
scratch netlist, ``fill_out`` and ``ring_out`` of the west instance
driving ``fill_in`` and ``ring_in`` of the east one over no wire. Both
clock pins of each clock took one propagated clock with no latency, with
the mode file's uncertainty (35 ps setup, 8 ps hold) and cell derate
(0.95 early, 1.05 late), one corner per session. The slacks are listed
below.

======  ===========  ===========  ==============  ===========
Corner  Fill setup   Fill hold    Ring setup      Ring hold
======  ===========  ===========  ==============  ===========
SS      +660.1 ps    +190.0 ps    +8,733.7 ps     +276.2 ps
TT      +823.2 ps    +121.0 ps    +9,145.2 ps     +184.1 ps
FF      +910.3 ps    +81.7 ps     +9,366.1 ps     +130.9 ps
======  ===========  ===========  ==============  ===========

With ideal clocks the timer takes the models' clock tree paths out of
both launch and capture, and the fill setup slack at SS reads +773.5 ps
instead.
Section 7 does not say which kind of clock its pairs used, so its table
is not compared with this one. The fill pins of this layout share layer
and height on both edges for all 289 pins, so the pair needs no channel.

Nothing failed. The pair slacks, the ports left out of the model check
and the trace of the FF hold figure come from separate sessions that no
make target repeats. The model sessions still read their constraints
without the ports' driving cells, so the slacks that they print are not
sign-off figures. The model check compares the worst slack of each port at zero
input slew and a 5 fF load, not every entry of the arc tables.
