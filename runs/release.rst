.. ----------------------------------------------------------------------
.. release.rst  release 1.0: release run, drc draws and hand-off set
.. ----------------------------------------------------------------------

=========================
Release 1.0 of dir_slice
=========================

1. Build
========

Release 1.0 is the layout that the flow builds from commit fec2d36 at
its default of 8 threads. A clean checkout of that commit, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record`` once. It built
the restricted libraries, synthesis, the flow to GDS, every own check
and one whole sign-off run, which ended with SIGNOFF PASS
(``runs/signoff_fourth.rst``, section 4). Its figures were committed as
``runs/signoff.csv`` in commit b1103c4, which changes nothing else, and
the release run and the hand-off set were made on that commit's tree
and build. The final DEF has md5 1b79b98f, and a second build of the
same commit in another checkout gave the same DEF.

2. Release run
==============

``signoff run signoff/dir_slice.toml --release`` on that build, on eight
cores, ended with SIGNOFF PASS, with 30 checks passed and four not
applicable (frozen, antenna, rebuilt and levels, for which the
configuration has nothing to judge or the kit no rules). It showed
nothing that the whole run before it had not. Its one difference is the
record check, which the whole run could not judge because it wrote
``runs/signoff.csv`` itself, and which passed here with all 18 recorded
figures equal. The tree of that commit still listed design review R14
as a project row in ``signoff/pending``, a row that sign-off does not
judge. R14 was fixed by then, and the row was removed afterwards, so
``signoff/pending`` is empty and there is no ``tb/pending``. The main lines were
these::

    pass setup/func/SS: 0.065038 ns (at least 0), u_outq.u_snp.head_a[1]$_SDFF_PP0_/QN
         to u_outq.u_snp.u_port_a.data_q[48]$_DFFE_PP_/D
    pass hold/func/FF: 0.010483 ns (at least 0), l3_ready to u_outq.u_l3.sent_q$_SDFF_PP0_/D
    pass hold/shift/FF: 0.008321 ns (at least 0), scan_in[8] to u_regs.count[3][29]$_SDFFE_PP0P_/SI
    pass port_skew/func/SS/clk: 0.021158 ns (at most 0.0588); 0 of 2093 port registers over
    pass slew/func/TT: 32.214 ps (at most 60); 0 of 13674 pins over
    pass drop/VDD: 1.7486 % (at most 3)
    pass drop/VSS: 1.6824 % (at most 3)
    pass record: 18 of 18 items passed
    SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures of the release are listed below.

==============================  ==========================================
Figure                          Release run
==============================  ==========================================
Setup, func SS                  +65.0 ps
Setup, shift SS                 +303 ps
Hold, func FF and shift FF      +10.5 ps and +8.3 ps
Port skew, func SS              21.2 ps (at most 58.8 ps)
Clock-pin slew, TT              32.2 ps (at most 60 ps)
IR drop, VDD and VSS            1.75% and 1.68% (estimate)
Power, workload                 94.4 mW, 75.7 mW in the macros (estimate)
Cells                           48,310 (buffers and ties aside), 61,711
                                placed, 13,674 registers
Utilization                     55.9%
Outline                         252.72 x 159.84 um, 40,395 um2
DRC                             0 judged markers in 84 of 416 windows
Coverage                        100% lines, 99.7% branches
Mutants                         28 of 30, control 18 of 20
Throughput, first output        500 accepts per kcycle, 10 cycles
==============================  ==========================================

3. Further drc draws
====================

The drc check runs the deck on a sample of 84 of the die's 416 windows,
drawn by a seed. The whole run and the release run drew the same 84. On
the release GDS the check was run alone three more times, with
``--seed 3``, ``--seed 4`` and ``--seed 5``, each with its own output
folder, two cores each, in about an hour. Each passed with no judged
marker, as listed below.

=========  =======  ==============  ==========================================
Draw       Windows  Judged markers  Markers in the rules stock blocks break
=========  =======  ==============  ==========================================
default    84       0               74,771 in 17 rules
seed 3     84       0               75,002 in 18 rules
seed 4     84       0               75,015 in 17 rules
seed 5     84       0               79,367 in 18 rules
all        187      0
=========  =======  ==============  ==========================================

``scripts/drc_windows.py`` counted the windows from the clip of the GDS
that each run keeps for every window it checked, by the clip's position
on a grid of 26 by 16 windows over the die. That grid is an assumption
of the script, since the check does not list its windows, and it maps
each run's 84 clips to 84 distinct windows. All draws together covered
187 of the 416 windows, 45% of the die, and the 229 windows that no draw
took were not checked.

4. Hand-off set
===============

``make handoff`` on the same build wrote 61 files into
``build/handoff/`` with ``MANIFEST.txt``. It was made first at commit
b1103c4 and again at commit e94cf22, after the model sessions were made
to read the parasitics before the constraints, which changed only what
those sessions print. The final manifest names commit e94cf22 with a
clean tree and the signing run's verdict SIGNOFF PASS with its main
figures, and states that the run's final DEF and GDS equal the DEF and
GDS of the set and that all 35 files the run read are unchanged. The
views and the model check are described in ``doc/handoff.rst`` and
recorded in ``runs/views.rst``, section 8.
