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

6. Rebuild on the signing layout
================================

The views were built again by ``make views`` at 8 threads on the
signing layout of commit c509f1b (final DEF md5 bb1981c6), with one
session for each corner. All twelve checks passed, and the broken views
failed as before. The worst slack that the model sessions reported in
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
