.. ----------------------------------------------------------------------
.. synthesis.rst  first synthesis of dir_slice at full size
.. ----------------------------------------------------------------------

==============================
Synthesis of the full design
==============================

1. Run
======

The RTL at commit 38811d0 was synthesized by ``make synth`` on the
slow-corner restricted libraries (LVT, RVT and SLVT) with the functional
constraints. Both pipeline copies were kept as their own hierarchies and
every register of the RTL kept its flop. ``WAYS`` was left at its default
of 8, and the same RTL was also synthesized with 7 and 9 ways to choose the
value that comes nearest the planned 48,000 cells.

2. Cell count against ways
==========================

The table below gives the standard cells of each trial, with the SRAM
macros counted apart.

======  ===============  =========  ======  ============  ==========
Ways    Standard cells   Registers  Macros  Area (um2)    SLVT share
======  ===============  =========  ======  ============  ==========
7       46,911           13,394     18      17,268        3.8%
**8**   **48,211**       13,638     20      18,837        3.4%
9       49,857           13,882     22      20,450        2.8%
======  ===============  =========  ======  ============  ==========

Area includes the macros (11,508 um2 at 8 ways), so the standard cells of
the 8-way slice take about 7,330 um2, as the floorplan assumed. Eight ways
come nearest the planned size, 211 cells over it, and keep the 16
directory macros of the plan.

3. Cells by instance
====================

The cell check gives the figures below for the 8-way netlist. The two
copies differ by about 100 cells because synthesis builds each copy for
its own surroundings, while their registers match one for one.

===============  ============  ==========
Instance         Cells         Registers
===============  ============  ==========
top level        22,733        7,634
``u_lead``       12,793        3,002
``u_check``      12,685        3,002
total            48,211        13,638
===============  ============  ==========

The Vt mix is 7.0% LVT, 89.6% RVT and 3.4% SLVT, well under the 35% cap.
Every cell is on the approved list. The netlist in
``tests/cases/forbidden_cells.v`` fails the same check, as it must:

.. code-block:: text

   check_cells: FAIL cell NAND2xp5_ASAP7_75t_R (1) is not on the approved list
   check_cells: FAIL cell DFFHQNx1_ASAP7_75t_SL (1) is not on the approved list
   check_cells: FAIL SLVT share 66.7% is over 35%
   check_cells: FAIL

4. Timing estimate
==================

Synthesis met the 1,176 ps clock by its own estimate of the layout, with
2 ps to spare. Timed with ideal clocks and with high-fanout nets left
unbuffered for the flow, the worst path falls 203 ps short, from
``u_compare.flush_q`` through the replay status update. That figure
comes before any repair and is not a measurement of the layout.

5. Equivalence
==============

A first equivalence job, on the RTL as it stood shortly before this
commit, ended without an answer after about 17 minutes, because it found no relation between the registers of
the two designs. With ``rst_n`` and ``ring_rst_n`` named as the reset,
the same netlist was proved equal to the RTL in about 20 s, with
``scan_en`` held at 0 and the macros compared at their pins. A copy with
one AND2 replaced by an OR2 was not proved, and used up the whole search
budget without an answer. Only a proof passes, so the job's budget was
cut to 600 s to keep such a failure short in CI.

6. Open items
=============

- A crossings run on an unplaced layout of this netlist found the raw
  ``rst_n`` reaching clock-gate enables and many flops in functional mode.
  Synthesis merges the test-mode bypass of ``reset_sync`` into the logic
  behind it, so the case analysis on ``test_mode`` no longer blocks the
  pin structurally. On a trial copy of ``reset_sync`` whose bypass is an
  instantiated AO22 cell with ``test_mode`` or its inverse on one input
  of each term,
  the same run passed in both modes, and the RTL is to take that form.
